Compact derivative heron_dir_compact, first floorplan to sign-off
=================================================================

``heron_dir_compact`` puts the function of ``heron_dir_eco2`` on a die of the released width and 486 rows of core
height. Its layout was built once, from synthesis to views, at commit b6aeee1 with eight threads (``make views
GRADE=heron_dir_compact``), and no later commit changed a stage's input. The first floorplan met every target, so it is
the only one: there was no second attempt to judge against it. The figures come from that build, from ``make
band-budget``, ``make power-parts`` and ``make drop-regions``, and from a whole sign-off with ``--record`` (``make
signoff GRADE=heron_dir_compact SIGNOFF_ARGS=--record NUM_THREADS=8``, 29 min 54 s with the project's scripts), which
wrote the level's rows of ``runs/signoff.csv``. The eco2 figures are those of the eco2 runs
(``runs/2026-12-24-eco2.rst``), which the release 1.4 run repeated.

Synthesis
---------

The eco2 copy synthesized with the 1.0 GHz grade's settings gave 45,591 cells, 12,669 of them registers, the same
netlist byte for byte as the 1.0 GHz eco2 level's synthesis (45,571 cells counted by sign-off, without the 20
macros). The eco2 level's synthesized count is the same, so the derivative carries no cell that the eco2 function
does not.

Floorplan
---------

The floorplan stage reported::

    Outline: cells 7014.5 um2 + macros 13352.6 um2 = 20367.0 um2 over a core of 32538.4 um2 (62.59%)
    Outline: core 247.968 x 131.220 um at 1.890 to 1, die 251.424 x 133.380 um (33534.9 um2) at 1.885 to 1
    Bands: west 32.67 um, columns 215.30 um; south 18.90 um (70 rows), columns 88.32 um, north 24.00 um
    Pins: 617 left pins from 1.116 to 88.044 um, 2.94 tracks apart
    Pins: 124 right pins from 1.116 to 18.876 um, 3.01 tracks apart

Place stage and global route
----------------------------

The budget was made before the first placement from the released 1.0 GHz grade's routed cells against the
derivative's rows (``make band-budget GRADE=heron_dir_compact BUDGET_LEVEL=heron_dir BUDGET_STAGE=6_final``). The
placed and routed fill of each band then came out as below (``BUDGET_STAGE=4_place`` and ``6_final``).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Fill of the rows
     - West
     - South
     - North
     - Channels
   * - ``heron_dir``, placed
     - 51.0%
     - 14.3%
     - 41.9%
     - 53.8%
   * - ``heron_dir``, routed
     - 55.5%
     - 14.8%
     - 46.1%
     - 63.4%
   * - Budget: ``heron_dir`` routed cells on the derivative's rows
     - 66.6%
     - 26.6%
     - 66.7%
     - 63.4%
   * - ``heron_dir_compact``, placed
     - 56.4%
     - 34.7%
     - 54.0%
     - 56.4%
   * - ``heron_dir_compact``, routed
     - 61.2%
     - 37.2%
     - 61.1%
     - 65.7%

Placement moved cells into the south band, which had room, so the north and west bands stayed below the budget and
every band below 70%. The worst setup path after placement, at SS with ideal clocks, runs from the write port's
credit count to the intake's queue count with +29.3 ps (the released grade's placement: +9.9 ps, from ``wc_credit``).

Global routing used 32.1% of the resources, against 25.9% on the released outline, and left 44 gcell edges over the
adjusted capacity by 44 tracks, all with free tracks (released: 77 edges by 80 tracks). Its tightest spot is in the
west band where the ``rr_`` fan-out meets the metadata channel::

    [INFO GRT-9011] Tightest area (27.4, 69.5) (29.6, 71.8) um: 106% of what detailed routing can fill; 0.1% of the die is above 100%.

against 111% and 0.8% of the die on the released outline. The incremental global route after the port buffers left
33 edges by 33 tracks, and its report's 32 markers are drawn in ``doc/images/heron_dir_compact_congestion.svg``
(``make congestion-map``): 24 of them lie between x 30 and 50 um, at the west band's east edge and in the metadata column's
channel, where the 512 ``rr_data`` bits turn east into the columns, and none is more than 2 tracks over. The released
grade's report holds 67 markers, at most 3 tracks over, 32 of them between the same x. Detailed routing ended with 0 violations, so the layout went
on to the repair stage, which found no setup or hold violation: setup +59.9 ps at SS, hold +3.9 ps at FF and +18.0 ps
at SS on its extraction.

Sign-off
--------

::

    SIGNOFF PASS heron_dir_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The run before it, without ``--record``, passed the same 29 checks and failed only ``record``, because
``runs/signoff.csv`` had no row for the level yet. Its faults check planted nine faults (spare moved, spare input on
a functional net, a flop off its chain for the scan shift and for the floorplan check, the line-data pin moved, and
the four injection faults of the eco2 levels) and caught each. The project's scripts then passed: scan shift through
all 17 chains, the four-state reset check with ID "HDR3", the SLVT share (0%), the clock report, the floorplan and
scan check on the final database, the spare check, the withdrawn-macro check and the equivalence of the placed netlist
with the eco2-patched RTL from any state. ``make check-views GRADE=heron_dir_compact`` passed, with the models within
0.6 ps of the block at the sample ports.

Beside heron_dir_eco2
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``heron_dir_eco2``
     - ``heron_dir_compact``
   * - Die, and its area
     - 251.424 by 157.140 um, 39,508.8 um\ :sup:`2`
     - 251.424 by 133.380 um, 33,534.9 um\ :sup:`2` (84.9%)
   * - Core, rows, and its area
     - 247.968 by 154.980 um, 574 rows, 38,430.1 um\ :sup:`2`
     - 247.968 by 131.220 um, 486 rows, 32,538.4 um\ :sup:`2`
   * - Utilization at the floorplan, placed and routed (with the spares)
     - 53.32%, 57.36% (the grade's placement) and 60.08%
     - 62.99%, 67.73% and 70.97%
   * - Wire length, and vias
     - 672,094 um, 674,413
     - 651,929 um, 691,162
   * - Cells after layout
     - 62,448
     - 63,130
   * - Scan flops, other flops, clock tree, other buffers and inverters, logic, clock gates
     - 12,882, 8, 909, 22,869, 25,343, 437
     - 12,849, 8, 936, 23,670, 25,230, 437
   * - Spare groups, and the largest distance from a row site to a complete one
     - 102 complete of 111, 63.9 um
     - 94 complete of 94, 18.28 um
   * - Setup at SS and FF
     - +39.7 and +203.4 ps
     - +60.1 and +195.8 ps
   * - Hold at SS and FF
     - +16.5 and +3.2 ps
     - +17.9 and +3.8 ps
   * - Scan shift setup at SS, hold at FF
     - +378.2 and +3.2 ps
     - +272.4 and +3.8 ps
   * - ``clk_core`` mean arrival at SS, skew, clock slew at TT
     - 252.0 ps, 34.2 ps, 42.9 ps
     - 238.4 ps, 29.4 ps, 24.2 ps
   * - Port registers from the mean arrival at SS (limit 50 ps)
     - 15.4 ps
     - 16.0 ps
   * - Power at TT on the workload
     - 115.4 mW
     - 114.8 mW
   * - Static drop, VDD
     - 1.04%, at ``clkbuf_leaf_20_clk_core`` (129.76, 67.77), in the channel of slices 2 and 3
     - 0.96%, at ``clkbuf_leaf_2_clk_core`` (129.98, 40.77), in the same channel
   * - Static drop, VSS
     - 0.94%, at ``clkbuf_0_clk_core`` (129.82, 61.56)
     - 0.98%, at ``clkbuf_leaf_2_clk_core`` (129.98, 40.50)

Power by part, from sign-off's per-instance report (``make power-parts GRADE=heron_dir_compact
POWER_BESIDE=heron_dir_eco2``), in mW:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - ``heron_dir_eco2``
     - ``heron_dir_compact``
   * - Macros, from their timing views
     - 57.62
     - 57.56
   * - Macro power that the limits add for the drop
     - 29.00
     - 29.00
   * - Scan flops
     - 11.74
     - 11.72
   * - Clock tree
     - 6.29
     - 6.08
   * - Other buffers and inverters
     - 7.68
     - 7.55
   * - Logic
     - 2.66
     - 2.45
   * - Clock gates
     - 0.44
     - 0.44
   * - Other flops (reset synchronizers)
     - 0.01
     - 0.01
   * - Leakage of the standard cells, within the parts above
     - 0.090
     - 0.091
   * - Total
     - 115.44
     - 114.81

The shorter die cut 20,165 um of wire (3%) and 0.6 mW, most of it in the clock tree, the other buffers and the
logic. Static drop by band
(``make drop-regions``), largest of each rail:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Band
     - eco2 VDD
     - eco2 VSS
     - compact VDD
     - compact VSS
   * - West
     - 0.63%
     - 0.64%
     - 0.65%
     - 0.65%
   * - South
     - 0.42%
     - 0.48%
     - 0.49%
     - 0.50%
   * - North
     - 0.80%
     - 0.91%
     - 0.85%
     - 0.92%
   * - Channels and street
     - 1.04%
     - 0.94%
     - 0.96%
     - 0.98%

The plan expected about 1.5 times the cell power per row area in the bands, and the bands' drop rose by up to 0.07
points. The peak of each rail stays in the column channel of slices 2 and 3, where it fell by 0.08 points on VDD and
rose by 0.04 points on VSS; what moved it was not traced. With every rail under 1% against the limit of 3%, the grid
pitches were kept.

What was not done
-----------------

Only one floorplan was laid out, since it met every target. The power and drop are estimates, as on every level, because the macros have typical-only
views.
