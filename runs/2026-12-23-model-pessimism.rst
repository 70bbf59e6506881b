Timing-model pessimism on load-enabled inputs
=============================================

The view check failed on the release 1.0 views because the timing models asked more setup or hold than the block on
``sn_valid``, ``sn_addr[0]``, ``sn_id[7]``, ``ahb_hsel`` and ``ahb_haddr[11]``, inputs into registers with a load
enable. The routed design of ``build/heron_dir`` was copied to a folder of its own before the work. Its hand-off files
(LEF, netlist, SPEF, SDC and both models) equal those of release 1.0 by SHA-256, so it is the release's layout. The
views stage (``flow/views.tcl`` in the layout tool of ``tools/README.rst``, four threads, then ``scripts/derate_model.py``)
wrote the views again from its ``6_final.odb`` with the run-time kit ``build/kit/asap7``, and
``scripts/check_views.py`` read them back. Written with the flow as released, the views were byte for byte the
release's.

Cause
-----

By default the layout tool times two input pins of one gate that carry the same net as switching together. OpenSTA, in which sign-off and the check time the block, times each pin on its own.
Synthesis built the load-enable multiplexers of these registers as AO32 and AO332 gates with one signal on two pins:
``sn_addr[0]`` reaches ``A2`` and ``A3`` of AO332 ``_061261_`` (to ``u_snoop_queue.lookup_q[8]``) and of AO32
``_062154_`` (to ``skid_q[8]``), ``ahb_haddr[11]`` ``A2`` and ``A3`` of AO32 ``_072963_``, and ``sn_valid`` the net
``_014630_`` on ``A1`` and ``B1`` of AO32 ``_047469_``. Timed together, such a gate rises later and falls sooner. In
the layout tool at SS, on the paths from ``sn_addr[0]`` to ``lookup_q[8]``:

.. list-table::
   :header-rows: 1

   * - ``_061261_`` (AO332) at SS
     - Pins switching together (default)
     - Pins one by one
     - OpenSTA, the block
   * - Rise, setup path
     - 49.69 ps
     - 42.97 ps
     - 42.98 ps
   * - Fall, hold path
     - 18.41 ps
     - 32.08 ps
     - 32.09 ps
   * - Setup slack to ``lookup_q[8]``
     - +374.4 ps
     - +381.1 ps
     - +381.2 ps
   * - Hold slack to ``lookup_q[8]``
     - +39.8 ps
     - +53.9 ps
     - +54.0 ps

The 6.7 ps of setup and 14.1 ps of hold that the model added on ``sn_addr[0]`` at SS are these two differences.

The other suspects were measured and ruled out:

* Slews. ``heron_dir.sdc`` has no driving cell, so the ports switch with a slew of 0 in the block and in the model
  (table entry 0, 0). With ``set_input_transition`` of 0, 40 and 160 ps on the port and 0 and 40 ps on the clock pin,
  in the block and in the model alike, the excess of the release models stayed at 6.2 ps (``sn_valid`` setup at SS),
  14.1 to 14.4 ps (``sn_addr[0]`` hold at SS), 7.5 to 7.8 ps (at FF), 5.1 ps (``ahb_hsel`` hold at SS) and 5.6 to
  5.8 ps (``ahb_haddr[11]`` hold at FF). With the pins timed one by one it was at most 0.13 ps at every slew.
* The 5% derate twice, or the clock insertion of the other corner. The model written with the pins one by one agrees
  with the derated block within 0.1 ps on all five ports, while the block without the derate lies 5.9 to 27.8 ps
  away in setup at SS. The capture insertion of ``lookup_q[8]`` is 221.3 ps at SS and 137.5 ps at FF, so a clock
  taken at the other corner cannot hide in a 0.1 ps agreement either.
* Clock gates and the endpoints. Every endpoint of the five ports is the D pin of a register (82 for ``sn_valid``,
  15 for ``ahb_hsel``, 2 for ``sn_addr[0]``), none a clock-gate enable, and the check, like the model, takes the
  worst over all of them. With the default, the model's figure lay above that of every endpoint: ``sn_valid`` setup
  at SS 143.7 ps against 140.2 ps at its worst endpoint, ``lookup_q[38]``.

Fix
---

The views stage now has the layout tool time each input pin of a gate on its own before ``write_timing_model``, by a
setting that stands in ``tools/hooks/views.tcl``. Only the timing models change. The
abstract, netlist, SPEF and SDC stay byte for byte the same, and in each model only setup and hold tables of inputs and
the clock pins' minimum period tables moved (by at most 0.36 ps). No clock-to-output arc moved.

.. list-table::
   :header-rows: 1

   * - Tables changed by the fix
     - SS model
     - FF model
   * - Inputs whose setup or hold tables changed
     - 57
     - 55
   * - Largest change, hold
     - -17.0 ps (``sn_addr[7]``)
     - -10.3 ps (``sn_addr[16]``)
   * - Largest change, setup
     - -12.3 ps (``sn_addr[16]``)
     - -7.6 ps (``sn_addr[16]``)

Figures
-------

Compared figures of the five ports in ps, model against the block (netlist, SPEF and SDC, uncertainty removed), the
worse of rise and fall, and the larger difference of the two transitions:

.. list-table::
   :header-rows: 1

   * - Port
     - Figure
     - Block
     - Model, release
     - Difference
     - Model, fixed
     - Difference
   * - ``sn_valid``
     - Setup at SS
     - 140.2
     - 143.7
     - +6.2
     - 140.2
     - +0.1
   * - ``sn_valid``
     - Hold at FF
     - 106.6
     - 106.6
     - +0.0
     - 106.6
     - -0.0
   * - ``sn_addr[0]``
     - Setup at SS
     - -60.0
     - -59.6
     - +6.7
     - -60.0
     - +0.0
   * - ``sn_addr[0]``
     - Hold at FF
     - 106.1
     - 113.7
     - +7.5
     - 106.2
     - +0.1
   * - ``sn_id[7]``
     - Setup at SS
     - -54.1
     - -53.6
     - +4.6
     - -54.1
     - +0.0
   * - ``sn_id[7]``
     - Hold at FF
     - 114.1
     - 118.0
     - +4.0
     - 114.1
     - +0.0
   * - ``ahb_hsel``
     - Setup at SS
     - 141.4
     - 141.8
     - +0.4
     - 141.4
     - +0.0
   * - ``ahb_hsel``
     - Hold at FF
     - -12.5
     - -11.4
     - +2.6
     - -12.5
     - -0.0
   * - ``ahb_haddr[11]``
     - Setup at SS
     - 61.3
     - 61.6
     - +2.9
     - 61.3
     - +0.0
   * - ``ahb_haddr[11]``
     - Hold at FF
     - 0.2
     - 5.8
     - +5.6
     - 0.2
     - -0.0

Outside the compared figures, the hold of ``sn_addr[0]`` at SS went from +14.1 to +0.0 ps.

The whole check on the rewritten views passed. Largest difference of each compared figure over the 33 sample ports:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release views
     - Rewritten views
   * - Setup at SS
     - +6.7 ps
     - +0.1 ps
   * - Hold at FF
     - +7.5 ps
     - +0.1 ps
   * - Clock to output, maximum at SS
     - +0.9 ps
     - +0.9 ps
   * - Clock to output, minimum at FF
     - -0.2 ps
     - -0.2 ps

The pins and arcs of the abstract and both models passed as before. The check's own Tcl steps were also run on every
port with a port delay (711 inputs and 1,228 outputs, both transitions, both corners) rather than the 33 samples.
With the release models, 30 inputs differed by more than 3 ps in a setup or hold figure, 28 of them in a compared
one, at most +12.5 ps (setup at SS), +17.0 ps (hold at SS), +7.5 ps (setup at FF) and +10.4 ps (hold at FF), all on
``sn_addr[16]``. With the fixed models no input figure differed by more than 0.4 ps and no output figure by more than
1.0 ps. The 37 inputs that nothing reads have no path in either.

The layout tool's own worst slacks in the views sessions moved little: +58.7 to +58.9 ps setup at SS, +12.1 ps hold
at SS either way, and +2.9 to +3.2 ps hold at FF.

Pin comparison
--------------

``scripts/check_views.py --same-pins OTHER`` compares the abstract with another grade's (a views folder or a LEF).
On the rewritten views:

* against the abstract itself: ``same pins: PASS``, 1,982 signal pins with 1,982 shapes and VDD and VSS with 78 shapes
  each the same, size 251.424 x 157.140 um at origin (0, 0), and ``views: PASS``;
* against a copy with ``sn_addr[3]`` moved east by one M5 track: one ``FAIL`` line, ``same pins: 1 of 1982 signal
  pins differ ..., first: sn_addr[3] moved by +0.048 um in x and +0.000 um in y``, and exit status 1;
* against a copy of the 1.25 GHz grade's abstract in progress (``build/heron_dir_1250/views/heron_dir.lef`` of 19:45,
  SHA-256 ``0c1f64ba...2c99a85``): ``same pins: PASS``, with the note that the obstructions differ on SLVTN and SLVTP.

Calls on the synthetic facts of the abstract also gave one ``FAIL`` each for a pin on another layer, a missing pin,
a wider pin, a moved VDD stripe and a taller outline, and none for a missing obstruction.

Not checked
-----------

* Whether two pins on one net switching together is nearer to the silicon than timing them one by one. The models
  now follow sign-off, which times them one by one. No SPICE run compared the two for the AO32 and AO332.
* The block's own paths with the pins timed together. Only the layout tool's worst hold at FF was read (+2.9 ps
  together, +3.2 ps one by one). Sign-off was not run again.
* The 1.25 GHz grade's models, which the same stage will write, and its check.
* The model writer's warning that it leaves out path exceptions with ``-through`` or ``-to``.
* The GDS, which was copied and not compared. The copy's GDS differs from the release's by SHA-256, the other six
  files agree.
* The release 1.0 hand-off files, which are unchanged and still carry the excess.
