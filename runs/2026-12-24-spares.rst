Spare cells in the base of both grades
======================================

Both grades were placed, routed and repaired again with 111 groups of spare cells added by the place stage, and
both eco1 levels were made again on the new routed databases. The RTL, testbench, constraints, outline, pins and
macros are those of release 1.2. The figures below come from the build at commit 97e5de2 with eight threads
(``make eco``, ``make eco1``, ``make views``) and from a whole sign-off of each level on it
(``signoff run signoff/LEVEL.toml --record``), which gave SIGNOFF PASS for all four and wrote their rows of
``runs/signoff.csv``. The eco1 levels' sign-off ran with the bench patch and the log faults of commit b8b15fd. The
repair and eco1 stages' net snapshot was then moved into the shared procedures, and the rebuilt DEFs of all four
levels were byte-equal to those signed off.

Groups and spread
-----------------

``scripts/spares.py cover`` sampled the 1,890 row segments of the floorplan at 82,089 points and chose 116 centres
from 9,580 candidates, of which 111 were kept. Both grades have the same rows, so both get the same centres. After
legalization the largest distance from a row site to the nearest complete group, over all 1,575,979 row sites, was
18.28 um in the 1.0 GHz grade and 18.17 um in the 1.25 GHz grade, against the bound of 20 um. The spare check passed
at the end of the place, clock tree, route, repair and eco1 stages and on each level's final database, with the same
figures at every stage, since no spare moved. *Heron-DIR specification*, section Spare cells, has the map.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``heron_dir``
     - ``heron_dir_1250``
   * - Groups, cells
     - 111, 1,665
     - 111, 1,665
   * - Spare area
     - 216.9 um2, 0.56% of the core
     - the same
   * - Utilization placed, with and without the spares
     - 57.36% and 56.80%
     - 57.64% and 57.07%
   * - Utilization routed, with and without the spares
     - 59.92% and 59.36%
     - 60.08% and 59.51%
   * - Cells after layout, with and without the spares
     - 62,060 and 60,395
     - 62,304 and 60,639
   * - SLVT share routed, with and without the spares
     - 0% and 0%
     - 2.67% and 2.75%
   * - Largest distance from a row site to a complete group
     - 18.28 um
     - 18.17 um

The floorplan utilization is 53.32% and 53.43% as before, because it is computed from the synthesized netlist.

Hold at FF: the repair stage against sign-off
---------------------------------------------

At release 1.2 the repair stage read +6.1 ps of hold at FF in the 1.25 GHz grade and sign-off read +2.4 ps. The 40
worst hold endpoints of both were matched and the release's ``6_final.odb`` was timed again with one input changed at a
time. Extraction accounted for the whole step: the layout tool's own extractor read 126.7 pF of net capacitance against
the open extractor's 117.6 pF on the same rules, so data paths were slower in the stage. On sign-off's worst endpoint,
``u_line_buffer.u_data_b0_s7.u_ram/wd_in[18]``, the data arrived 3.9 ps earlier with sign-off's SPEF, and the stage
had read 7.67 ps where sign-off read 2.42 ps. Per endpoint the step ran from -5.2 to +0.7 ps, so no fixed margin could
make the stage's figure predict sign-off's within 1 ps. Libraries, corners, derates, clock uncertainty, the case
analysis and the timer together moved the worst 30 endpoints by 0.06 ps or less, in both grades.

The repair, eco1 and views stages now extract with the open extractor from the routed DEF (``flow/extract.tcl``),
whose SPEF equals sign-off's apart from its date line, and the repair's hold margin fell from 6 to 3 ps.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Hold at FF (ps)
     - Stage, release 1.2
     - Sign-off, release 1.2
     - Stage, now
     - Sign-off, now
   * - ``heron_dir``
     - +6.1
     - +5.0
     - +3.7
     - +3.6
   * - ``heron_dir_1250``
     - +6.1
     - +2.4
     - +4.0
     - +4.6

Both grades came out of routing with at least 3.7 ps of hold at FF on the new extraction, so the repair added no cell.
Setup is not predicted as closely: the stage read +55.0 and +39.3 ps against sign-off's +57.9 and +49.3 ps, because
the stage picks another register for each port budget's mean arrival (its port paths are read pessimistically).

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``heron_dir`` 1.2
     - ``heron_dir`` now
     - ``heron_dir_1250`` 1.2
     - ``heron_dir_1250`` now
   * - Setup at SS, func
     - +66.1 ps
     - +57.9 ps
     - +41.9 ps
     - +49.3 ps
   * - Hold at FF and SS, func
     - +5.0 and +12.6 ps
     - +3.6 and +16.3 ps
     - +2.4 and +15.6 ps
     - +4.6 and +14.6 ps
   * - Setup at SS, shift
     - +458 ps
     - +458 ps
     - +487 ps
     - +498 ps
   * - Cell area
     - 9,331.6 um2
     - 9,528.3 um2
     - 9,374.4 um2
     - 9,599.0 um2
   * - Wire length
     - 651,620 um
     - 652,254 um
     - 673,710 um
     - 679,530 um
   * - Global route overflow, all with free tracks
     - 77
     - 80
     - 132
     - 134
   * - Power in the workload at TT
     - 114.9 mW
     - 115.2 mW
     - 142.95 mW
     - 143.4 mW
   * - Static drop, VDD and VSS
     - 0.95% and 0.97%
     - 1.04% and 0.94%
     - 1.00% and 1.13%
     - 1.03% and 1.27%
   * - ``clk_core`` insertion and skew at SS
     - 246 and 31 ps
     - 251 and 34 ps
     - 236 and 31 ps
     - 246 and 27 ps
   * - Clock slew at TT
     - 24 ps
     - 24.2 ps
     - 24 ps
     - 23.2 ps

The 1.0 GHz grade's worst setup path is now ``u_write_port.credits[3]`` to the enable of a tag-table row's clock
gate, ``u_intake.g_row[143].u_gate``. The placement differs throughout once the spares are in, and the path was not
studied further. Every target still holds.

ECO levels
----------

The eco1 stage ran unchanged in what it adds, with the spares as start cells. No start cell moved, changed or went,
the spare check passed at the end of the stage against the grade's spare list, and the spare gates and ties kept
do-not-touch. The stage's hold figure at FF again matched sign-off's (+3.2 and +3.4 ps in both).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``heron_dir_eco1`` 1.2
     - ``heron_dir_eco1`` now
     - ``heron_dir_1250_eco1`` 1.2
     - ``heron_dir_1250_eco1`` now
   * - Cells added (at most 600)
     - 396
     - 388
     - 395
     - 374
   * - Start cells moved or removed
     - 0
     - 0
     - 0
     - 0
   * - Setup at SS, func
     - +66.0 ps
     - +58.0 ps
     - +42.2 ps
     - +49.3 ps
   * - Hold at FF and SS, func
     - +5.0 and +13.0 ps
     - +3.2 and +16.3 ps
     - +2.4 and +15.8 ps
     - +3.4 and +14.4 ps
   * - Wire length
     - 670,650 um
     - 670,844 um
     - 692,573 um
     - 698,670 um
   * - Power in the workload at TT
     - 115.2 mW
     - 115.5 mW
     - 143.3 mW
     - 143.8 mW
   * - Static drop, VDD and VSS
     - 0.95% and 0.97%
     - 1.04% and 0.94%
     - 1.00% and 1.13%
     - 1.03% and 1.27%
   * - Worst clock slew at TT, at a staging flop of the log
     - 43.4 ps
     - 42.8 ps
     - 50.2 ps
     - 35.6 ps

Fewer hold buffers were needed than at release 1.2 (20 and 16 repair cells in all), because the stage now reads hold
as sign-off does. The eco1 levels' sign-off planted seven faults each, and every one was caught: the moved start cell,
the two spare faults and the four log faults of the bench patch.

Checks seen failing
-------------------

Each new check was seen failing on a bad input, by hand and then as a fault that sign-off plants:

* The spare check on a spare gate moved by two sites (``spare_g10_xor moved from``) and on a spare input taken from
  its tie onto ``rst_core_n`` (``spare_g20_nand_0/A is on rst_core_n``), in all four levels.
* The scan shift simulation on a functional flop taken off its chain (``1 scan flops are on no chain``), in both
  grades. The floorplan and scan check failed on the same database by hand (``scan-chains: 1 problems, first {1 scan
  flops on no chain}``), but is not planted, because its make target rebuilds the placed design first.
* The ECO stage's start-cell check on a start cell moved by one site (``Start cells changed``), in both eco1 levels.

What failed on the way
----------------------

* Moving a FIRM spare or reconnecting a do-not-touch spare is refused by the database (ODB-0359, ODB-0370, ODB-0372),
  so the fault scripts clear the status or the mark first and set it again, as a faulty stage would have to.
* The first check ran at a cover radius of 16.5 um without knowing how far legalization would move the groups. The
  largest distance came out at 18.28 um, so the 1.7 um left for legalization was enough.
* The repair stage's hold margin of 6 ps was set for the layout tool's extraction. Once the stage extracts as sign-off
  does, 3 ps is kept for the repair's own wires.

Not checked: the placement of a spare by the placer's timing view (the spares have no timing), and any fix that uses
a spare, which is the next job.
