Trial synthesis and the CAM size
================================

The first syntheses of the full RTL were used to set ``PENDING_ENTRIES``, which the specification allows from 32 to 56
and which moves the size most. Each netlist was synthesized from the same RTL with only the parameter changed, LVT at SS,
with the functional constraints, by ``make synth`` (four threads).

.. list-table::
   :header-rows: 1

   * - Entries
     - Cells
     - Registers
     - Area (um2, with 13,353 of macros)
     - Worst slack by the estimate (ps)
   * - 32
     - 40,385
     - 11,090
     - 19,177
     - -172.5
   * - 48
     - 44,458
     - 12,077
     - 19,818
     - -28.3
   * - 56
     - 45,854
     - 12,582
     - 20,084
     - -62.5

An entry costs about 228 cells, so 56 entries come nearest the planned 50,000, and 56 is the default. The slacks are the
synthesis estimate with ideal clocks before any repair. The 32-entry figure came from one path that did not recur after
placement at 48 or 56 entries, and was not followed further.

After placement at 56 entries (``make place``), the worst setup slack at SS with ideal clocks was +10.6 ps with no
negative endpoint, and utilization was 53.4% at the floorplan and 56.9% after placement. The outline that follows from
this area is a core of 246.3 by 153.9 um.
