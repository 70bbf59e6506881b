eco2 equivalence proof from any state
=====================================

Commits f04304d and 4f0f6de, development build, on the eco2 levels' final netlists of the eco2 runs
(``runs/2026-12-24-eco2.rst``), whose layout inputs are unchanged. The tool's output is in
``tools/logs/2026-12-25-eco2-proof.log``.

Why
---

The project's own proof of an eco2 level's routed netlist against the eco2-patched RTL gave no answer from any state
(exit 2): the armed flop is the used spare ``spare_g38_flop_0``, and under that name the synthesis hints pair it with
no register of the RTL. Release 1.4's run therefore proved the eco2 levels from a reset of both domains held eight
cycles, which says less than the proof from any state of the other four levels.

Change
------

The eco2 levels' equivalence step (``tools/README.rst``, section "Metal-only ECO eco2") finds the one used spare flop
in ``build/LEVEL/eco2_used_spares.txt`` and the armed register in the level's synthesized netlist
(``u_ahb_regs.u_control.inject_armed$_SDFFE_PP0P_``), and renames that instance in the copy that the checker reads.
No connection changes. The reset is gone from the job.

Results
-------

``make equivalence GRADE=heron_dir_eco2`` and ``GRADE=heron_dir_1250_eco2``, NUM_THREADS=4: both passed, each in
about three minutes, with the flop read under the register's name. The verdict is the one of the grades and eco1
levels, in mode replace with free registers, and no longer says that the run starts from a reset.

Seen failing
------------

- The 1.0 GHz eco2 netlist with the armed flop's AOI22 given the write data and the kept value swapped (``A2`` and
  ``B2`` of ``spare_g38_and_or_invert``): not equivalent (exit 1), after 60 to 120 s.
- A rename of an instance that is not in the netlist, and a rename onto a name already in use: the copy stops
  (exit 1).
- A used-spare list with two spare flops: the eco2 step stops before the proof (exit 4).

Not run: the release run of commit 4be8716 made the eco2 levels' proof from a reset, as that commit does.
