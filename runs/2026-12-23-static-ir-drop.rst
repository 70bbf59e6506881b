Static IR drop of the first whole sign-off
==========================================

The first whole sign-off run of the routed design (``make signoff`` from a clean checkout, 56 CAM entries) passed every
check but two: ``record``, because ``runs/signoff.csv`` did not exist yet, and the static drop on VDD::

    FAIL  ir           1 of 2 items passed, 1109 s
            fail drop/VDD: 3.4423 % (at most 3), 24.1 mV at _067213_ (82.674, 75.87)

The workload's power was 114.8 mW at the typical corner, with the specification's 1.5 mW per 256x64 macro and 1.0 mW
per other macro added. VSS passed. The voltages at the cells showed a broad bowl over the macro band (y from 33 to
121 um): along the channel at x = 82 um they fell from 698 mV at the south edge to 676 to 686 mV between the macros
and rose again to 697 mV at the north edge. A drop that follows the whole band rather than the spacing of the M5
straps points to the mesh above M5, where the grid had M6 at 10.8 um, and M7 and M8 at 21.6 um, so that the M8 and M9
mesh met M7 at only 84 points for each net.

The fix halved the pitches of the layers between the rails and the top mesh: M5 and M6 at 5.4 um (the platform's own
pitch for these layers) and M7 and M8 at 10.8 um. M9 and the supply pins stay as they were.

.. list-table::
   :header-rows: 1

   * - Grid
     - Drop on VDD
     - Drop on VSS
     - Setup WNS at SS after routing (ps)
     - Hold at FF (ps)
     - Global route overflow
   * - M5 6.48, M6 10.8, M7 and M8 21.6 um
     - 3.44%
     - under 3%
     - +75.8 (sign-off)
     - +3.4 (sign-off)
     - 80 tracks over the adjusted capacity, none over the real one
   * - M5 and M6 5.4, M7 and M8 10.8 um
     - 0.91%
     - 0.83%
     - +39.4 (router's report)
     - +4.3 (router's report)
     - 80 tracks over the adjusted capacity, none over the real one

The second row comes from ``make route`` on the same netlist and ``signoff run --only ir`` on its layout. Its timing is
the router's own report, not sign-off's; the whole sign-off of this grid is recorded in the run table.

Whole sign-off with the denser grid
-----------------------------------

The second whole sign-off (``make signoff SIGNOFF_ARGS=--record`` from a clean checkout) confirmed the drop at 0.91%
(6.4 mV) and passed every check but one endpoint of hold::

    FAIL  slack        37 of 39 items passed, 293 s
            fail hold/func/FF: -7.5e-05 ns (at least 0), rr_data[331] to u_line_buffer.west_data[331]$_SDFF_PP0_/D

Setup at SS was +46.4 ps, below the first run's +75.8 ps: the denser M5 to M8 straps take routing tracks, and the wire
length rose from 634,000 to 646,000 um. Hold repair on the global routes had kept a margin of 3 ps, and sign-off's
extraction of the routed wires gave that input 3.1 ps less hold than the router's estimate. The margin there is now
8 ps, which added 97 hold buffers.
