Closure run
===========

``make signoff SIGNOFF_ARGS=--record NUM_THREADS=8`` from a clean checkout of commit 529be2e rebuilt the design from
the RTL through routing and the new repair stage on the extracted routes, ran the whole sign-off in both modes and
then every project script in sequence, with no step by hand. It took 25 minutes and wrote ``runs/signoff.csv``. The
verdict lines::

    PASS  slack        39 of 39 items passed, 554 s
    PASS  mutants      2 of 2 items passed, 1146 s
    PASS  exceptions   3 of 3 items passed, 1360 s
    PASS  clocks       16 of 16 items passed, 1360 s
    figures: ... synth_cells=45538 die_area_um2=39509 ... power_mw=114.9 period_ns=1 setup_slack_ns=0.066089
      hold_slack_ns=0.005037 timed_endpoints=56397 exceptions=15 excepted_endpoints=810 max_delays_ns=1
    SIGNOFF PASS heron_dir: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's scripts then passed on the same build: the scan shift simulation through all 17 chains of the routed
netlist (``scan: PASS``), the four-state reset check on the RTL and the routed netlist (``xcheck: PASS, 2 design(s)
free of X on control outputs``), the SLVT share (0.0% of 60,682 cells), the clock report (``Clocks: PASS``), the
floorplan and scan check on the routed database (``Check: all passed``, 17 chains of 782 to 783 and 51 flops) and the
withdrawn-macro check on the synthesized and routed netlists, the DEF and the GDS.

The repair stage found 3.1 ps of hold at FF on its extraction, added 20 hold buffers, routed 42 nets again with no
router violation, and left 6.1 ps at FF and 12.1 ps at SS by its own figures. Sign-off read 5.0 ps at FF and 12.6 ps
at SS.

Worst paths
-----------

From sign-off's timing facts (``timing/MODE/CORNER/sta.tsv``), in ps. Shift mode's worst hold paths at FF are the same
scan links as the functional mode's, since the scan input's hold check holds in both modes. Its worst setup paths are
the crossings bounded to 1 ns, as its period is 10 ns.

.. list-table::
   :header-rows: 1
   :widths: 10 38 40 12

   * - Mode, check
     - Start
     - End
     - Slack
   * - func, setup SS
     - ``u_intake.return2_valid``
     - ``u_intake.g_row[143].u_gate.u_icg/ENA``
     - +66.1
   * - func, setup SS
     - ``u_intake.return2_valid``
     - ``u_intake.g_row[219].u_gate.u_icg/ENA``
     - +71.2
   * - func, setup SS
     - ``u_intake.return2_valid``
     - ``u_intake.g_row[58].u_gate.u_icg/ENA``
     - +71.7
   * - func, setup SS
     - ``u_intake.return2_valid``
     - ``u_intake.g_row[37].u_gate.u_icg/ENA``
     - +72.9
   * - func, setup SS
     - ``u_intake.return2_valid``
     - ``u_intake.g_row[54].u_gate.u_icg/ENA``
     - +73.3
   * - func and shift, hold FF
     - ``u_line_buffer.g_write_slice[3].slice_q[59]``
     - ``u_line_buffer.g_write_slice[2].slice_q[17]/SI``
     - +5.0
   * - func and shift, hold FF
     - ``u_snoop_queue.u_cam.g_entry[14].addr_q[6]``
     - ``u_snoop_queue.u_cam.g_entry[12].addr_q[6]/SI``
     - +5.5
   * - func and shift, hold FF
     - ``u_intake.g_row[85].opcode_q[1]``
     - ``u_intake.g_row[72].opcode_q[2]/SI``
     - +5.7
   * - func and shift, hold FF
     - ``u_intake.g_row[80].requester_q[1]``
     - ``u_intake.queue_count[1]/SI``
     - +5.7
   * - func and shift, hold FF
     - ``u_intake.g_row[171].opcode_q[0]``
     - ``u_intake.g_row[153].opcode_q[0]/SI``
     - +5.7
   * - shift, setup SS
     - ``u_ahb_regs.request_offset[7]``
     - ``u_ahb_regs.u_control.read_data[11]/D``
     - +458.0
   * - shift, setup SS
     - ``u_ahb_regs.request_offset[7]``
     - ``u_ahb_regs.u_control.read_data[19]/D``
     - +471.9
   * - shift, setup SS
     - ``u_ahb_regs.request_offset[7]``
     - ``u_ahb_regs.u_control.read_data[6]/D``
     - +472.4
   * - shift, setup SS
     - ``u_ahb_regs.request_offset[7]``
     - ``u_ahb_regs.u_control.read_data[21]/D``
     - +480.7
   * - shift, setup SS
     - ``u_ahb_regs.request_offset[7]``
     - ``u_ahb_regs.u_control.read_data[13]/D``
     - +488.1

Every worst hold endpoint is now a scan link. The input ports into their first registers, which held the worst hold
before, are no longer among the 20 worst. Hold at SS is worst on ``u_mesh_port.g_skid[1].word_q[18]/SI`` at +12.6 ps.

Exceptions
----------

The exceptions check counted 15 exceptions covering 810 endpoints, 405 in each mode. By sign-off's audit of the
functional mode, the 162 endpoints of the crossing from ``clk_fab`` are ``u_control.read_data`` (32),
``u_control.scrub`` (1), the four event counters ``u_corrected``, ``u_uncorrectable``, ``u_overflows`` and
``u_protocol`` (32 each) and ``u_control.u_request_sync.first`` (1), all in ``u_ahb_regs``. The 33 endpoints of the
crossing from ``clk_core`` are ``u_ahb_regs.ahb_hrdata`` (32) and ``u_ahb_regs.u_acknowledge_sync.first`` (1). The
15 endpoints of the reset pins are the asynchronous reset pins of the eight reset-synchronizer flops, ``rq_ready``,
``sn_ready`` and five gate inputs where the reset pins meet ``scan_mode`` and the ready outputs. The specification's
constraints section gives each exception's reason.

Against the run of commit 1b216a7
---------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 1b216a7
     - Commit 529be2e
   * - Setup slack at SS (ps)
     - +47.3
     - +66.1
   * - Hold slack at FF (ps)
     - +0.4
     - +5.0
   * - Hold slack at SS (ps)
     - +15.7
     - +12.6
   * - Static drop, VDD and VSS
     - 0.91% and 0.91%
     - 0.95% and 0.97%
   * - Power (mW)
     - 114.8
     - 114.9
   * - Synthesized cells
     - 45,834
     - 45,538
   * - Cells after layout, macros left out
     - 62,723
     - 60,682
   * - Cell area (um2)
     - 9,467
     - 9,332
   * - Wire length (um)
     - 647,244
     - 651,620
   * - Clock skew at SS, registers of clk_core (ps)
     - 37
     - 30.8
   * - Port registers, farthest from the mean at SS (ps)
     - 15
     - 18.0
   * - Mutant survivors
     - 2
     - 2 (different ones, see below)

The RTL changed between the two runs by the three findings of the review of the first layout (the waiting-line
priority, and the CAM count widths, which synthesis had already trimmed). Setup rose because the waiting-line change
shortened intake's launch logic. Cells fell by the hold buffers that the global-route margin had placed.

Still open
----------

Two mutants survived in this run, within the bar of 26 caught of 30: bit 226 of bank 1's "tags above the previous
candidate" mask stuck at 1 (``rtl/intake.sv:103``, in ``wait1_pick``), which the pick-order checks miss because no
bank 1 round puts tag 226 below its candidate, and bit 0 of an index inverted in ``u_write_port.pick_high``
(``rtl/write_port.sv:64``).

Tests that catch both survivors, and the same faults at every other tag and pick node, were added after the release in
commit b21626e. A CI trial from a clean clone of that commit ran the mutant check with no survivor.
