eco2 equivalence proof from any state
=====================================

Commits f04304d and 4f0f6de, development build, on the eco2 levels' final netlists of the eco2 runs
(``runs/2026-12-24-eco2.rst``), whose layout inputs are unchanged.

Why
---

The project's own proof of an eco2 level's routed netlist against the eco2-patched RTL gave no answer from any state
(exit 2): the armed flop is the used spare ``spare_g38_flop_0`` (1.0 GHz) or its 1.25 GHz counterpart, and under that
name the synthesis hints pair it with no register of the RTL. Release 1.4's run therefore proved the eco2 levels from
a reset of both domains held eight cycles, which says less than the proof from any state of the other four levels.

Change
------

``tools/eqcheck/run_eco2.sh`` finds the one used spare flop in ``build/LEVEL/eco2_used_spares.txt`` and the armed
register in the level's synthesized netlist (``u_ahb_regs.u_control.inject_armed$_SDFFE_PP0P_``), and ``run.sh``
renames that instance in the copy that the checker reads (``EQCHECK_RENAME``). No connection changes. The reset lines
are gone from the job.

Results
-------

``make equivalence GRADE=heron_dir_eco2`` and ``GRADE=heron_dir_1250_eco2``, NUM_THREADS=4 for the checker::

    eqcheck: instance spare_g38_flop_0 is read as u_ahb_regs.u_control.inject_armed$_SDFFE_PP0P_
    eqcheck: PASS, the netlist equals the RTL
    Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free (not paired one to one), assuming inputs held
    at constants: scan_en=0; the golden powers up in whatever state serves; ...

Both levels passed, each in about three minutes; the verdict no longer says that the run starts from a reset.

Seen failing
------------

- The 1.0 GHz eco2 netlist with the armed flop's AOI22 given the write data and the kept value swapped (``A2`` and
  ``B2`` of ``spare_g38_and_or_invert``): NOT-EQUIVALENT (exit 1), after 60 to 120 s.
- ``EQCHECK_RENAME`` naming an instance that is not in the netlist: "instance spare_g99_flop_7 was found 0 times, not
  once" (exit 1); naming a new name already in use: "already names something in the netlist" (exit 1).
- A used-spare list with two spare flops: ``run_eco2.sh`` stops with "names 2 used spare flops, not one" (exit 4).

Not run: the release run of commit 4be8716 made the eco2 levels' proof from a reset, as that commit does.
