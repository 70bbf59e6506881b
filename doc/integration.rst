=====================
Heron-DIR integration
=====================

Heron-DIR updates the memory directory for one DDR5 channel, and each of the processor's twelve channels has its own
copy. It is one flat hard block, ``heron_dir``, on ASAP7 at a 1.0 GHz core clock, with 20 SRAM macros, and its speed
grade ``heron_dir_1250`` runs the same block at 1.25 GHz (see Speed grade heron_dir_1250).
Read returns enter at the west edge, responses and snoops meet the mesh stop at the north edge, the channel scheduler
sits at the south edge and the fabric reaches its registers over AHB-Lite at the east edge.

This guide is for you if you place the block in the chip. Every port, handshake and register is specified in
*Heron-DIR interface*, and the working of the block in *Heron-DIR specification*. Figures quoted here come from the
release 1.7 run (``runs/2026-12-26-release-1.7.rst``), unless a section names an earlier run. That run built every
level from commit b71ce87, whose stage inputs equal those of 2639206, and every level passed sign-off in it.


Hand-off views
==============

``make views`` builds the routed design if it is out of date, streams it out and writes the views into
``build/heron_dir/views/``. Every view comes from the same routed layout.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - File
     - View
     - How it is made
   * - ``heron_dir.gds``
     - Layout
     - ``scripts/gds_merge.py`` reads the routed DEF with the kit's technology, cell and macro LEF and its layer map,
       then puts the kit's LVT and SLVT cell layouts in place of the cells drawn from LEF. ``make gds`` writes it and
       ``make views`` copies it.
   * - ``heron_dir.lef``
     - Abstract
     - Written by the layout tool's abstract writer from the routed database, in the slow session
   * - ``heron_dir.slow.lib``
     - Timing model at SS
     - Library ``heron_dir_slow``, cell ``heron_dir``, written in a session that loads the SS corner only
   * - ``heron_dir.fast.lib``
     - Timing model at FF
     - Library ``heron_dir_fast``, cell ``heron_dir``, written in a session that loads the FF corner only
   * - ``heron_dir.v``
     - Netlist
     - The routed netlist without its tap and filler cells, which have no logic
   * - ``heron_dir.spef``
     - Parasitics
     - Extracted from the routed DEF by the open extractor with the kit's extraction rules and via resistances, as
       sign-off extracts, in the slow session
   * - ``heron_dir.sdc``
     - Constraints
     - The functional constraints as the slow session holds them, written out again
   * - ``heron_dir.spares.csv``
     - Spare cells
     - Every spare cell's instance, master, location (um, lower left) and orientation, written from the final database
       in the slow session

The kit has no layout for the SRAM macros, so the GDS keeps ``fakeram_256x64``, ``fakeram7_256x32`` and
``fakeram7_128x64`` as empty cells under those names. You merge their layouts from your SRAM release at chip level.
The merge stops on any other cell without layout and on any cell of the withdrawn ``fakeram_256x128``.

The abstract's size is the die. It carries every signal pin as drawn and the VDD and VSS pins as the full supply stripes
on M8 and M9, and it blocks each layer that the block uses over the whole die, so that no chip wire is routed over the
block's own wires, which its timing did not see. Signals inside the block stay on M1 to M7.

Each timing model is written in a session with its own corner alone, because with both corners loaded the fast model
took the slow clock-to-output delays. The session reads the functional constraints without their
``set_driving_cell``, since a model counts the clock port's driving cell into every arc and would show you more hold
than there is. Your own drivers therefore count in your timing. The session times the inputs of each gate one by one,
as sign-off does, and not two pins that carry one net as switching together, which is the layout tool's default (see
Checking the views). The clocks are propagated through the routed trees, so the arcs include the block's insertion
delay. The kit has one set of extraction rules for every corner, so one SPEF is written. The models and
``heron_dir.sdc`` cover the functional mode, with ``scan_en`` and ``scan_mode`` held at 0. To time the shift mode, use
the netlist and the SPEF with the shift-mode constraints in ``constraints/``.

The port delays in ``heron_dir.sdc`` refer to one register clock pin inside the block, which stands for the mean clock
arrival described under Clocks. The file therefore applies to the netlist with its SPEF and not to the timing models.

The kit gives the SRAM macros a typical timing and power view only. Both corners read that view, and the constraints
derate the macros' delays by 10% early and late. Every figure on a path through a macro, the block's power and its
static drop are therefore estimates, and so is the drop that your grid may spend (see Power).


Spare cells
===========

The base of every level holds 111 groups of 15 spare cells, all LVT, spread so that every row site lies within 20 um
of a complete group, for a fix in the metal layers alone. Each group has two SDFHx1 scan flops, two NAND2x1, two
NOR2x1, an AOI22x1, an OAI22x1, an XOR2x1, two INVx2, two BUFx4, a TIELOx1 and a TIEHIx1, named ``spare_gN_KIND``.
Every input is tied to the group's TIELO and every output is open, so the spares are no clock sinks, toggle never and
are on no scan chain. They appear in the netlist, the GDS and the abstract like any cell, and ``heron_dir.spares.csv``
lists them. *Heron-DIR specification*, section Spare cells, gives the cover and the checks.

The spare gates and ties are do-not-touch and every spare is FIRM in the database. If you run a repair or an ECO of
your own on the block, keep them so, and give a used spare flop a clock from a leaf and a place on a chain as the eco1
stage does for its new flops.


Placing the block
=================

The outline is fixed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die, the abstract's size
     - 251.424 by 157.140 um, 1.6 to 1, lower-left corner at (0, 0)
   * - Core
     - 247.968 by 154.980 um
   * - Margin between die and core
     - 1.08 um at the north and south edges, 1.728 um at the west and east edges

Each edge faces one neighbour. The edges are those of the block as drawn. Pins are on M4 on the west and east edges and
on M5 on the north and south edges, at least two tracks apart. The time that your side may spend on each port is its
budget in *Heron-DIR interface*, section Ports.

.. list-table::
   :header-rows: 1
   :widths: 9 17 22 7 7 38

   * - Edge
     - Neighbour
     - Ports
     - Pins
     - Layer
     - Position along the edge
   * - West
     - DDR5 channel
     - ``rr_``
     - 617
     - M4
     - From the south end of the core to below the read-context macro in the north-west corner
   * - North
     - Mesh stop, for the mesh and the home agent
     - ``rsp_``, ``sn_``, ``sr_``
     - 582
     - M5
     - Slice k of ``rsp_data`` above data column k. The other ``rsp_`` pins over the metadata column, the westmost
       column. ``sn_`` and ``sr_`` from the middle of data column 7 to the east end.
   * - South
     - Channel scheduler
     - ``rq_``, ``tg_``, ``wr_``, ``wc_``, ``clk_core``, ``rst_core_n``
     - 659
     - M5
     - Slice k of ``wr_data`` below data column k and ``wr_meta`` below the metadata column. ``rq_`` and ``tg_``
       under the west band. ``wr_valid``, ``wr_by_tag``, ``wr_tag``, ``wr_addr`` and ``wc_credit`` under the last
       column pair. ``clk_core`` at the middle of the edge (x = 125.712 um) and ``rst_core_n`` 2.0 um east of it.
   * - East
     - Fabric, and the tester
     - ``ahb_``, ``clk_fab``, ``rst_fab_n``, ``scan_``
     - 124
     - M4
     - ``ahb_``, ``clk_fab`` and ``rst_fab_n`` near the south end. ``scan_`` between the macro columns and the
       snoop-queue macro in the north-east corner.

The abstract gives the exact position of every pin, and *Heron-DIR specification*, section Floorplan, explains how the
pins follow the columns of the line buffer.


Power
=====

The block's supply pins are the stripes of its top mesh on M8 and M9. Both layers carry VDD and VSS pins.

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 22 36

   * - Layer
     - Direction
     - Width
     - Pitch, VDD to VDD
     - Ends at
   * - M8
     - horizontal
     - 1.6 um
     - 10.8 um
     - West and east die edges
   * - M9
     - vertical
     - 1.6 um
     - 21.6 um
     - North and south die edges

Each pitch holds one VDD and one VSS stripe, 3.2 um apart centre to centre, and the first pair on each layer starts
5.4 um from the south-west corner of the core. M8 and M9 are joined by vias wherever they cross inside the block. You
connect your grid either by straps on the same layer and pitch that abut the stripes at the die edge, or by vias from
the layer above onto the M9 stripes.

The specification's limit of 3% static drop per rail covers the whole path from your supply to the block's cells, so
the drop of your grid and the block's own drop add.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Share of the drop, per rail
     - Value
   * - Limit from your supply to the block's cells
     - 3%
   * - The block's own drop from its pins, at 115.0 mW (an estimate)
     - 1.04% on VDD (7.2 mV) and 0.99% on VSS (6.9 mV) of 0.7 V
   * - Left for your grid at the block's pins
     - 1.96%, about 13.8 mV of 0.7 V

The block's drop was analysed at the typical corner with every macro active and the cells at the activity of the
testbench's workload run. The macros' power was assumed as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Macro
     - Count
     - Power assumed each
     - Power assumed in all
   * - ``fakeram_256x64``
     - 18
     - 1.5 mW
     - 27 mW
   * - ``fakeram7_256x32``
     - 1
     - 1.0 mW
     - 1 mW
   * - ``fakeram7_128x64``
     - 1
     - 1.0 mW
     - 1 mW

If your SRAM release draws more than this, or your workload keeps the block busier, the block's drop grows and your
share shrinks. Sign-off holds the block alone to the full 3%, so a later run can pass with a larger drop. Take your
share from the drop of the run whose views you place.


Clocks
======

``clk_core`` runs at 1.0 GHz and ``clk_fab`` at 500 MHz, asynchronous to each other. Each has its own tree in the
block, built of buffers from its clock pin. Each SRAM macro is clocked from a copy of the leaf buffer nearest to it, so
that it arrives with the registers around it.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Clock
     - Insertion delay at SS
     - Insertion delay at FF
   * - ``clk_core``
     - 240.5 ps
     - 143.3 ps
   * - ``clk_fab``
     - 52.1 ps
     - 31.5 ps

The insertion delay is the mean clock arrival at the block's register clock pins, counted from the clock pin, with
each arrival taken midway between its early and late value. Clock gates and macros are left out of the mean. ``make
clock-report`` measures it on the routed design and writes ``build/heron_dir/6_final_clocks.rpt``. The skew over the
``clk_core`` registers was 28.0 ps at SS and 26.2 ps at FF.

The port budgets in *Heron-DIR interface* are delays outside the block, counted from this mean arrival, and every
minimum delay is zero. At each corner, balance your tree so that the neighbour's registers at each port are clocked
at the arrival of your clock at the block's clock pin plus the insertion delay above. A neighbour register clocked
later than that loses the difference from the budget of the inputs it drives and needs as much minimum delay outside
on the outputs it captures. One clocked earlier loses the difference from the outputs it captures and needs it as
minimum delay on the inputs it drives. The block holds its own port registers within 30 ps or 5% of the period of
the mean, whichever is larger, which is 50 ps on ``clk_core`` and 100 ps on ``clk_fab``. They lay within 15.2 ps at
SS.


Resets
======

Both resets are active low, asserted asynchronously and released through a synchronizer in each domain that they
clear. The reset pins carry no input delay, and the paths from them are bounded to 1.0 ns inside the block, so your
reset drivers need no timing against either clock.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Reset
     - Released in its own domain
     - Minimum length
   * - ``rst_core_n``
     - Two ``clk_core`` edges after the pin rises
     - 16 ``clk_core`` cycles and 8 ``clk_fab`` cycles, with both clocks running
   * - ``rst_fab_n``
     - Two ``clk_fab`` edges after the pin rises
     - 16 ``clk_core`` cycles and 8 ``clk_fab`` cycles, with both clocks running

The length is the same for either reset alone and for both together, and *Heron-DIR specification*, section Resets,
derives it. Both clocks must run during either reset, because each reset clears registers in both domains. Either
reset can be asserted alone, and the same section gives what each does. Keep ``scan_mode`` at 0 in functional use,
because at 1 it bypasses the reset synchronizers. What the ports do during and after a reset, and how the scheduler and
the fabric resume, is given in *Heron-DIR interface*, section Resets.


Scan
====

The block uses full scan with muxed-D scan flops. The chains are stitched by location after placement, so their order
is found in the netlist only.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Value
   * - Ports
     - ``scan_en``, ``scan_mode``, ``scan_in[16:0]`` and ``scan_out[16:0]``, on the east edge
   * - Chains
     - 17. Chains 0 to 15 on ``clk_core``, chain 16 on ``clk_fab``.
   * - Chain lengths
     - 782 or 783 flops on chains 0 to 15 and 52 on chain 16
   * - Flops left off the chains
     - The eight flops of the four reset synchronizers and the first stage of ``core_reset_seen``, which have asynchronous
       resets
   * - Shift rate
     - 100 MHz, a 10 ns period on both clocks, with 4.0 ns outside the block on every port
   * - ``scan_mode``
     - Static. 1 in test, where it bypasses the reset synchronizers, and 0 in functional use.
   * - ``scan_en``
     - 1 while the chains shift. It is also the test enable of every clock gate.
   * - Resets while shifting
     - Both held high

Every scan flop has an inverted output, and repair may add inverters to a chain, so take each chain's length and
inversion from the netlist you receive. ``scripts/scan_shift.sh NETLIST WORK_DIR`` traces every chain from its scan
output to its scan input, prints its length and whether it inverts, and simulates a shift through all of them. It
ends with ``scan: PASS`` when every chain shifts. Give it the netlist explicitly. The shift mode kept +449 ps of
setup at SS and +3.1 ps of hold at FF, and the shift simulation passed on all 17 chains of the routed netlist.


Obligations of the neighbours
=============================

Each rule that the neighbours must keep is stated once, in *Heron-DIR interface*. The table shows where.

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - Neighbour
     - Rule
     - Where it is stated
   * - Channel scheduler
     - The same-line rule
     - Section Where requests meet, Same-line rule
   * - Channel scheduler
     - After a core reset, credits and then requests only once ``rq_ready`` has been seen high
     - Sections Resets and Obligations of the neighbours
   * - Channel scheduler
     - Grants, returns, rewrites and the limit of 63 credits
     - Section Obligations of the neighbours
   * - Mesh stop
     - Valid and fields held until the transfer, and no answer expected to a snoop taken before a core reset
     - Sections Handshakes and Obligations of the neighbours
   * - Every neighbour on ``clk_core``
     - ``rq_ready`` and ``sn_ready`` low from the assertion of ``rst_core_n``, valid outputs low from the next edge
     - Section Resets
   * - Fabric
     - No AHB access until two ``clk_fab`` cycles after ``rst_fab_n`` rises
     - Sections AHB and the resets and Obligations of the neighbours

Your own obligations are the reset length with both clocks running, and ``scan_mode`` held at 0 outside test, both
under Resets above.


Trimming the kit
================

The SRAM release withdrew ``fakeram_256x128``, and every step of the build reads a run-time copy of the ASAP7 platform
from which ``scripts/make_kit.sh`` has removed it. The installed platform is left as it is. Set ``FLOW_HOME`` to the
flow folder whose ``platforms/asap7`` you copy, and give the target folder as the argument (``build/kit/asap7`` when
none is given)::

    FLOW_HOME=/opt/orfs/flow scripts/make_kit.sh build/kit/asap7

``make kit`` runs the same and runs it again when the script or the platform changes. The script copies the platform
into a staging folder beside the target, deletes every file and folder whose name contains ``fakeram_256x128``, and
deletes each line that names it from the text files. It then searches the copy again, in file names, text and
compressed files, and if anything still names the macro it fails and removes the staging copy. Only a clean copy
replaces the previous one.

``scripts/check_withdrawn.sh`` checks netlists, DEF and GDS, compressed or not. It fails on a file that is missing,
empty or names ``fakeram_256x128``. Run it on the views you place::

    scripts/check_withdrawn.sh build/heron_dir/views/heron_dir.v build/heron_dir/views/heron_dir.gds

It prints ``withdrawn: ok`` for each clean file and ends with ``withdrawn: PASS, no fakeram_256x128 in 2 file(s)``.
The build also runs it on the netlists of synthesis, placement and routing, on the routed DEF and on the GDS.


Checking the views
==================

``scripts/check_views.py`` reads a set of views back with the open tools and compares each timing model with the
block that it stands for. Give it the folder of views. It writes its logs into ``build/views_check``, or into the
folder given with ``--work``::

    scripts/check_views.py build/heron_dir/views

OpenROAD reads the kit's technology LEF and ``heron_dir.lef`` with ``read_lef``. The script checks every signal pin
against the edge and layer that the floorplan gave its group, the order of the groups and line-data slices along each
edge, the position of ``clk_core`` and ``rst_core_n``, and the VDD and VSS pins on M8 and M9. OpenSTA reads each model
with ``read_liberty`` and lists the pins and arc sets that its reader built, so no arc is taken from the Liberty text.
Every port of the netlist must have a pin, every input must have setup and hold arcs to the clock of its port delay,
and every output must have a clock-to-output arc. Only the clock pins, the inputs that no cell reads and the inputs
held by ``set_case_analysis`` are exempt, and the reset pins are listed with the arcs they have.

The script then times 33 sample ports of the five interfaces in OpenSTA at SS and FF, first in the netlist with its
SPEF and ``heron_dir.sdc``, once as given and once without the 5% derate, and then in each model. The model is placed
in a wrapper with propagated clocks, the constraints' 5 fF load on the outputs, and no uncertainty or derate. Use
propagated clocks in your own timing too, because with ideal clocks OpenSTA takes the model's clock tree delay off
every arc. An input figure is the setup or hold that data at the pin must meet, counted from the clock edge at the
block's clock pin, and an output figure is the arrival after that edge. The block's figures leave out the clock
uncertainty, since the models carry none and your constraints add it. A difference of more than 3 ps in setup at SS,
hold at FF, maximum clock-to-output at SS or minimum clock-to-output at FF fails the check. ``--signoff`` names a
sign-off result folder and adds its slack for the same ports.

``--same-pins OTHER`` compares the abstract with another grade's, given as its views folder or its LEF, whose cell is
also ``heron_dir``. OpenROAD reads the other abstract in a session of its own, and the script requires the same size
and origin, the same signal pins with the same direction, use, layers and rectangles to the database unit, and the
same VDD and VSS shapes. It prints a ``DIFF`` line for each pin that differs, missing or extra, with the shift of a
moved pin. It adds one ``FAIL`` line if any signal pin differs, one if a supply pin does and one if the outline
does, and otherwise ends its part with ``same pins: PASS``. The obstructions are listed as the same or as differing
on some layers but are not compared, since a grade with SLVT cells also blocks the SLVTN and SLVTP layers.

The script ends with ``views: PASS``, or with a ``FAIL`` line for each problem and exit status 1. A copy of the views
with ``rr_data[5]`` moved to the east edge of the abstract and its setup arc removed from the SS model gave four more
``FAIL`` lines. They named the moved pin, the missing arc and the two setup paths that the model then lacked. With
``--same-pins`` naming a copy of the abstract in which ``sn_addr[3]`` was moved east by one M5 track (0.048 um), the
script gave one more ``FAIL`` line, which named the pin and its shift, and against the abstract itself it passed.

The views of the closure run of commit 529be2e were checked in this way. The abstract and both models pass their
checks, and the comparison fails.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Ports
     - Edge
     - Layer
     - Pins
   * - ``rr_``
     - West
     - M4
     - 617
   * - ``rsp_``
     - North
     - M5
     - 529
   * - ``sn_``
     - North
     - M5
     - 42
   * - ``sr_``
     - North
     - M5
     - 11
   * - ``rq_``
     - South
     - M5
     - 19
   * - ``tg_``
     - South
     - M5
     - 19
   * - ``wr_``
     - South
     - M5
     - 618
   * - ``wc_``
     - South
     - M5
     - 1
   * - ``clk_core``, ``rst_core_n``
     - South
     - M5
     - 2
   * - ``ahb_``
     - East
     - M4
     - 86
   * - ``clk_fab``, ``rst_fab_n``
     - East
     - M4
     - 2
   * - ``scan_``
     - East
     - M4
     - 36

No pin is off its edge or layer. ``clk_core`` is centred at x = 125.724 um, 0.012 um from the middle of the die, and
``rst_core_n`` at 127.692 um. All 19 orderings hold. These are the eight slices of ``rsp_data`` and of ``wr_data``
from west to east, ``rq_`` and ``tg_`` west of ``wr_meta`` and ``wr_meta`` west of ``wr_data``, the other ``rsp_``
pins west of ``rsp_data``, ``sn_`` and ``sr_`` east of slice 6, and the east-edge ``ahb_``, ``clk_fab`` and
``rst_fab_n`` pins below ``scan_``. VDD and VSS each have 42 pin shapes on M8, 14 of them across the whole width, and
36 on M9, 12 of them across the whole height, and none on another layer. The obstructions cover the whole die on M1
to M9 and on the threshold-voltage layers LVTN and LVTP.

Both models have a pin for each of the 1,982 ports and the same arcs.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Ports
     - Count
     - Arcs in each model
   * - Inputs with a port delay on ``clk_core``
     - 695
     - Setup and hold to ``clk_core``
   * - Inputs with a port delay on ``clk_fab``
     - 16
     - Setup and hold to ``clk_fab``
   * - Outputs on ``clk_core``
     - 1,193
     - Clock-to-output from ``clk_core``, an early and a late arc set
   * - Outputs on ``clk_fab``
     - 35
     - Clock-to-output from ``clk_fab``, an early and a late arc set
   * - ``clk_core``, ``clk_fab``
     - 2
     - Period, pulse width, and minimum and maximum clock tree delay
   * - ``rst_core_n``, ``rst_fab_n``
     - 2
     - Setup to both clocks, and from ``rst_core_n`` a combinational arc to ``rq_ready`` and to ``sn_ready``
   * - ``scan_en``, ``scan_mode``
     - 2
     - None, since both are held at 0
   * - ``ahb_haddr[1:0]``, ``ahb_hsize[2:0]``, ``ahb_htrans[0]``, ``ahb_hwdata[31:1]``
     - 37
     - None, since no cell reads them

The reset pins have no port delay. The constraints bound the paths from them to 1.0 ns and remove their hold, and
each model holds the release of a reset as a setup arc against the rising edge of each clock at the block's clock pin,
with no hold arc. At SS these are -109 ps from ``rst_core_n`` to ``clk_core``, +65 ps to ``clk_fab``, -205 ps from
``rst_fab_n`` to ``clk_core`` and -28 ps to ``clk_fab``. The assertion of ``rst_core_n``, which pulls ``rq_ready`` and
``sn_ready`` low without a clock, is a combinational arc of 165 ps and 292 ps at SS.

The SPEF annotates every driver in the netlist except 101 whose nets reach no other pin, 67 of them unused SRAM
read-data bits. The table gives the compared figures of 17 of the 33 sample ports, in ps. Each figure is the worse of
rise and fall, and the difference is the larger of the two differences between model and block.

.. list-table::
   :header-rows: 1
   :widths: 18 22 10 10 10 10 10 10

   * - Port
     - Figure, at SS and at FF
     - Model SS
     - Block SS
     - Difference
     - Model FF
     - Block FF
     - Difference
   * - ``rr_valid``
     - Setup, hold
     - -67.3
     - -67.3
     - 0.0
     - 105.5
     - 105.5
     - 0.0
   * - ``rr_data[5]``
     - Setup, hold
     - -36.2
     - -36.1
     - 0.0
     - 93.8
     - 93.8
     - 0.0
   * - ``rr_data[386]``
     - Setup, hold
     - -89.5
     - -89.5
     - 0.0
     - 109.6
     - 109.5
     - +0.1
   * - ``sn_valid``
     - Setup, hold
     - 143.7
     - 140.2
     - +6.2
     - 106.6
     - 106.6
     - 0.0
   * - ``sn_addr[0]``
     - Setup, hold
     - -59.6
     - -60.0
     - +6.7
     - 113.7
     - 106.1
     - +7.5
   * - ``sn_id[7]``
     - Setup, hold
     - -53.6
     - -54.1
     - +4.6
     - 118.0
     - 114.1
     - +4.0
   * - ``sn_ready``
     - Clock-to-output, maximum and minimum
     - 536.5
     - 562.9
     - -26.4
     - 289.9
     - 275.5
     - +14.4
   * - ``rsp_ready``
     - Setup, hold
     - 216.9
     - 216.8
     - -0.1
     - 99.3
     - 99.2
     - +0.5
   * - ``rsp_data[5]``
     - Clock-to-output, maximum and minimum
     - 410.1
     - 430.1
     - -20.0
     - 223.4
     - 212.3
     - +11.1
   * - ``sr_valid``
     - Clock-to-output, maximum and minimum
     - 438.8
     - 460.3
     - -21.4
     - 239.8
     - 228.0
     - +12.0
   * - ``rq_valid``
     - Setup, hold
     - -63.1
     - -63.1
     - 0.0
     - 108.7
     - 108.7
     - +0.1
   * - ``wc_credit``
     - Setup, hold
     - -78.5
     - -78.4
     - -0.1
     - 102.7
     - 102.7
     - 0.0
   * - ``wr_data[100]``
     - Clock-to-output, maximum and minimum
     - 365.3
     - 383.5
     - -18.2
     - 207.7
     - 197.4
     - +10.3
   * - ``tg_valid``
     - Clock-to-output, maximum and minimum
     - 375.3
     - 394.0
     - -18.7
     - 211.0
     - 200.5
     - +10.5
   * - ``ahb_hsel``
     - Setup, hold
     - 141.8
     - 141.4
     - +0.4
     - -11.4
     - -12.5
     - +2.6
   * - ``ahb_haddr[11]``
     - Setup, hold
     - 61.6
     - 61.3
     - +2.9
     - 5.8
     - 0.2
     - +5.6
   * - ``ahb_hrdata[0]``
     - Clock-to-output, maximum and minimum
     - 158.3
     - 166.1
     - -7.8
     - 81.3
     - 77.3
     - +4.1

In the compared figures, the input checks of the west edge, the south edge, ``rsp_ready``, ``sr_ready``,
``ahb_htrans[1]`` and ``ahb_hwdata[0]`` agree within 0.5 ps. The check found two faults in the models of that run.

* The clock-to-output arc of every sample output was shorter than the block's at SS, by 8 to 26 ps, and longer at FF,
  by 4 to 14 ps, as the table shows. Both errors are optimistic for you. The arcs equalled the block timed without the
  5% derate within 0.8 ps, while the setup and hold arcs carry the derate. The views stage now derates the output
  arcs of both models by 0.95 early and 1.05 late after they are written (``scripts/derate_model.py``), and with
  that every sample output of the same run came within 0.9 ps of the block.
* On ``sn_valid``, ``sn_addr[0]``, ``sn_id[7]``, ``ahb_hsel`` and ``ahb_haddr[11]``, whose paths end at registers
  with a load enable (the snoop skid and lookup registers, and the AHB request registers), the models ask for more
  setup or hold than the block needs. The excess is up to 7.5 ps in the compared figures and 14.1 ps in the hold of
  ``sn_addr[0]`` at SS. No input figure of the models is below the block's by more than 0.2 ps, so this errs on the
  safe side.

The views of the release run of commit 8f89fa2 gave the same results: pins and arcs pass, every compared output
within 0.9 ps, and the five inputs above up to 7.5 ps pessimistic.

The cause of the second fault is the layout tool's model writer, which by default times two input pins of one gate
that carry the same net as switching together, while sign-off and this check time each pin on its own. The
load-enable multiplexers of these registers are AO32 and AO332 gates with one signal on two pins, such as ``A2`` and
``A3`` of the AO332 and the AO32 that ``sn_addr[0]`` drives. Timed together such a gate rises later and falls sooner:
at SS that AO332 took 49.7 ps instead of 43.0 ps rising and 18.4 ps instead of 32.1 ps falling, which makes the 6.7 ps
of setup and the 14.1 ps of hold. The excess was the same at input slews from 0 to 160 ps and clock slews of 0 and
40 ps, and the derate, the clock insertion and the endpoints of the model's arcs are the block's. In the release models
30 of the 711 inputs with a port delay, on ``sn_``, ``ahb_haddr[11:10]``, ``ahb_hsel``, ``ahb_hready`` and
``ahb_hwrite``, ask more than 3 ps beyond the block, at most 17.0 ps in the hold of ``sn_addr[16]`` at SS and 10.4 ps
at FF.

The views stage now has the layout tool time each input pin of a gate on its own when it writes the models, by a
setting in ``tools/hooks/views.tcl``. Views written again in this way from the release's
routed design pass the check: every compared figure of the 33 sample ports is within 0.9 ps of the block, and every
setup and hold figure of all 711 inputs, at both corners, within 0.4 ps. The models, like sign-off, thus leave out
that two pins on one net switch together. If your own timing counts that, it is at most the excess above.

Sign-off drives every input through a BUFx4, which the models and this check leave to you. Its slack for the sample
ports that its report lists lies within 9 ps of the block's figures here, except for the setup of ``wc_credit``
(14 ps) and of ``rr_data[386]`` (28 ps), whose pin presents 14 fF.


Speed grade heron_dir_1250
==========================

The block comes in a second speed grade, ``heron_dir_1250``, with ``clk_core`` at 1.25 GHz for channels up to
DDR5-8800. It is the same RTL with the same behaviour at every port in every cycle, the same outline, the same pins on
the same layers at the same places, the same supply pins and the same scan chains. Its views describe the cell
``heron_dir`` like the 1.0 GHz grade's, so you can place either abstract in the same spot and exchange them. Its
sign-off compares its pins, their order along each edge and its outline with the 1.0 GHz grade's routed design, and
``make check-views GRADE=heron_dir_1250`` compares its abstract pin by pin with the 1.0 GHz grade's. Both passed in
the release 1.1 run (``runs/2026-12-23-release-1.1.rst``). The abstracts differ only in their obstructions, which in the faster
grade also cover the SLVT implant layers.

``make views GRADE=heron_dir_1250`` writes the grade's views into ``build/heron_dir_1250/views/`` under the same file
names. What differs from the 1.0 GHz grade:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - ``heron_dir``
     - ``heron_dir_1250``
   * - ``clk_core`` period
     - 1.0 ns
     - 0.8 ns
   * - ``rr_`` budget outside the block
     - 450 ps
     - 360 ps
   * - ``sn_``, ``sr_``, ``rsp_`` budgets
     - 400 ps
     - 320 ps
   * - ``wr_``, ``wc_``, ``rq_``, ``tg_`` budgets
     - 650 ps
     - 520 ps
   * - ``ahb_`` budget, on ``clk_fab`` at 500 MHz
     - 1.0 ns
     - 1.0 ns
   * - ``clk_core`` mean arrival at the registers at SS and FF
     - 240.5 ps and 143.3 ps
     - 249.3 ps and 148.6 ps
   * - ``clk_fab`` mean arrival at the registers at SS and FF
     - 52.1 ps and 31.5 ps
     - 53.3 ps and 32.3 ps
   * - Port registers from the mean arrival at SS (bound)
     - 15.2 ps (50 ps)
     - 20.0 ps (40 ps)
   * - Power in the workload run at TT (an estimate)
     - 115.0 mW
     - 142.9 mW
   * - Static drop from the block's pins, VDD and VSS (an estimate)
     - 1.04% and 0.99%
     - 1.28% and 1.28%
   * - Drop left for your grid
     - 1.96%
     - 1.72%, about 12.1 mV of 0.7 V
   * - Macro power assumed for the drop
     - 1.5 mW per 256x64, 1.0 mW per other
     - 1.875 mW and 1.25 mW
   * - SLVT share of the cells
     - 0%
     - 2.9% (2.95% without the spares)

The mesh stop and the channel scheduler run on the same core clock, so each interface keeps its share of the shorter
cycle. Balance your tree to the faster grade's insertion delays when you place its views. The models of both grades are
written the same way, one corner a session with the output arcs derated, and the faster grade's models match its block
within 0.3 ps at the 33 sample ports (``make check-views GRADE=heron_dir_1250``). In the faster grade's release 1.1 slow model, for example, the setup
of ``rr_data[5]`` is -41.0 ps and of ``sn_addr[0]`` -21.4 ps, so data may reach these pins that long after the edge
at the clock pin, the hold of ``rr_tag[3]`` is 90.3 ps at FF, and ``rsp_data[5]`` leaves 459.3 ps after the edge at
SS. Plan your side of each budget from the grade's own model, not from the 1.0 GHz grade's figures.


ECO levels heron_dir_eco1 and heron_dir_1250_eco1
==================================================

Each grade has an ECO level that adds an uncorrectable-error log, made as a functional ECO on that grade's routed
database: ``heron_dir_eco1`` for the 1.0 GHz grade and ``heron_dir_1250_eco1`` for the 1.25 GHz grade. No cell of the
grade moved, changed or went, the spares included, and 394 and 388 cells were added. ``make views GRADE=heron_dir_eco1`` (or
``GRADE=heron_dir_1250_eco1``) writes the level's views into ``build/LEVEL/views/`` under the same file names as the
grade's.

What software sees
------------------

ID reads 0x48445232 ("HDR2") in place of 0x48445231, so that software can tell that the log is present. ERROR_ADDRESS
(0x01C) and ERROR_INFO (0x020) hold the first double error since the log was last cleared, with its line address, read
tag and requesting socket. A write to either clears the log. *Heron-DIR interface*, section Registers of the ECO levels,
gives the fields and rules. Every other register and every port behaves as in the grade.

What you see
------------

The abstract of each ECO level equals its grade's pin by pin, with the same outline, pins, layers and supply pins, so
you can place it in the grade's spot. ``make check-views GRADE=LEVEL`` compares it with the grade's abstract and checks
its timing models against the ECO'd block.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - ``heron_dir_eco1``
     - ``heron_dir_1250_eco1``
   * - Cells added, start cells moved or removed
     - 394, none
     - 388, none
   * - ``clk_core`` mean arrival at the registers at SS (grade's)
     - 241.1 ps (240.5 ps)
     - 249.8 ps (249.3 ps)
   * - Port registers from the mean arrival at SS (bound)
     - 14.8 ps (50 ps)
     - 20.0 ps (40 ps)
   * - Largest change of a sample port's model against the grade's
     - +0.9 ps, clock to output of ``wr_valid`` at SS (+0.5 ps at FF)
     - +1.0 ps, clock to output of ``wr_valid`` at SS (+0.5 ps at FF)
   * - Power in the workload run at TT (an estimate)
     - 115.3 mW
     - 143.2 mW
   * - Static drop from the block's pins, VDD and VSS (an estimate)
     - 1.04% and 0.99%
     - 1.28% and 1.28%

The new flops hang on clock leaves that clock no port register, so no port register's leaf carries more load than
in the grade. The largest model change found, on ``wr_valid``, was not traced to its wire. Plan
your side of each budget from the level's own model when you place the ECO'd views. The figures come from the ECO
levels' sign-off in the release 1.7 run, which both passed, and from ``make check-views`` on both levels in that run,
which found each abstract equal to its grade's pin by pin.


ECO levels heron_dir_eco2 and heron_dir_1250_eco2
==================================================

Each eco1 level has a metal-only ECO level that adds a report-only error-injection register: ``heron_dir_eco2`` on
``heron_dir_eco1`` and ``heron_dir_1250_eco2`` on ``heron_dir_1250_eco1``. It was made with 34 of the spare cells in
the base, so no cell moved, changed, went or was added, the fill included, and M8 and M9 are as in the eco1 level.
Only wires and vias on M1 to M7 differ. ``make views GRADE=heron_dir_eco2`` (or ``GRADE=heron_dir_1250_eco2``) writes
the level's views under the same file names as the grade's.

What software sees
------------------

ID reads 0x48445233 ("HDR3"), so that software can tell that injection is present. A write of 1 to ERROR_INJECT
(0x024) arms it, and the next read return is then counted in UNCORRECTABLE and logged as a double error, with its data,
response, directory update and rewrite unchanged. *Heron-DIR interface*, section Registers of the ECO levels, gives the
rules in cycles. Every other register and every port behaves as in the eco1 level.

What you see
------------

The abstract of each eco2 level equals its grade's pin by pin. ``heron_dir.spares.csv`` has two more columns, ``used``
and ``group_complete``, so that a later fix maps onto neither a used spare nor a broken group. The armed flop is a used
spare (``spare_g21_flop_0`` at 1.0 GHz, ``spare_g30_flop_0`` at 1.25 GHz) on a free ``clk_core`` leaf that clocks
no port register, so no port register's clock moved. *Heron-DIR specification*, section Metal-only ECO eco2, gives the
spares used, the nets rerouted and the timing. In the release 1.7 run both eco2 levels passed sign-off, and ``make
check-views`` passed on both, with
each abstract equal to its grade's pin by pin. Their models differ from the grades' by at most 1.1 ps in either grade
(clock to output of ``wr_valid`` at SS) at the sample ports.


Compact derivative heron_dir_compact
====================================

``heron_dir_compact`` is the block for a slot of the released width with 15% less area. It has the function of
``heron_dir_eco2`` at the 1.0 GHz grade's clock and is laid out as a new base on a die of 251.424 by 133.380 um, so
it is not an ECO of any released level and its abstract is its own. ``make views GRADE=heron_dir_compact`` writes its
views into ``build/heron_dir_compact/views/`` under the same file names as the grade's, with its spare list.

What software sees
------------------

The register map is the eco2 levels': ID reads 0x48445233 ("HDR3"), ERROR_ADDRESS (0x01C) and ERROR_INFO (0x020)
hold the first double error, and ERROR_INJECT (0x024) arms an injected one. *Heron-DIR interface*, section Registers of
the ECO levels, gives the rules. Every port behaves in every cycle as in the eco2 levels.

What you see
------------

The abstract is 23.760 um lower than the grade's, at the same width, and the supply pins on M8 and M9 follow the
released grid on the lower die. The line-data pins (``rsp_data``, ``wr_data`` and ``wr_meta``) keep the 1.0 GHz
grade's x positions and layers, so the buses to your mesh stop and channel scheduler keep their tracks. Every other
pin keeps its edge, layer and order along the edge. The table gives every pin that moved, by bus.

.. Generated by scripts/pin_moves.py from the two floorplan DEFs.

.. list-table::
   :header-rows: 1

   * - Port
     - Edge
     - Pins moved
     - Along the edge before (um)
     - Along the edge after (um)
     - Change
   * - ahb_haddr
     - east
     - 11 of 12
     - 1.212 to 31.932
     - 1.260 to 11.772
     - x kept
   * - ahb_hsize
     - east
     - 3 of 3
     - 1.308 to 1.500
     - 1.404 to 1.692
     - x kept
   * - ahb_htrans
     - east
     - 2 of 2
     - 1.596 to 29.916
     - 1.836 to 9.036
     - x kept
   * - ahb_hwdata
     - east
     - 32 of 32
     - 1.692 to 33.180
     - 1.980 to 13.644
     - x kept
   * - ahb_hrdata
     - east
     - 32 of 32
     - 23.388 to 29.820
     - 3.996 to 8.892
     - x kept
   * - clk_fab
     - east
     - 1 of 1
     - 28.284 to 28.284
     - 7.452 to 7.452
     - x kept
   * - ahb_hreadyout
     - east
     - 1 of 1
     - 28.860 to 28.860
     - 8.028 to 8.028
     - x kept
   * - ahb_hresp
     - east
     - 1 of 1
     - 29.244 to 29.244
     - 8.460 to 8.460
     - x kept
   * - ahb_hready
     - east
     - 1 of 1
     - 30.012 to 30.012
     - 9.180 to 9.180
     - x kept
   * - ahb_hsel
     - east
     - 1 of 1
     - 30.108 to 30.108
     - 9.324 to 9.324
     - x kept
   * - ahb_hwrite
     - east
     - 1 of 1
     - 31.740 to 31.740
     - 11.484 to 11.484
     - x kept
   * - rst_fab_n
     - east
     - 1 of 1
     - 32.412 to 32.412
     - 12.492 to 12.492
     - x kept
   * - scan_mode
     - east
     - 1 of 1
     - 123.708 to 123.708
     - 13.788 to 13.788
     - x kept
   * - scan_en
     - east
     - 1 of 1
     - 123.804 to 123.804
     - 13.932 to 13.932
     - x kept
   * - scan_in
     - east
     - 17 of 17
     - 123.900 to 131.484
     - 14.076 to 17.676
     - x kept
   * - scan_out
     - east
     - 17 of 17
     - 130.428 to 132.252
     - 16.092 to 18.876
     - x kept
   * - rsp_requester
     - north
     - 2 of 2
     - 39.036 to 39.132
     - 39.036 to 39.132
     - x kept, y -23.760 um
   * - rsp_txn
     - north
     - 12 of 12
     - 39.228 to 40.284
     - 39.228 to 40.284
     - x kept, y -23.760 um
   * - rsp_valid
     - north
     - 1 of 1
     - 70.428 to 70.428
     - 70.428 to 70.428
     - x kept, y -23.760 um
   * - rsp_ready
     - north
     - 1 of 1
     - 70.524 to 70.524
     - 70.524 to 70.524
     - x kept, y -23.760 um
   * - rsp_dir_error
     - north
     - 1 of 1
     - 70.620 to 70.620
     - 70.620 to 70.620
     - x kept, y -23.760 um
   * - rsp_data
     - north
     - 512 of 512
     - 80.988 to 233.340
     - 80.988 to 233.340
     - x kept, y -23.760 um
   * - sn_addr
     - north
     - 32 of 32
     - 241.404 to 244.380
     - 241.404 to 244.380
     - x kept, y -23.760 um
   * - sn_id
     - north
     - 8 of 8
     - 244.476 to 245.148
     - 244.476 to 245.148
     - x kept, y -23.760 um
   * - sn_ready
     - north
     - 1 of 1
     - 245.244 to 245.244
     - 245.244 to 245.244
     - x kept, y -23.760 um
   * - sn_valid
     - north
     - 1 of 1
     - 245.340 to 245.340
     - 245.340 to 245.340
     - x kept, y -23.760 um
   * - sr_id
     - north
     - 8 of 8
     - 245.436 to 246.108
     - 245.436 to 246.108
     - x kept, y -23.760 um
   * - sr_ready
     - north
     - 1 of 1
     - 246.204 to 246.204
     - 246.204 to 246.204
     - x kept, y -23.760 um
   * - sr_valid
     - north
     - 1 of 1
     - 246.300 to 246.300
     - 246.300 to 246.300
     - x kept, y -23.760 um
   * - sr_waited
     - north
     - 1 of 1
     - 246.396 to 246.396
     - 246.396 to 246.396
     - x kept, y -23.760 um
   * - rr_data
     - west
     - 512 of 512
     - 38.364 to 94.044
     - 1.116 to 82.956
     - x kept
   * - rr_meta
     - west
     - 64 of 64
     - 38.556 to 68.892
     - 1.356 to 45.948
     - x kept
   * - rr_valid
     - west
     - 1 of 1
     - 40.860 to 40.860
     - 4.764 to 4.764
     - x kept
   * - rr_tag
     - west
     - 8 of 8
     - 50.076 to 102.588
     - 18.300 to 83.484
     - x kept
   * - rr_addr
     - west
     - 32 of 32
     - 108.924 to 111.900
     - 83.628 to 88.044
     - x kept

The north pins moved only with the top edge. The ``rr_`` pins are spread over the west edge below the read-context
macro, and every east pin, the scan pins with them, sits beside the south band, from 1.116 to 18.876 um. Route your
scan and AHB connections to that stretch.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - ``heron_dir_eco2``
     - ``heron_dir_compact``
   * - Die
     - 251.424 by 157.140 um
     - 251.424 by 133.380 um
   * - ``clk_core`` mean arrival at the registers at SS and FF
     - 241.1 ps and 143.6 ps
     - 244.0 ps and 145.0 ps
   * - ``clk_fab`` mean arrival at the registers at SS
     - 52.1 ps
     - 60.9 ps
   * - Port registers from the mean arrival at SS (bound)
     - 14.8 ps (50 ps)
     - 21.6 ps (50 ps)
   * - Power in the workload run at TT (an estimate)
     - 115.3 mW
     - 114.7 mW
   * - Static drop from the block's pins, VDD and VSS (an estimate)
     - 1.04% and 0.99%
     - 0.93% and 0.92%
   * - Spare groups in the spare list
     - 111, 10 of them broken by the eco2 patch
     - 94, all complete

The port budgets are the 1.0 GHz grade's. ``make check-views GRADE=heron_dir_compact`` reads the views back and checks
the timing models against the block, and found them within 0.6 ps at the sample ports. It does not compare the
abstract with the grade's, because the two differ in height and pins. Balance your tree to the derivative's own
insertion delays and plan your side of each budget from its own model. The figures come from the release 1.7 run
(``runs/2026-12-26-release-1.7.rst``), in which both levels passed sign-off.


Open items and estimates
========================

* Paths through the SRAM macros, the power, the static drop and the drop left for your grid rest on the macros'
  typical-only views and are estimates.
* The ECO levels' timing models differ from their grades' by up to 1.1 ps at the sample ports. The eco1 levels' worst
  clock slew is at a flop of the log, 29.0 and 29.8 ps at TT against 60 ps.
* A line that waits for the mesh cannot leave during a run of returns that all write its bank. *Heron-DIR
  specification*, section Waiting lines, bounds the wait for returns that reach both banks and for the channel's
  average of 0.8 lines per cycle.
* Hold keeps +3.1 ps at FF after sign-off's extraction in the 1.0 GHz grade, +3.6 ps in the 1.25 GHz grade, +3.2 and
  +3.6 ps in the eco1 levels and +3.2 and +3.6 ps in the eco2 levels. The repair keeps 3 ps on an extraction equal to sign-off's. Flat timing at
  your level may read a few picoseconds less.
* Two mutants survived the testbench in the closure and release runs, within the sign-off bar: a bit of bank 1's
  waiting-tag mask and an index bit of the rewrite pick. Tests that catch them were added after the release.
* The release 1.0 timing models ask up to 7.5 ps more setup or hold than the block on five sample inputs, and up to
  17.0 ps on 30 inputs in all, because they time two pins of a gate on one net as switching together (Checking the
  views). Models written by the views stage from now on time the pins one by one, as sign-off does, and match the
  block.
