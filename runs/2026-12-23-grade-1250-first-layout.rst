1.25 GHz grade, first layout
============================

The first layout of ``heron_dir_1250`` took the RTL as released for the 1.0 GHz grade and changed nothing in it. The
grade was synthesized and placed at 0.8 ns (``make place GRADE=heron_dir_1250`` at commit a05f093, eight threads),
and its failing and near-failing setup paths were sorted by class with ``make path-classes`` before any other change.
The whole flow and a sign-off followed at commit edcf9af.

Synthesis at 0.8 ns
-------------------

.. list-table::
   :header-rows: 1

   * - Grade
     - Cells
     - Registers
     - Cell area at the floorplan (um2)
     - Floorplan utilization
   * - ``heron_dir``, 1.0 ns
     - 45,538
     - 12,580
     - 6,989.7
     - 53.32%
   * - ``heron_dir_1250``, 0.8 ns
     - 45,797
     - 12,580
     - 7,032.2
     - 53.43%

Synthesis at the shorter period rebuilt the deep cones with 259 more cells and 42.5 um2 more area, 0.6% of the
15% that the area budget allows.

Placed paths by class
---------------------

The specification's table of what must speed up came from the 1.0 GHz grade's release timing, rescaled to 0.8 ns:
about 980 endpoints negative, the worst -134 ps on the intake's return-stage valid to the 256 tag-table row clock
gates. The grade's own netlist placed at 0.8 ns, with ideal clocks, the 5% derate and placement wires, before any
timing repair, showed 62 failing endpoints, worst -83.0 ps, total -2,795 ps. The classes that the plan names came out
as follows (``SLACK_MAX=150``, worst slack of the class in ps).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class
     - Plan at 0.8 ns
     - Placed
     - Endpoints below +150 ps
     - After the tree and repair
   * - Return-stage valid to tag-table row clock gates
     - -134
     - +76.4
     - 252
     - +47.0
   * - Event counters in the AHB register block
     - -67
     - +100.3
     - 16
     - above +60
   * - CAM lookup to snoop append
     - -77
     - +66.0
     - 60
     - above +60
   * - ``scan_in`` to the first flop of a chain
     - -51
     - -38.6
     - 11
     - +33.9
   * - Last flop of a chain to ``scan_out``
     - -26
     - -55.3
     - 16
     - +23.8
   * - Paths into the read-context and metadata macros
     - -42
     - +46.7
     - 97
     - +39.9
   * - ``rsp_ready`` and ``sr_ready`` to the output enables
     - -30
     - +74.7
     - 90
     - +38.9
   * - Core reset synchronizer to the output slices
     - -6
     - +146.3
     - 1
     - above +60
   * - Skid valid to the 527 output slice registers (not in the plan)
     - not listed
     - -83.0
     - 457
     - above +60

Synthesis at 0.8 ns took the intake, counter and CAM classes to positive slack on its own, since the 1.0 GHz netlist
had been built for 1 ns and carried cones 25 levels deep that nothing had asked to shorten. The one class that the
plan did not list is the mesh port's skid valid, whose two bits select among the skid slots and the arriving word for
all 527 output bits. At placement it fans out through a chain of eight buffers and inverters. The timing repair after
the clock tree took it, and the scan port paths, above their bounds, so no class called for a change of RTL, of the
chain ends or of the clock schedule. The worst setup slack after the tree and repair was +25.1 ps, and the SLVT share
was 5.2% of the cells.

Routing and sign-off
--------------------

The first routing stopped in the row fill (``No fillers found for SLVTN``): the repairs had used SLVT cells, and
fillers of the LVT flavour cannot stand beside them. The stages now fill with both flavours (commit edcf9af), and the
clock-tree and routing stages write a netlist so that the SLVT share is counted after every stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Cells
     - SLVT share
   * - Placement, ideal clocks, no repair
     - -83.0
     - not timed
     - 51,210
     - 9.0%
   * - Clock tree and repair
     - +25.1
     - +5.0
     - 58,895
     - 5.2%
   * - Global route and repair
     - +28.7
     - +4.1
     - 60,619
     - 2.9%
   * - Repair stage on the extracted routes
     - +36.2
     - +6.1 (+16.6 at SS)
     - 60,646
     - 2.9%
   * - Sign-off
     - +41.9
     - +2.4
     - 60,646
     - 2.9%

The router left no violation and global routing no overflow above the real capacity. The whole sign-off
(``make signoff GRADE=heron_dir_1250``) passed 29 checks and failed only ``record``, because ``runs/signoff.csv`` held
no row for the grade yet. Its figures: 45,797 synthesized cells, die 39,509 um2, 9,374 um2 of cells after layout,
673,710 um of wire, 143.0 mW, setup +41.9 ps, hold +2.4 ps, 15 exceptions over 808 endpoints, 1,000 lines per 1,000
cycles at 0.8 ns, which is 80 GB/s, and latencies of 4 and 4 cycles. The pins, their order and the outline equalled
the 1.0 GHz grade's routed design by the ``frozen`` check. Every project script passed on the same build
(``make signoff-scripts GRADE=heron_dir_1250``): 17 chains shift, no control output is unknown after reset, SLVT 2.9%,
port registers within 17.8 ps of the mean arrival at SS against a 40 ps bound, utilization 53.43% at the floorplan
against a budget of 56.05%, and no withdrawn macro.

Sign-off read hold at FF 3.7 ps below the repair stage's extraction, where the 1.0 GHz grade's gap was at most
1.5 ps. The margin of +2.4 ps passes but is the thinnest figure of the grade.

The sign-off was then run again with ``--record`` on the same build, which gave **SIGNOFF PASS** (29 checks passed;
antenna, rebuilt, levels, faults and record not applicable) with the same figures and wrote the grade's rows of
``runs/signoff.csv``.

Worst paths at sign-off, from its timing facts (``timing/func/CORNER/sta.tsv``), in ps:

.. list-table::
   :header-rows: 1
   :widths: 12 40 36 12

   * - Check
     - Start
     - End
     - Slack
   * - setup SS
     - ``u_write_port.credits[4]``
     - ``u_intake.g_row[220].u_gate.u_icg/ENA``
     - +41.9
   * - setup SS
     - ``rr_tag[2]``
     - ``u_intake.return1_tag_low[9]/D``
     - +43.7
   * - setup SS
     - ``u_intake.wait0_group_same[2]``
     - ``u_intake.wait0_tag[5]/D``
     - +53.0
   * - setup SS
     - ``u_snoop_queue.pool_map[0]``
     - ``u_snoop_queue.spare_word[0]/D``
     - +55.5
   * - hold FF
     - ``u_line_buffer.g_write_slice[7].slice_q[18]``
     - ``u_line_buffer.u_data_b0_s7.u_ram/wd_in[18]``
     - +2.4
   * - hold FF
     - ``u_snoop_queue.u_cam.g_entry[41].slot_q[6]``
     - ``u_snoop_queue.u_cam.g_entry[35].slot_q[7]/SI``
     - +5.5
   * - hold SS
     - ``u_mesh_port.g_skid[1].word_q[160]``
     - ``u_mesh_port.g_output_slice[2].slice_q[60]/SI``
     - +15.6

The worst setup path is still the class that the plan put first, the tag-table row clock gates, now started by the
write port's credit count, and the worst hold is a data macro's write data, whose 50 ps hold requirement the repair
buffers to.

What was not done
-----------------

No RTL was changed, so the plan's register duplications (the return-stage valid, the ready fan-outs, the event
counters) were not tried. Chain heads and tails were not moved to the scan pins and no clock skew was scheduled,
because no report showed a path that needed them after repair.
