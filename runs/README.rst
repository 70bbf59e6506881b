Runs
====

Each row is a run that decided something. Setup is the worst slack at SS and hold the worst at FF, both from sign-off
where a sign-off run exists and otherwise from the layout tool's own report at that stage. Overflow is global routing's
count of tracks over the adjusted capacity; none of these runs was over the real capacity. Area is the die area, with
the cell area after layout in parentheses. The record of each run is in the file named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 8 9 12 8 14 23

   * - Run
     - Stage reached
     - Setup (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - Trial synthesis, 32 to 56 entries
     - synthesis
     - -62.5 at 56 entries (estimate)
     - -3,851
     - not timed
     - not routed
     - not routed
     - 20,084 cells and macros at 56
     - ``2026-12-23-trial-synthesis.rst``
   * - South pins, five seeds each
     - placement
     - -91 to +34
     - 0 at the kept setting
     - not timed
     - not routed
     - not routed
     - 38,984
     - ``2026-12-23-placement-pins.rst``
   * - Placement, 56 entries
     - placement
     - +10.6
     - 0
     - not timed
     - not routed
     - not routed
     - 39,509
     - ``2026-12-23-trial-synthesis.rst``
   * - Clock tree A to E, 48 entries
     - routing and partial sign-off
     - +86 (run D, sign-off)
     - 0
     - +3.8
     - 102
     - 0
     - 38,984 (22,475 cells and macros)
     - ``2026-12-23-clock-tree-macros.rst``
   * - First whole sign-off, 56 entries
     - sign-off, FAIL on ir and record
     - +75.8
     - 0
     - +3.4
     - 80
     - 0
     - 39,509 (9,409)
     - ``2026-12-23-static-ir-drop.rst``
   * - Denser grid, 56 entries
     - routing, ir only
     - +39.4 (router's report)
     - 0
     - +4.3 (router's report)
     - 80
     - 0
     - 39,509
     - ``2026-12-23-static-ir-drop.rst``
   * - Second whole sign-off, denser grid
     - sign-off, FAIL on one hold endpoint
     - +46.4
     - 0
     - -0.075
     - 80
     - 0
     - 39,509 (9,386)
     - ``2026-12-23-static-ir-drop.rst``
   * - Third whole sign-off
     - sign-off, PASS
     - +47.3
     - 0
     - +0.4
     - 80
     - 0
     - 39,509 (9,467)
     - ``2026-12-23-signoff-pass.rst``
   * - Hold at sign-off's worst endpoints, commit d3069e9 routed again
     - routing and sign-off slack
     - +62.1
     - 0
     - +1.4
     - 77
     - 0
     - 39,509
     - ``2026-12-23-hold-margin.rst``
   * - Global-route hold margin 0 against 8 ps, with the repair stage
     - repair on extracted routes
     - +58.7 (layout tool's extraction)
     - 0
     - +6.1 (layout tool's extraction)
     - 77
     - 0
     - 39,509
     - ``2026-12-23-hold-margin.rst``
   * - Closure run, commit 529be2e
     - sign-off, PASS, and every own script
     - +66.1
     - 0
     - +5.0
     - 77
     - 0
     - 39,509 (9,332)
     - ``2026-12-23-closure.rst``
   * - Release 1.0, commit 8f89fa2, with the release bars
     - sign-off, PASS, and every own script
     - +66.1
     - 0
     - +5.0
     - 77
     - 0
     - 39,509 (9,332)
     - ``2026-12-23-release-1.0.rst``
   * - 1.25 GHz grade, first layout at 0.8 ns, RTL unchanged
     - placement, then sign-off, PASS, and every own script
     - -83.0 placed, +41.9 at sign-off
     - -2,795 placed, 0 at sign-off
     - +2.4
     - 132
     - 0
     - 39,509 (9,374)
     - ``2026-12-23-grade-1250-first-layout.rst``
   * - Timing-model pessimism, release 1.0 design, views written again
     - views and view check, PASS
     - +66.1 (release sign-off, not run again)
     - 0
     - +5.0 (release sign-off, not run again)
     - 77
     - 0
     - 39,509 (9,332)
     - ``2026-12-23-model-pessimism.rst``
   * - Model-case order checks, four seeded RTL faults
     - sign-off faults check (RTL bench only), PASS 4 of 4
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - no layout
     - ``2026-12-23-model-case-faults.rst``
   * - Release 1.1, commit 85476ab, both grades with the release bars
     - sign-off, PASS for both grades, every own script and the view check
     - +66.1 and +41.9
     - 0
     - +5.0 and +2.4
     - 77 and 132
     - 0
     - 39,509 (9,332 and 9,374)
     - ``2026-12-23-release-1.1.rst``
   * - Functional ECO eco1 on both grades, commit da98dc3, four runs before it
     - ECO stage and whole sign-off of both ECO levels, PASS
     - +66.0 and +42.2
     - 0
     - +5.0 and +2.4
     - 4 tracks on 4 gcell edges, all with free tracks, and none, in the incremental global routes
     - 0
     - 39,509 (9,391 and 9,435)
     - ``2026-12-24-eco1.rst``
   * - Release 1.2, commit 5f55e26, all four levels with the release bars
     - sign-off, PASS for all four levels, every own script and the view check
     - +66.1, +41.9, +66.0 and +42.2
     - 0
     - +5.0, +2.4, +5.0 and +2.4
     - 77 and 132 in the grades' routes, and the ECO run's
     - 0
     - 39,509 (9,332, 9,374, 9,391 and 9,435)
     - ``2026-12-24-release-1.2.rst``
   * - Repair-stage hold against sign-off, release 1.2 databases timed again
     - timing only, no layout
     - not run
     - not run
     - +2.4 in sign-off, 6.1 in the stage; every endpoint within 0.06 ps of sign-off with its SPEF
     - not routed
     - not routed
     - no layout
     - ``2026-12-24-spares.rst``
   * - Spare cells in both grades and the eco1 levels made again, commit 97e5de2
     - whole sign-off of all four levels, PASS, recorded
     - +57.9, +49.3, +58.0 and +49.3
     - 0
     - +3.6, +4.6, +3.2 and +3.4
     - 80 and 134 in the grades' routes
     - 0
     - 39,509 (9,528, 9,599, 9,587 and 9,658)
     - ``2026-12-24-spares.rst``
   * - Release 1.3, commit ab3ad37, all four levels with spare cells and the release bars
     - sign-off, PASS for all four levels, every own script and the view check
     - +57.9, +49.3, +58.0 and +49.3
     - 0
     - +3.6, +4.6, +3.2 and +3.4
     - 80 and 134 in the grades' routes
     - 0
     - 39,509 (9,528, 9,599, 9,587 and 9,658)
     - ``2026-12-24-release-1.3.rst``
   * - Metal-only ECO eco2 on both eco1 levels, commit 14bae6f
     - whole sign-off of both eco2 levels, PASS, recorded
     - +39.7 and +45.7
     - 0
     - +3.2 and +3.4
     - 1 and 108 gcell edges one track over the adjusted capacity, the same as the eco1 levels' own
     - 0
     - 39,509 (9,587 and 9,658, no cell added)
     - ``2026-12-24-eco2.rst``
   * - Release 1.4, commits 7496ec6 and bbc96d8 in one clone, all six levels with the release bars
     - sign-off, PASS for all six levels, every own script and the view check; not one clean run
     - +57.9, +49.3, +58.0, +49.3, +39.7 and +45.7
     - 0
     - +3.6, +4.6, +3.2, +3.4, +3.2 and +3.4
     - as in the runs before it
     - 0
     - 39,509 (no cell added by eco2)
     - ``2026-12-24-release-1.4.rst``
   * - eco2 levels' own equivalence proof from any state, commit 4f0f6de
     - equivalence of both eco2 final netlists, PASS; seen failing on a swapped armed-flop input
     - not timed (layout unchanged)
     - not timed
     - not timed
     - layout unchanged
     - layout unchanged
     - layout unchanged
     - ``2026-12-25-eco2-proof.rst``
   * - Release 1.4, commit 4be8716, one run of all six levels from a clean checkout with the release bars
     - sign-off, PASS for all six levels, every own script and the view check; all 48 hand-off files equal earlier records
     - +57.9, +49.3, +58.0, +49.3, +39.7 and +45.7
     - 0
     - +3.6, +4.6, +3.2, +3.4, +3.2 and +3.4
     - as in the runs before it
     - 0
     - 39,509 (no cell added by eco2)
     - ``2026-12-25-release-1.4.rst``
   * - Compact derivative, first floorplan, commit b6aeee1
     - placement
     - +29.3 (layout tool, ideal clocks)
     - 0
     - not timed
     - 44 edges by 44 tracks at global route
     - not routed
     - 33,535 (8,555 movable)
     - ``2026-12-25-compact.rst``
   * - Compact derivative, whole sign-off with ``--record`` on the same layout
     - sign-off, PASS (29 checks), every own script and the view check
     - +60.1
     - 0
     - +3.8
     - 44 edges by 44 tracks
     - 0
     - 33,535 (9,609)
     - ``2026-12-25-compact.rst``
   * - Release 1.5, ``make signoff SIGNOFF_ARGS=--release`` of fc50db9 from a clean clone
     - sign-off, PASS for all seven levels, every own script and the view check; the 48 released hand-off files equal release 1.4's
     - +57.9, +49.3, +58.0, +49.3, +39.7, +45.7 and +60.1
     - 0
     - +3.6, +4.6, +3.2, +3.4, +3.2, +3.4 and +3.8
     - as in the runs before it
     - 0
     - 39,509 for the six released levels, 33,535 for the derivative
     - ``2026-12-25-release-1.5.rst``
   * - Reset-crossing repair, development build of every level, commits 977db4e to 9ba5a54
     - layout of every level, the grade's bench, coverage, mutants, structure, equivalence and crossings, and the ECO benches
     - +69.2, +29.6, +69.1, +29.7, +69.1, +26.8 and +60.6 (layout tool)
     - 0
     - +3.3, +3.2, +3.3, +3.2, +3.3, +3.3 and +3.2 (layout tool)
     - as in the runs before it
     - 0
     - 39,509 for six levels, 33,535 for the derivative
     - ``2026-12-25-reset-crossing.rst``
   * - Release 1.6, ``make signoff SIGNOFF_ARGS=--release`` from clean clones of 8e2f529, 51b8498 and 9ba5a54
     - sign-off, PASS for all seven levels, every own script and the view check; the first run failed the 1.0 GHz eco1 level's clock slew and the derivative's signal slew, mended by 51b8498 and 9ba5a54
     - +70.0, +27.7, +69.9, +30.1, +69.9, +29.3 and +60.7
     - 0
     - +3.3, +3.2, +3.4, +3.2, +3.4, +3.3 and +3.2
     - as in the runs before it
     - 0
     - 39,509 for six levels, 33,535 for the derivative
     - ``2026-12-25-release-1.6.rst``
   * - Core reset asserted again after the slave's release, commits 31f2a22 to 2639206, development build of the 1.0 GHz grade
     - layout, the reset crossing bench on three RTL copies, sign-off's crossings and structure, every own script
     - +68.5 (layout tool)
     - 0
     - not read
     - as in the runs before it
     - 0
     - 39,509
     - ``2026-12-26-reset-reassertion.rst``
   * - Release 1.7, ``make signoff SIGNOFF_ARGS=--release`` from clean clones of 2639206 moved to b71ce87
     - sign-off, PASS for all seven levels, every own script and the view check; the first clones of 125879b failed crossings, and three sign-offs ended for memory and two on the record of endpoints under exceptions before b71ce87
     - +69.8, +41.9, +60.1, +36.6, +60.1, +34.9 and +75.7
     - 0
     - +3.1, +3.6, +3.2, +3.6, +3.2, +3.6 and +3.6
     - as in the runs before it
     - 0
     - 39,509 for six levels, 33,535 for the derivative
     - ``2026-12-26-release-1.7.rst``
