Functional ECO eco1 on both grades
==================================

The uncorrectable-error log was added to each grade's routed database by the ECO stage ``flow/eco1.tcl``
(``make eco1 GRADE=heron_dir_eco1`` and ``GRADE=heron_dir_1250_eco1``, seven threads). The grades were rebuilt from
a clean build folder first, and their repair stages gave the released figures (setup +58.7 and +36.2 ps, hold +6.1 ps
at FF in the layout tool's extraction). Four runs of the stage were made on each grade before the one kept at
commit da98dc3. The figures below are from that run, in the layout tool's extraction, and from a whole sign-off of
each ECO level on it (``signoff run signoff/LEVEL.toml --record``, at commit da98dc3 with the bench patch of commit
783c23e), which gave SIGNOFF PASS for both levels and wrote their rows of ``runs/signoff.csv``.

Cells
-----

The patch logic synthesized to 277 cells for the 1.0 GHz grade and 267 for the 1.25 GHz grade, 88 of them flops.
The stage then added a tap buffer for each of the 59 register outputs and pins that the patch reads, two buffers for
each of the 16 chain entries, and the repair's buffers.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Cells added, by kind
     - ``heron_dir_eco1``
     - ``heron_dir_1250_eco1``
   * - Scan flops (SDFHx1)
     - 88
     - 88
   * - Patch logic gates
     - 189
     - 179
   * - Tap buffers (BUFx2)
     - 59
     - 59
   * - Scan entry and exit buffers (BUFx4)
     - 32
     - 32
   * - Repair buffers, slew and setup
     - 21
     - 21
   * - Repair buffers, hold
     - 7
     - 16
   * - Total, against at most 600
     - 396
     - 395
   * - Start cells moved, resized or removed
     - 0
     - 0
   * - Nets rerouted (sign-off ``frozen``)
     - 810
     - 681
   * - Wire length (um), against the grade's
     - 670,650 against 651,620 (+2.9%)
     - 692,573 against 673,710 (+2.8%)

By master, the 1.0 GHz level added 88 SDFHx1, 84 BUFx2, 2 BUFx3, 32 BUFx4 and 1 BUFx5, 49 INVx1 and 1 INVx2, 46
NOR2x1, 42 OAI22x1, 21 AO21x1, 13 AO221, 8 AND gates, 3 XOR2x2 and 6 other gates. The stage log
``build/LEVEL/logs/6_eco1.log`` lists each level's cells by master.

The 1.25 GHz grade's patch is smaller because its synthesis at 0.8 ns mapped the log's load enables differently. Its
repair resized some of the new cells, 9 of the added cells are SLVT, and the level's SLVT share stays at 2.9%. The
1.0 GHz level adds no SLVT cell.

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Released
     - After the edit, before repair
     - After the ECO
   * - ``heron_dir_eco1`` setup at SS, layout tool
     - +58.7 ps
     - +31.3 ps
     - +58.6 ps
   * - ``heron_dir_eco1`` hold at FF and SS, layout tool
     - +6.1 and +12.1 ps
     - +1.0 and +11.9 ps
     - +6.1 and +11.9 ps
   * - ``heron_dir_eco1`` setup, hold at FF and hold at SS, sign-off
     - +66.1, +5.0 and +12.6 ps
     - not run
     - +66.0, +5.0 and +13.0 ps
   * - ``heron_dir_1250_eco1`` setup at SS, layout tool
     - +36.2 ps
     - -50.5 ps
     - +32.2 ps
   * - ``heron_dir_1250_eco1`` hold at FF and SS, layout tool
     - +6.1 and +16.6 ps
     - -8.2 and +14.1 ps
     - +6.1 and +17.2 ps
   * - ``heron_dir_1250_eco1`` setup, hold at FF and hold at SS, sign-off
     - +41.9, +2.4 and +15.6 ps
     - not run
     - +42.2, +2.4 and +15.8 ps
   * - Power in the workload at TT, 1.0 and 1.25 GHz (an estimate)
     - 114.9 and 143.0 mW
     - not run
     - 115.2 and 143.3 mW
   * - Static drop on VDD and VSS, 1.0 GHz grade (an estimate)
     - 0.95% and 0.97%
     - not run
     - 0.95% and 0.97%
   * - Static drop on VDD and VSS, 1.25 GHz grade (an estimate)
     - 1.00% and 1.13%
     - not run
     - 1.00% and 1.13%

The worst setup and hold paths of both grades are the released ones, and no new path is within 300 ps of the 1.25 GHz
grade's worst setup path. The long hop from the intake's return registers in the west band to the staging flops in the
south-east corner took repair buffers, and met.

Scan chains and clocks
----------------------

The 88 new flops went to the 16 core chains, 5 to 7 each, at the link of each chain nearest the log. Chains 0 to 3
pass the south-east corner and took theirs beside the event counters. The others took theirs at their strips' nearest
point and reach the log through the entry and exit buffers. The core chains hold 788 flops, chain 0 holds 789, and the
fabric chain keeps 51. The floorplan and scan check and the scan shift simulation passed on both levels.

Each new flop was clocked from the nearest free leaf of the ``clk_core`` tree, at most four to a leaf, on 23 leaves
in each grade. Leaves behind clock gates, on ``clk_fab`` and clocking any of the 2,070 port registers were passed
over. Midway between early and late, the new flops' clock arrives at 244.2 to 262.6 ps at SS and 151.7 to 163.1 ps at
FF in the 1.0 GHz grade, against 239.4 to 264.2 ps and 145.3 to 161.9 ps at the first 2,000 flops of the free leaves,
and at 232.0 to 251.3 ps and 142.2 to 159.5 ps in the 1.25 GHz grade, against 226.8 to 253.9 ps and 138.6 to 155.1 ps.
In sign-off the clock skew is 30.8 ps and 33.2 ps at SS, every port register lies within 17.8 ps and 16.5 ps of the
mean arrival, and the worst clock slew at TT, 43.4 ps and 50.2 ps against the 60 ps limit, is at a staging flop of the
log, whose leaf reaches it over a longer wire than the leaf's own flops.

Timing models
-------------

The views of each ECO level pass the view check, and their abstracts equal the grades' pin by pin. At the 33 sample
ports the models moved by at most 9.0 ps against the grade's (setup of ``rsp_ready`` at SS, 216.9 to 225.9 ps) in the
1.0 GHz level and by 4.0 ps (setup of ``rr_data[386]`` at SS) in the 1.25 GHz level. The ``rsp_ready`` path runs
through ``_050708_``, whose wire the router rebuilt around the edit at 2.2 fF more. In an earlier run, with new flops
on the leaves of the ``sn_ready`` and ``wr_valid`` registers, those outputs had moved 12 ps later at SS, which led to
the rule that keeps new flops off port-register leaves.

What failed on the way
----------------------

- The first run stopped while tracing the chains: a flop's QN also feeds its logic through buffers, and the trace
  followed a functional buffer. The trace now searches each link breadth first for the next scan input, as the
  floorplan check does.
- The nearest free leaf took 61 of the 88 flops in that run. The stage now puts at most four on a leaf.
- The second run tapped the reset synchronizer's output and the register outputs directly. In the 1.25 GHz grade every
  core reset path lost about 30 ps, and the entry flop of chain 8, whose QN now drove a wire to the south-east corner,
  had 232 ps of slew on it. The repair could not help, since it may not touch the start cells that drive these nets,
  and the level ended at -21.2 ps. Each tapped net now feeds a buffer beside its driver, and each chain's share is
  entered and left through buffers.
- Sign-off's partial run of the 1.25 GHz level then found a hold miss of 3.3 ps at FF on a new scan link, which the layout
  tool's repair had not seen under the case analysis on ``scan_en``, 324 ps of slew at a scan input against the
  320 ps limit, and nets that carried the names of instances, which stopped its netlist reader. The slew and hold
  repairs now run with ``scan_en`` free, with a 5% slew margin, and every new net has a name of its own.

Frozen check without the fill
-----------------------------

The specification allows the ECO's start to be the released database with its fill taken out, if the frozen check
counts fill cells as start cells. It does not: against the 1.0 GHz grade's routed DEF, the check passed with no change
both for the DEF with its fill taken out and, from that fill-less DEF as start, for the DEF with fill. Each ECO level's
``[frozen]`` start is therefore the grade's routed DEF as make rebuilds it.

GDS bytes
---------

The GDS merge now writes its date fields as zero. Two streams of the 1.0 GHz ECO level's DEF gave the same file,
SHA-256 5e5a15e9fac69175e9dab7c288490fb6b096d10a2bedfe2bce90e5f4c2060655.
