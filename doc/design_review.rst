=======================
Heron-DIR design review
=======================

The plan of Heron-DIR was reviewed before design work by reviewers who had only the requirements and the plan. They
worked concrete cases through it step by step and recomputed its budgets, and they reported only faults that they could
show with a failing case. The plan was then fixed. The fixed plan went through a second review of the same kind. Its
five cases led to the same-line rule, the DRAINING entry state and the rules for credits after reset and for lookups
after an overflow. Four of them were fixed, and the fifth was removed by the same-line rule.

Each row gives the failing case, its severity, the fix or the reason for none, and the test or run that covers it. Bench
runs are named by their plusargs, and every one of them passes on the RTL. Protocol model runs are named as in *Heron-
DIR specification*, section Protocol models, where a variant with a rule switched off fails as expected. A serious fault
breaks function, throughput or a sign-off target. A lesser fault breaks an estimate or a plan that a later step would
have found.


First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The kit's behavioural SRAM models OR every write into the old word and start at X, and the 128x64 has only a stub.
       The first context read of a tag returns X, and a reused slot returns the old word ORed with the new one, so every
       response and rewrite after the first reuse is wrong in simulation.
     - serious
     - The project has its own model of each shape, with a plain write, read-first output and X after a cycle without
       chip enable. Every simulation and the sign-off configuration use it.
     - ``+test=workload``, which reuses every tag and slot, and ``+test=snoop_collide``, which reuses snoop-queue words.
       Copies of the models with the kit's OR-write fail these runs, the 256x64 and 256x32 in ``+test=workload`` and
       the 128x64 in ``+test=snoop_collide``.
   * - 2
     - A changed return finds the CAM full in cycle 2. Because ``sn_ready`` is registered, snoops taken in the two
       cycles before are looked up afterwards, find neither an entry nor a bypass match, and are answered not waited
       while the line's rewrite is pending.
     - serious
     - ``sn_ready`` is low while fewer than three entries are free and while any rewrite by tag is pending, so no snoop is
       in its lookup stage when an allocation fails.
     - ``+test=overflow``, with snoops to the line in each of the three cycles before and after the failed allocation
   * - 3
     - With 40 entries live (40 tail words) and 88 waiting snoops, all 128 snoop-queue words are in use. The next changed
       return finds a free entry but no word for its list's tail, and a return cannot wait.
     - serious
     - One word is reserved for every entry. ``sn_ready`` is low while the free words are no more than the unallocated
       entries plus the snoops in flight, so at most 128 minus ``PENDING_ENTRIES`` snoops wait.
     - ``+test=snoop_collide``, which fills the queue on few entries and then allocates the rest
   * - 4
     - A grant starts a walk that reads three list words in three cycles, while snoops to another line append in the same
       cycles and misses want ``sr_`` in the cycles of the walker's answers. The macro and the output have two users.
     - serious
     - The walker has priority on the macro and on ``sr_``. ``sn_ready`` is low while a walk runs or ``sr_ready`` is
       low, and the snoops in flight wait in a two-entry skid.
     - ``+test=snoop_collide`` and ``+test=random`` with seeds 1 and 2, with ``sr_ready`` toggling. The pipeline model
       checks walker priority. Its variant without the hold during a walk also passes, so the priority alone keeps the
       order of one line's answers.
   * - 5
     - A grant frees entry E and the walker finds its list empty. A snoop that hit E in the cycle before then writes
       itself into E's tail word after the walk. It is never answered, or it waits on a later line that reuses E.
     - serious
     - The entry is masked from lookups from the grant cycle on. A snoop whose append meets the freed entry goes to the
       walker and is answered as waited. The second review extended this with the DRAINING state (case 3 below).
     - ``+test=snoop_collide``, with lookups in each cycle around a grant. The pipeline model reaches a snoop appended to
       a DRAINING entry.
   * - 6
     - After one cycle of ``rsp_ready`` low, a line waits in bank 0. Returns that write bank 0 keep it unreadable, and
       newer returns cannot pass the older line. Responses, grants and returns fall to about half the rate, and rewrites
       starve until the CAM overflows.
     - serious
     - Response order is free, and grants alternate banks where both slots are free. A waiting line is read from a
       bank that no return writes and no rewrite read uses, ahead of a new return, which then waits in its slot
       (finding 3 of the review of the first layout below).
     - ``+test=mesh_stall``, which checks every line delivered and the rate after the stall, and
       ``+test=waiting_lines``
   * - 7
     - The output register must choose its next contents at the end of the cycle in which the mesh drops ready. A
       registered ready is seen a cycle late, so each response would be held for two cycles, 500 lines per 1,000 cycles.
     - serious
     - ``rsp_ready`` and ``sr_ready`` drive their output enables directly, with 570 ps at the slow corner. This is the
       one exception to registered inputs.
     - ``+test=workload`` (``FIGURE lines_per_kcycle``) and sign-off timing of the ready inputs at the slow corner
   * - 8
     - During reset the enables of clock-gated registers are 0, so a CAM entry keeps line A after a core reset while the
       rewrite queue is empty, and the first snoop to A waits forever. After power-on these bits are random.
     - serious
     - The synchronous reset is ORed into every clock gate enable.
     - ``+test=resets``, with a pending line and then a snoop to it, and the same run in the four-state simulator
   * - 9
     - A core reset alone clears the core end of the AHB toggle handshake. The synchronized request then differs from the
       cleared copy and the last write is done again. A transfer in flight is completed with OKAY during the reset.
     - serious
     - Both ends of the handshake are reset by either reset, synchronized into each domain. An access made while the core
       domain is in reset gets an ERROR response.
     - ``+test=resets``, with core and fabric resets in each cycle of a crossing, and ``+test=ahb``
   * - 10
     - A registered ``sn_ready`` or ``rq_ready`` stays high until the edge after ``rst_core_n`` falls, so a request is
       taken and lost, and the scheduler pairs the first grant after reset with the lost request. Credits held or sent
       during the reset are lost, and no rewrite is granted again.
     - serious
     - Ready outputs are forced low from the assertion of the reset. The scheduler is reset with ``rst_core_n`` and sends
       its credits again. The second review tightened when it may send them (case 4 below).
     - ``+test=resets``, with handshakes in flight on every port and an access in the first
       cycle after the reset
   * - 11
     - Line A's rewrite waits for a credit. A new read of A returns the DIMM's old field, its check starts from the wrong
       state and loses the first update, and A gets two CAM entries.
     - serious
     - The first fix let returns look up the CAM, take a hit's new field and move the entry to the new slot. The second
       review found faults in it (cases 1 and 2 below), and it was replaced by the same-line rule with the ``tg_done``
       report. The return lookup was dropped.
     - ``+test=same_line``, and the messages and pipeline models without the same-line rule, which read a stale field
   * - 12
     - South outputs cannot meet 650 ps if the launch clock's full insertion delay counts.
     - lesser
     - No change. Sign-off counts port budgets from the mean clock arrival at the registers. Every port register must sit
       within the sign-off's port skew of that mean.
     - Sign-off timing (port registers against the mean arrival) and the project's skew check
   * - 13
     - Hold buffers on the zero-minimum-delay inputs and at the 50 ps macro holds are not in the 50,000-cell estimate.
     - lesser
     - The estimate is the synthesized count, and hold buffers come on top of it.
     - Synthesized count against the locked ceiling, and the routed count in the run records
   * - 14
     - One ``clk_fab`` chain cannot be balanced with sixteen ``clk_core`` chains.
     - lesser
     - The fabric chain is shorter. The block has 16 ``clk_core`` chains of 782 or 783 flops and one ``clk_fab``
       chain of 51.
     - The floorplan check of chain count and lengths, and the scan shift simulation
   * - 15
     - The plan put metadata pins on the north edge, but ``rsp_`` carries no metadata.
     - lesser
     - Corrected in the pin plan.
     - The floorplan check of pin sides
   * - 16
     - The columns fix about 210 um of the 260 um width, so much less cell area than planned leaves narrow bands.
     - lesser
     - The arrangement is redesigned at the first synthesis, and the utilization is never changed. The first synthesis
       left too little width for an east band, so the columns end at the east edge and the fabric logic sits in the
       south-east corner.
     - The floorplan check of utilization and outline after the first synthesis
   * - 17
     - The credit counter wraps at 64.
     - lesser
     - It saturates at 63, and a further credit counts as a protocol error.
     - ``+test=ahb``, reading PROTOCOL after a 64th credit
   * - 18
     - Tags freed outside a launch, after a rewrite by tag, are granted only in cycles without a launch, so they stay idle
       through a burst.
     - lesser
     - No change. Throughput holds with the tags released at launches. The specification states it.
     - ``+test=overflow``, and ``+test=workload``, in which every tag is granted at least three times
   * - 19
     - Snoops can be held off for a whole burst while overflowed lines wait for credits.
     - lesser
     - No change. This is the cost of a full CAM and depends on the scheduler's credits. The specification states it.
     - ``+test=overflow``, with a long burst while credits are withheld


Second review
=============

The second review worked the fixed plan through in the same way. The fix of finding 11, the return lookup, is replaced
by the fix of case 1.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Reads 1 and 2 of line A are outstanding together. Return 1 changes the field and its line waits for a credit.
       Return 2 carries the DIMM's old field, computes its next state from it, and its rewrite erases the first update.
     - serious
     - Fixed by the same-line rule. The scheduler keeps one read of a line until its ``tg_done`` report, and after a
       changed report until the line's rewrite is presented.
     - ``+test=same_line``, the messages and pipeline models without the same-line rule, and the replayed case
       ``murphi_same_line_read_order`` in ``+test=model_cases``
   * - 2
     - With finding 11's return lookup, a later return of A moves A's entry to a newer slot. The rewrite already in the
       pipeline for the older slot then frees the moved entry, and the newer line is no longer pending.
     - serious
     - Removed by the same-line rule. A return can never find its line PENDING, so the return lookup and the entry move
       are dropped. A line can still have one PENDING and one DRAINING entry, and lookups match only the PENDING one.
     - ``+test=same_line``, with the scheduler trying the closest legal sequence, and the replayed case
       ``murphi_pending_and_draining_same_line`` in ``+test=model_cases``
   * - 3
     - ``sr_ready`` low stalls the walker on entry E's list. E is freed at its grant, allocated again to line B, and B's
       list replaces the one not yet walked, so the waiting snoops of A are never answered.
     - serious
     - Fixed by the DRAINING state. A granted entry leaves the lookups but counts as used until the walker has finished
       its list, and the walker takes DRAINING entries in grant order.
     - ``+test=snoop_collide``, with grants back to back, ``sr_ready`` low and new changed lines allocating at once, the
       pipeline model without the DRAINING state, and the replayed case ``murphi_entry_reuse_while_walking`` in
       ``+test=model_cases``
   * - 4
     - The scheduler sends its credits in the first cycles after ``rst_core_n`` rises, while the credit counter is still
       held in reset. The credits are lost, the scheduler believes the block holds them, and no rewrite is ever presented.
     - serious
     - Fixed by the ``rq_ready`` rule. ``rq_ready`` rises only once the credit counter is out of reset, and the scheduler
       sends credits only after it has seen ``rq_ready`` high.
     - ``+test=resets``
   * - 5
     - A snoop to line A waits in the lookup skid while ``sn_ready`` is low. A changed return of A finds the CAM full.
       The skid then releases, the snoop misses and is answered not waited while A's rewrite by tag is pending.
     - serious
     - Fixed by holding lookups, the skid included, while no entry is free or a rewrite by tag is pending.
     - ``+test=overflow``, with two snoops held in the skid across an overflow, the messages and pipeline models
       without the lookup hold, and the replayed case ``murphi_skid_lookup_after_overflow`` in
       ``+test=model_cases``


Findings after the first layout
===============================

The RTL that gave the first signed-off layout was read again against the specification and the requirements. Each
finding got its run first, which fails on that RTL, and then the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The CAM's count of untaken entries was a fixed 7-bit register. With at most 56 entries its top bit can never be
       set, so it was a flop without a function and a mutant on it could not be caught.
     - lesser
     - Both entry counts of ``pending_cam`` take ``$clog2(PENDING_ENTRIES + 1)`` bits. The STATUS field keeps 7 bits.
     - Every bench run, and equivalence of the placed netlist with the RTL
   * - 2
     - The waiting-line pick order of bank 1 could be changed (lowest tag first) without any run failing, although the
       specification states the order and it is visible at ``rsp_``.
     - lesser
     - No design change. A directed run stalls the mesh with known waiting tags in both banks, on both sides of tag
       255, and checks the order of the responses bank by bank.
     - ``+test=waiting_lines`` (its pick-order part fails with bank 1 picking lowest first)
   * - 3
     - A mesh stall leaves one line waiting. The scheduler then returns one line per cycle with recycled tags. A
       bypassed return frees its tag, so the tags never run out and returns never pause, and a waiting line, which left
       only in a cycle with no return, never leaves.
     - serious
     - Fixed by giving waiting lines priority. In a cycle with a return, the other bank's waiting candidate is launched
       and the return waits in its slot. The specification (Waiting lines) bounds the wait in cycles at one return per
       cycle and at the channel's peak of 0.8 lines per cycle.
     - ``+test=waiting_lines``, which fails on the old RTL with 100 lines still waiting 2,000 cycles after the stall,
       and prints the longest waits as FIGURE lines
   * - 4
     - The five counterexamples of the protocol models in ``tests/cases/`` were not replayed at the block's ports, so a
       change that reopened one of them could pass every run.
     - lesser
     - Each case is played at the ports in ``+test=model_cases``, with a reset between cases, and each ``expect:``
       line of the case is checked.
     - ``+test=model_cases``. Each case's checks were seen failing on a seeded fault of that case. The three order
       checks of the pending-and-draining case and the order of D's answers in the skid case fail on the four faults
       of ``tests/faults/``, which sign-off plants, three of them after another check of the case
       (``runs/2026-12-23-model-case-faults.rst``).


Speed grade heron_dir_1250
==========================

The plan of the 1.25 GHz grade and its limits were reviewed in the same way against the budgets, with the 1.0 GHz
grade's release timing rescaled to 0.8 ns.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - The outline is fixed, and the 1.0 GHz grade's floorplan was 53.32% utilized with 6,990 um2 of synthesized cells,
       so its floorplan check fails after about 263 um2 more. Synthesis at 0.8 ns grows the netlist, and an RTL change
       lands on the 1.0 GHz grade too.
     - serious
     - The outline stays. The faster grade has its own bound of 15% more synthesized cell area (56.05% at the
       floorplan) in the floorplan check, and the 1.0 GHz grade keeps 53% within a point.
     - The floorplan check of each grade. The faster grade's first layout used 53.43%, with 42.5 um2 more cell area
       (``runs/2026-12-23-grade-1250-first-layout.rst``). No RTL changed, so the 1.0 GHz grade's check is unchanged.
   * - S2
     - The bench derives the fabric period from the core period unless told, so at 0.8 ns it runs ``clk_fab`` at 1.6
       ns, faster than the 2.0 ns signed off, and power is measured at the wrong clocks.
     - serious
     - The grade's design description gives 0.8 ns and 2.0 ns, and every bench run sets ``+fab_period_ns=2.003``.
     - The grade's bench and power checks in sign-off, which passed at 0.8 ns and 2.003 ns with 143.0 mW.
   * - S3
     - The plan's list of what must speed up missed the paths into the read-context and metadata macros, the 16
       event counters and the scan ports in functional mode, whose chain ends lie about 330 um from the scan pins.
     - serious
     - The plan lists them, with chain ends at the scan pins among the means.
     - The grade's placed paths by class, in its first-layout record. Every class met after the tree's repair, so
       no chain end was moved.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Lesser finding
     - Outcome, and what covers it
   * - The bench, model and cases were said to be locked while only the limits were.
     - They are locked, and the sign-off's lock check compares them in both grades' runs.
   * - The floorplan derives pin regions from the macro columns, so a moved macro would move pins.
     - The faster grade copies every pin from the 1.0 GHz grade's floorplan, and its sign-off's ``frozen`` check
       compares pins, pin order and outline with that grade's routed design.
   * - The core reset synchronizer to the output slices misses by 6 ps at 0.8 ns, and a copied synchronizer stage would
       fail the crossings check.
     - No synchronizer stage is copied. The path placed at +146 ps in the grade's own netlist, and the crossings check
       passes.
   * - The line-rate goal uses the sign-off period, not the bench's.
     - No change. The bench counts lines per cycle at the signed-off clocks, and the goal gives 80 GB/s.
   * - The port skew bound falls to 40 ps at 0.8 ns.
     - No clock skew was scheduled. The clock report gives port registers within 17.8 ps of the mean at SS.


Functional ECO eco1
===================

The ECO's plan was reviewed in the same way, hunting faults at limits, on errors and at mode changes, against the built
RTL, the repair stage, the floorplan and scan check and the sign-off command's help.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The event and the return's fields are a cycle apart. A return A with a double error in cycle 0 and a clean
       return B in cycle 1: ``uncorrectable_event`` is high in cycle 3, when the intake's return registers hold B, so a
       log loaded with the event records B. Loading a cycle earlier breaks the clearing-cycle rule instead.
     - serious
     - The address, tag and requester are staged one cycle to meet the event, and the requester gets a return-stage
       register of its own, since nothing holds it in cycle 2.
     - The ``dir_errors`` run of each ECO level: four double errors with clean returns in the cycles before and after
       each, checked for address, tag and requester, and a double error one cycle before, in and 1 to 4 cycles after a
       clear by each offset. A seeded fault that loads the log from the return stage without staging failed it at
       both clock ratios.
   * - E2
     - The floorplan and scan check fails when the core chains differ by more than one flop. Only chains 0 and 1 reach
       the south-east corner, and all new flops on them give chains of about 804 against 782.
     - serious
     - The new flops are shared out over all 16 core chains, each entered at its link nearest the log and never after
       its last flop.
     - The floorplan and scan check and the scan shift simulation of each ECO level: core chains of 788 and 789 flops
       (``runs/2026-12-24-eco1.rst``).
   * - E3
     - Routing before repair from a filled database leaves no free site, so the buffers of the long address hop and the
       hold fixes of the new scan links would be written unrouted.
     - serious
     - The ECO stage takes the fillers out first, routes the edit, repairs on its extracted wires with the start cells
       untouched, legalizes the new cells on free sites, routes them and fills again.
     - Each ECO level's routing, DRC, LVS and frozen checks (``runs/2026-12-24-eco1.rst``).
   * - E4
     - The four-state reset bench expects ID 0x48445231 and fails on the ECO'd netlist.
     - serious
     - The reset bench's new ID is one of the ECO's patches.
     - The four-state reset check on each ECO level's RTL and routed netlist (``runs/2026-12-24-eco1.rst``).
   * - E5
     - Sign-off's lock check wants each configuration to include the locked limits file of its own name, and none
       existed for the ECO levels.
     - serious
     - ``signoff/heron_dir_eco1.limits.toml`` and ``signoff/heron_dir_1250_eco1.limits.toml`` are locked, each
       including its grade's limits, and the ECO's own targets stand in the project's configurations.
     - The lock check of each ECO level, in CI and in sign-off.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Lesser finding
     - Outcome, and what covers it
   * - A clear drops a ``more`` that was set between software's read and the clear.
     - No change. The log clears on a write like the counters, and UNCORRECTABLE still counts every error. *Heron-DIR
       interface* says so.


Spare cells
===========

The plan's spare cells were reviewed in the same way, working the normal build through stage by stage with the spares
present, against the released flow scripts, the project's own checks and the sign-off command's help, and working the
spread out on the floorplan's bands and channels.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - A grid of 48 groups over the whole core puts 29 points on a macro or its halo and none in the data channels or
       the street between the banks, so west-band, south-east and street sites lie 21.7 to 31 um from a group.
     - serious
     - The groups are placed by a cover of the rows, 111 of them for a bound of 20 um with 3.5 um kept for the
       group's size, the spacing of the points and legalization.
     - The spare check's distance figure at the end of every stage and on every level's final database, and the map
       in *Heron-DIR specification*, section Spare cells.
   * - S2
     - The place stage's flop sort takes every SDFH and stops on a spare flop, whose clock pin is tied and has no
       clock root.
     - serious
     - The groups are created after stitching and before the design repair, and the flop sort passes over the spares
       by name.
     - The place stage of both grades, and the spare check after it.
   * - S3
     - The scan shift simulation fails on every SDFH that is on no chain, so the 222 spare flops would fail it on all
       four levels.
     - serious
     - The scan shift simulation passes over the spares by name and still fails on a functional flop off a chain.
     - The scan shift simulation on all four levels, and the ``flop_off_chain`` fault of each grade, which takes a
       functional flop off its chain and must fail it.
   * - S4
     - The eco1 stage cleared do-not-touch on every cell after its repair, so the eco1 levels, the bases of the next
       metal-only fix, would lose the spares' protection without any check seeing it.
     - serious
     - The stage clears do-not-touch only on the cells that it marked, and the spare check fails on a spare gate or
       tie without it.
     - The spare check at the end of the eco1 stage and on each eco1 level's final database.
   * - S5
     - Nothing held a spare in place after placement, and the clock tree, routing and repair stages legalize every
       PLACED cell, so spares beside their new buffers would move.
     - serious
     - Every spare is FIRM once the place stage has legalized it, and the later stages move only PLACED cells.
     - The spare check at the end of the clock tree, route, repair and eco1 stages, and the ``spare_moved`` fault of
       every level.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Lesser finding
     - Outcome, and what covers it
   * - The group table added up to 14 cells while the text said 15.
     - A second BUFx4 makes 15, which also gives twice the buffers for long nets in a metal-only fix.
   * - The SLVT share counts the spares among all cells, so it falls rather than staying put.
     - The threshold voltage report gives the share with and without the spares.
   * - The eco1 change needed 135 buffers for 88 flops, more than the spares near the log could give.
     - No change. A metal-only fix is a small one, and eco1 was an all-layer change.


Metal-only ECO eco2
===================

The plan of the error injection was reviewed in the same way by two reviewers side by side, one hunting faults at
limits, on errors and at mode changes, one hunting faults against the budgets. They worked the injected return cycle
by cycle, the chain balance on the eco1 levels' chains, and the ECO stage against the released scripts and the spare
cells' protection. A fault found by both is listed once. The injection tests are all in ``+test=inject`` of each eco2
level, and that run must fail on each planted fault in ``tests/faults/``, which sign-off's faults check plants. The
results of the runs in the last column are in ``runs/2026-12-24-eco2.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - Return A is presented in cycle 0 and B in cycle 1. Armed stayed 1 until the cycle after A's event, so B sampled
       it too, and one arming counted two with ``more`` set. The plan's OR, where the counter and the log take the
       event, had no register holding the return in cycle 3 and fed two different nets.
     - serious
     - Armed is sampled in the return's cycle 2 and is 0 from cycle 3. Armed and the return-stage valid are ORed
       into the D input of the intake's event register only, so ``rsp_dir_error`` and the rewrite are unchanged. A
       write applied at the edge that ends cycle 2 wins.
     - ``+test=inject``, with returns in consecutive cycles after an arming and writes at the sample edge. Planted
       faults ``eco2_armed_clears_late.patch``, ``eco2_inject_reaches_response.patch`` and
       ``eco2_write_loses_at_sample.patch``.
   * - M2
     - In both eco1 levels 15 core chains hold 788 flops and chain 0 holds 789, and chains 0 to 3 pass the south-east
       corner. The nearest chain can be chain 0, which then holds 790 and fails the floorplan and scan check. At a
       chain's last link the armed flop would end a chain on D from the fabric clock.
     - serious
     - The armed flop joins the nearest of the chains that hold 788 flops, never after a chain's last flop.
     - ``make final-check`` and the scan shift simulation on both eco2 levels
   * - M3
     - A used spare flop kept as ``spare_gN_flop_K`` is left out of the floorplan and scan check's flops and then met
       on a chain (a Tcl error), the scan shift simulation counts it among the spare flops passed over, and the clock
       report leaves out the sink. Renamed, it counts in the frozen check as one cell removed and one added, and the spare
       check reports a spare missing.
     - serious
     - Every used spare keeps its name. The stage writes its list of used spares, and the floorplan and scan check,
       the scan shift simulation, the clock report and the spare check pass over unused spares only.
     - ``make final-check``, the scan shift simulation, the clock report and the spare check on both eco2 levels, and
       the frozen check's cells added and removed at 0
   * - M4
     - "One event for each arming" failed for a second write of 1 before any return, and for a core reset between
       the arming and the return.
     - lesser
     - An arming is a write of 1 while armed is 0, a second write of 1 changes nothing, and a core reset cancels it.
     - ``+test=inject``, and the planted fault ``eco2_armed_kept_by_core_reset.patch``
   * - M5
     - The spare tie nets are do-not-touch too, and the database refuses to take an input off them, so the stage
       would stop at its first reconnection.
     - lesser
     - The stage clears the mark on the used spares and their tie nets first and marks the tie nets again afterwards.
     - The ECO stage on both eco2 levels, and the spare check, which fails on an unused spare without its tie or
       protection
   * - M6
     - The eco2 levels' spare list would offer the used spares and the broken groups to the next fix.
     - lesser
     - The list marks the used spares and the groups that are no longer complete.
     - The spare check on both eco2 levels, which reports the groups left complete
   * - M7
     - The armed flop's leaf could be one that took eco1 flops, where the eco1 levels' worst clock slew is.
     - lesser
     - The stage passes over every leaf that took an eco1 flop, so the armed flop's leaf takes one new sink, and it
       reports the leaf's slew.
     - The clock report on both eco2 levels
   * - M8
     - Two more bench runs bring CI from 17.6 minutes to about 19.
     - lesser
     - The eco2 runs were added. With them CI took 25 minutes beside the release run, so it now runs in three lanes
       side by side, and the README gives its time.
     - The CI trial from a clean clone of e2d6402: 9 minutes 42 seconds

Compact derivative heron_dir_compact
====================================

The plan of the compact derivative was reviewed in the same way by one reviewer, hunting faults against the budgets.
The reviewer worked the outline in rows, the band heights against the corner macros, the pins of each edge against
the M4 and M5 tracks, and the rows left for cells against the released placed area. The plan under review asked for a
die of at most 80% of the released area. The results of the runs in the last column are in
``runs/2026-12-25-compact.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The derivative fails the released floorplan check on its first floorplan, which holds 1.6 to 1 and 53% within
       a point, while the compact core is about 1.9 to 1 at about 63%.
     - serious
     - The requirements' outline targets stay with the six released levels, whose check is unchanged. The derivative
       is held to its own outline: the released width, at most 486 rows, at most 33,582 um\ :sup:`2`, and the pin
       rules. Its aspect ratio and utilization are reported.
     - ``make final-check`` on all seven levels, whose released output is unchanged, and the planted fault
       ``line_pin_moved`` on the derivative
   * - C2
     - Two of the three places offered for the snoop-queue macro cannot be built. No column can move east of it, and
       the west band puts it 200 um from the snoop pins and the CAM, or cuts the ``rr_`` window under the read-context
       macro below the 59.2 um that 617 pins need.
     - serious
     - The macro stays in the north-east corner over column 7. The north band is 24.00 um, at least the macro with a
       halo on each side, and the south band takes the 70 whole rows below that.
     - The first placement's density by band and the global route's congestion
   * - C3
     - The columns meet the east edge, so the east pins have only the stretches beside the bands. At 80% the south
       band was about 11 um, and the 124 east pins need 11.9 um at two M4 tracks.
     - serious
     - The area goal is 85% of the released die. The south band is 18.90 um, and all east pins share the 17.82 um
       beside it, in their released order.
     - The floorplan check's east-pins and pin-order items, and the global route's congestion
   * - C4
     - The row budget counted halos as rows and put the whole cut on the bands, which at 80% fill to about 73%, above
       the plan's own ceiling of 70%.
     - serious
     - At 85% each band's released cells, by unit, are set against the rows that it keeps, with the halos taken off,
       before the first run (``make band-budget``). No band passes 70%, so no logic is moved.
     - The budget table in the specification, and the placed density by band after the first placement
   * - C5
     - The static drop scales with cell power per row area, about 1.5 times the released figure in the bands, not
       with the core area.
     - lesser
     - The grid keeps its pitches, and the drop is read by band on the first routed layout.
     - Sign-off's drop check and ``make drop-regions``
   * - C6
     - The plan's power figures did not add up to the total.
     - lesser
     - The figures come from sign-off's per-instance power report (``make power-parts``).
     - The power table of the run record
   * - C7
     - A north band exactly as tall as the snoop-queue macro leaves no rows above it for slice 7's ``rsp_data`` pins
       and the snoop pins.
     - lesser
     - Their registers sit beside the macro, in the north band west of it and in the channel of the last pair, as on
       the released outline.
     - The placed layout's setup at SS
   * - C8
     - The plan gave the columns as about 210 um wide in one place and 215.3 um in another.
     - lesser
     - The specification uses 215.30 um, from the floorplan script.
     - The floorplan stage's band report
   * - C9
     - The bands were given in um, although a 42 um macro is 155.6 rows.
     - lesser
     - The specification gives the south band in whole rows (70) and the north band as the height left above the
       stack (24.00 um, 88 whole rows).
     - The floorplan stage's band report
