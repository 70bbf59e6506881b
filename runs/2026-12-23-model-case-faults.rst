Seeded faults for the model-case order checks
=============================================

Four checks of ``+test=model_cases`` had never been seen failing on a seeded fault: the three order checks of the
pending-and-draining case (``tests/cases/murphi_pending_and_draining_same_line.txt``) and the order of line D's
answers in the skid case (``tests/cases/murphi_skid_lookup_after_overflow.txt``). Each now has a deliberate RTL
fault in ``tests/faults/``, all four in ``rtl/pending_cam.sv``, and each is a ``[[fault]]`` of
``signoff/heron_dir.toml`` with ``fails = "bench:run/test=model_cases*"``. The testbench, reference model and cases
are unchanged.

The record was made by two commands. First, each patch was applied to a copy of ``rtl/``, ``tb/``, ``model/``,
``tests/`` and ``design.json`` in a scratch folder outside the checkout (SCRATCH below), built and run as the sign-off builds the bench::

    patch -p1 < tests/faults/NAME.patch
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
      -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
      --top-module heron_dir_tb -o bench -Itb -Imodel -Irtl tb/sram/*.v tb/cells/ICGx1_ASAP7_75t_L.v \
      RTL_FILES BENCH_FILES
    ./obj_dir/bench +verilator+seed+1 +test=model_cases +period_ns=1.0

with design.json's ``files`` as RTL_FILES and its ``bench`` ``files`` as BENCH_FILES (the builds also passed
``-j``, ``--output-groups`` and ``-MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"``, which change only the build time). The
unpatched copy printed BENCH PASS (12 snoops, 0 errors). Second, from the checkout::

    signoff run signoff/heron_dir.toml --only faults -j 4 --out SCRATCH/signoff_faults

gave ``PASS faults 4 of 4 items passed, 342 s`` (5 min 43 s on the wall clock, with its clean bench run) and
SIGNOFF PARTIAL for the checks left out. Sign-off planted each patch in a copy of the project, ran the whole bench
and found ``run/test=model_cases`` failing; the item form of ``fails`` works (the run is named
``run/test=model_cases`` for this grade). The bench lines below are the same in both runs.

.. list-table::
   :header-rows: 1
   :widths: 20 22 48 10

   * - Check
     - Patch
     - What the bench printed, in order
     - Caught
   * - Pending and draining: snoop 1 answered, waited, before snoop 2
     - ``pending_draining_snoop_on_old_entry.patch``: a lookup takes the lowest entry holding the line, masked only
       by the grant, so snoop 2 lands on A's freed old entry and is never answered
     - ``ERROR cycle 1096: case_pending_and_draining_same_line: 4 answers, snoop 1 in cycle 1034 and snoop 2 in
       cycle -1``, then the snoop 2 check, then the watchdog (no transfer for 5001 cycles)
     - yes, first message
   * - Pending and draining: snoop 2 waits on the new entry, answered after the second rewrite
     - ``pending_draining_snoop_misses_new_entry.patch``: the lowest entry holding the line is picked before asking
       whether it is PENDING, so the freed old entry shadows the new one and snoop 2 misses
     - ``ERROR cycle 1039: snoop 7 to 800026c0 accepted in cycle 1036 answered as a miss while its line was
       pending`` and ``... answered waited 0, expected 1`` (reference model), then ``ERROR cycle 1096:
       case_pending_and_draining_same_line: snoop 2 answered in cycle 1039 waited 0, second rewrite in cycle 1075``
     - yes, after the model
   * - Pending and draining: second field SHARED by sockets 0 and 1, from the first rewrite's field
     - ``pending_draining_second_rewrite_stale_slot.patch``: the rewrite-order register, reloaded while the queue is
       empty, keeps the slot of the last take, so the second rewrite reads the first line's slot
     - ``ERROR cycle 1075: rewrite of 800026c0 has metadata 98063a0d303b0033, expected 98063a0d303b0066``
       (reference model), then ``ERROR cycle 1096: case_pending_and_draining_same_line: second rewrite field 0033,
       expected 0066, read back 0033 after writing 0033``, then the same fault in case_same_line_read_order
     - yes, after the model
   * - Skid: the answers for D arrive in the order 1, 2
     - ``skid_sn_ready_falls_one_entry_early.patch``: sn_ready falls with four entries free instead of three, so the
       snoop of cycle 0 is taken in cycle 31, and D2 and snoop 3 not before the case drains
     - ``ERROR cycle 1720: case_skid_lookup_after_overflow: the three snoops were not taken in cycles 0 to 2``, then
       ``snoop 3 answered in cycle -1, rewrite by tag in cycle 1617``, then ``D answered for the snoops of cycles 31,
       expected 0 1``
     - yes, third message of its case

Every intended check printed its failure, but only the first is the first message of its run, and no patch can
change that for the other three. The second check of the pending-and-draining case is implied by the reference model
(a waited answer before the line's rewrite, or a miss of a snoop planned as waited, is reported when it happens) and
by the first check (a snoop 2 that is never answered leaves 4 answers). The third is implied by the model's
comparison of every ``wr_meta`` with the field computed from the returned one, since the bench's DRAM serves the
field of the first rewrite. The D order check is implied by the acceptance check printed just before it: that check
counts D's answers only when the k-th was taken in cycle k, so it passes only if D's answers are those of cycles 0
and 1 in that order. No fault can reverse D's answers here while every snoop is answered once: D1's miss is already
on ``sr_`` when D2 is looked up, and misses are answered in the order taken, which the model checks. The first check
is the only one that can be the first message, because the model does not order the answers of a line that has two
closed pending intervals. Its order clause (a snoop-1 answer after snoop 2's) was not reached: the lookup holds
while the walker is busy and snoop 2 waits 40 cycles for its rewrite, so no single fault found here answers the old
list late.

The fault of the D check is caught by ``run/test=model_cases`` alone; each of the other three also fails between 7
and 11 other runs. One more fault was tried and not registered: a skid that puts a new snoop into the lookup register
and the held one into the skid. It reversed snoop 3 (line C) and D2, and the run printed only the model's ``ERROR
cycle 1623: miss for snoop 53 accepted in cycle 1594 answered after a later snoop's miss``; every check of the skid
case passed (``D answered for the snoops of cycles 0 1``), because the skid in that case holds C's snoop, not D's.
