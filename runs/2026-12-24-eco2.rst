Metal-only ECO eco2 on both eco1 levels
=======================================

The error injection of the eco2 levels was made on each eco1 level's routed database with the spare cells of release
1.3 and nothing else. The figures come from the build of the eco2 stage at commit 14bae6f with eight threads
(``make eco2 gds views``), from a whole sign-off of each level on it (``signoff run signoff/LEVEL.toml --record``),
which wrote their rows of ``runs/signoff.csv``, and from ``make signoff-scripts`` on each level. The eco1 levels under
them are the release 1.3 builds, whose DEF, netlist and database the rerun eco1 stage wrote again byte for byte after
the stage's procedures moved into ``flow/eco_common.tcl``.

Spares used
-----------

Both levels map the 34 cells of ``eco/eco2/inject_patch.v`` onto the same kinds of spare, from nine groups each.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``heron_dir_eco2``
     - ``heron_dir_1250_eco2``
   * - Spares used, by master
     - NAND2x1 10, NOR2x1 9, AOI22x1 4, XOR2x1 3, INVx2 3, BUFx4 3, OAI22x1 1, SDFHx1 1
     - the same
   * - Groups used
     - 7, 16, 21, 29, 30, 32, 38, 39, 44
     - 7, 16, 21, 32, 37, 38, 40, 42, 52
   * - Groups left complete, of 111
     - 102
     - 102
   * - Largest distance from a row site to a complete group
     - 63.91 um at (249.67, 31.73)
     - 57.75 um at (231.85, 52.78)
   * - Armed flop, leaf, sinks, worst clock slew at SS
     - ``spare_g38_flop_0``, ``clknet_leaf_170_clk_core``, 19, 44.2 ps
     - ``spare_g38_flop_0``, ``clknet_leaf_365_clk_core``, 15, 40.9 ps
   * - Chain and place in it
     - chain 3 after ``u_write_port.read1_addr[24]``, 48.0 um away
     - chain 3 after ``u_write_port.read1_addr[30]``, 47.4 um away
   * - Core chain lengths
     - 789 on chains 0 and 3, 788 on the rest
     - the same

The used groups lie in the south-east corner, where the decode and the armed flop sit, and along the return-stage
valid's run from the west band. The largest distance to a complete group rose from 18.3 and 18.2 um to 63.9 and
57.8 um, in the south-east corner. A spare in a group that the patch had not broken yet counted 10 um further away
in the mapping, which took the broken groups from 11 on a trial run to 9. The next fix in that corner must take
spares from further away or the used groups' remaining cells.

Nets and layers
---------------

The stage edited 68 nets: the 34 that the used spares drive and 34 existing nets whose pins changed (the tapped eco1
buffer outputs, ``request_wdata`` and ``return2_valid``, the two old D nets, the clock leaf, the chain link, the scan
enable and the tie nets of the nine groups). The router moved 21 further nets in the 1.0 GHz level and 32 in the 1.25
GHz level. ``scripts/route_diff.py`` compared each eco2 DEF with its eco1 DEF:

.. code-block:: text

   route_diff: 530812 cells at the start, 530812 at the end, 0 added, removed, moved or changed
   route_diff: supply VDD, 194 shapes on M8 and M9 at the start, 194 at the end
   route_diff: supply VSS, 194 shapes on M8 and M9 at the start, 194 at the end
   route_diff: 34 nets added, 0 removed, 55 rerouted
   route_diff: layer M7 changed on 25 nets
   route_diff: PASS, no cell and no supply shape on the kept layers changed

M1 to M7 and VIA12 to VIA67 changed, M8, V8 and M9 did not. The 1.25 GHz level gave 34 added and 66 rerouted. The
script was seen failing on the 1.0 GHz grade's DEF against its eco1 level's, which adds cells (``FAIL, cells
changed``). Sign-off's frozen check agreed: base layers, pins, pin order, outline and M8, V8 and M9 kept, and
``nets_rerouted`` 89 and 100 against the bound of 136, twice the 68 edited nets (*Heron-DIR specification*, section
Metal-only ECO eco2). Cells added, removed, moved and resized were 0 in both.

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``heron_dir_eco2`` (eco1 level)
     - ``heron_dir_1250_eco2`` (eco1 level)
   * - Setup at SS, sign-off
     - +39.7 ps (+58.0)
     - +45.7 ps (+49.3)
   * - Hold at FF and SS, sign-off
     - +3.2 and +16.5 ps (+3.2 and +16.3)
     - +3.4 and +14.4 ps (+3.4 and +14.4)
   * - Long hop from ``return2_valid`` through the three repeaters, setup at SS (stage)
     - +594.2 ps
     - +424.7 ps
   * - Rebuilt core reset into ``read_data[0]``, setup at SS (stage)
     - +76.9 ps
     - +88.3 ps
   * - Scan link into the armed flop, hold at FF (stage)
     - +31.7 ps
     - +33.9 ps
   * - Clock slew, worst in the level (sign-off)
     - 42.9 ps
     - 35.7 ps
   * - Power and static drop (estimates)
     - 115.44 mW, 1.04%
     - 143.79 mW, 1.27%

The 1.0 GHz level's worst setup path is no patch path: it runs from ``u_intake.return2_valid`` to the clock gates of
the tag table's rows, and fell from +55 to +38 ps in the stage because the return-stage valid's net gained the first
repeater's input and was routed again. It still meets with the specification's uncertainty and derate.

What failed on the way
----------------------

* The first mapping joined the armed flop to the link nearest to it, after ``u_mesh_port.g_skid[1].word_q[384]`` on
  another leaf, whose clock came 17 ps earlier. The scan input missed hold at FF by 2.0 ps and at SS kept 1.6 ps. The
  stage now picks the link and the leaf together, with both flops of the link on one free leaf, and the scan link
  keeps +31.7 ps.
* The event merge of the first patch netlist took ``return2_valid`` straight from its register, on the plan's
  assumption that the event register sits in the west band. It sits beside the counters in the south-east corner, so
  the merge now takes the last repeater's output and the register's net gains one load, not a 240 um branch.
* The project's own proof of the eco2 netlist gave no answer from any state (exit 2): the checker found no partner for
  ``spare_g38_flop_0`` among the RTL's registers. Started from a reset of both domains held eight cycles it proved
  the netlists equal, so the eco2 levels' own proof is from a reset (``tools/README.rst``). Sign-off's equivalence
  check, which pairs registers from any matching state, passed on both levels.

Not checked
-----------

The eco2 levels' timing models against the grades' were compared by ``make check-views`` in the release run only.
