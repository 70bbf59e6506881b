Clock tree and the macros' clock pins
=====================================

These runs took the placed design at 48 CAM entries through the clock tree and routing to find how the macros' clock
pins should join the tree. Each macro input needs about 50 ps of hold, so the macros' clock arrival against the
registers that launch into them decides the number of hold buffers.

Run A joined each macro's clock pin straight onto the nearest leaf net of the register tree, with a hold margin of
15 ps. Each macro pin dragged its leaf about 60 ps late, the registers on that leaf then launched late into their
neighbours, and hold repair added about 13,000 buffers (22,849 um2 of cells and macros).

Run B gave each macro its own copy of the leaf buffer nearest its clock pin, placed beside the macro and driven from
that leaf's parent net, so that the macro arrives with the registers around it without loading their leaf. With a
hold margin of 10 ps hold repair added about 8,250 buffers.

Runs C and D lowered the hold margin to 5 ps and routed. Run D also buffered again a port that a repair had left with
no buffer (``rr_data[334]``), which the sign-off electrical check had failed. Run E let hold repair use the kit's hold
delay cells; it saved about 1,100 cells but the delay cells' output slew (up to 395 ps against 320 ps at SS) failed
sign-off at 172 pins, so it was undone.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS at SS (ps)
     - TNS
     - Hold at FF (ps)
     - Router DRC
     - Cells and macros (um2)
   * - A
     - macros on leaf nets, hold margin 15 ps
     - +54 (estimate)
     - 0
     - +15
     - not routed
     - 22,849
   * - B
     - leaf copies for macros, margin 10 ps
     - +60 (estimate)
     - 0
     - +10
     - not routed
     - 22,429
   * - D
     - margin 5 ps, routed, ports buffered again
     - +71.7, +86 at sign-off
     - 0
     - +3.8
     - 0
     - 22,475
   * - E
     - hold delay cells allowed
     - +68.8
     - 0
     - +4.7
     - 0
     - 22,244

Run D's layout passed the sign-off checks slack, clocks, electrical, placement, macros, grid, routing, DRC and LVS
(``signoff run --only``, from 07:22 to 07:38). Its clock trees had a mean insertion delay of 227 ps at SS and 136 ps at
FF, 31.6 ps of skew, port registers within 14.4 ps of the mean and 24 ps of clock slew. Global routing ended with 102
tracks over the adjusted capacity and none over the real one, the tightest gcells at 104 to 106% near the south end
of the metadata column. Power and static IR drop were not run on these layouts. Hold at FF keeps only 3.8 ps, the
thinnest margin of the design.
