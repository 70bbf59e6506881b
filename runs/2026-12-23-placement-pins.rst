South pins and placement padding
================================

Early placements of the full design at 48 entries missed setup at SS on one kind of path: the write grant to the
snoop-pool count and the CAM's free count. Before the RTL moved the count update out of the carry path, the worst path
was ``u_write_port.wr_by_tag`` to ``u_snoop_queue.pool_count[6]``, 25 levels, -39.6 ps. After that RTL change the path
from the ``wr_valid`` register to the pool count still missed by 26 to 91 ps over five placement seeds, because the
write control pins stood at the south-west corner with the request and grant pins, while the CAM and the snoop queue
sit in the north-east.

The fix moved ``wr_valid``, ``wr_by_tag``, ``wr_tag``, ``wr_addr`` and ``wc_credit`` under the last pair of columns at the
south-east, so that the credit counter and write control are placed next to the CAM. The line data pins stay under
their columns.

.. list-table::
   :header-rows: 1

   * - Change
     - Worst setup slack at SS over five seeds (ps)
   * - write control at the south-west
     - -91 to -26
   * - write control at the south-east
     - +13 to +34
   * - south-east, with one site of cell padding
     - -106 to +16
   * - south-east, no padding (kept)
     - +13 to +34

Cell padding in global placement was also tried and lowered the slack on one seed by 106 ps, so placement runs without
padding at a target density of 0.62. Wire length fell from 717,000 to 679,000 um without padding. Fencing the CAM into a
region and moving the split between the north and south bands gave no gain and were dropped.
