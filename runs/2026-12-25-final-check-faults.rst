Floorplan and scan check faults on the grades and eco1 levels
=============================================================

Development build, commit 294f407 (``signoff/heron_dir.toml``, ``heron_dir_1250.toml``,
``heron_dir_eco1.toml`` and ``heron_dir_1250_eco1.toml`` gain ``flop_off_chain_final_check``), whose layout inputs
equal release 1.4's. Until then the floorplan and scan check's fault, a functional flop taken off its chain, was
planted by sign-off on the eco2 levels alone, through ``make final-check``; on the other four levels it had been seen
failing by hand only.

Each level ran ``signoff run signoff/LEVEL.toml --only faults -j 3``, two levels side by side beside the release run::

    heron_dir            PASS  faults  8 of 8 items passed, 400 s
    heron_dir_1250       PASS  faults  4 of 4 items passed, 16 s
    heron_dir_eco1       PASS  faults  8 of 8 items passed, 537 s
    heron_dir_1250_eco1  PASS  faults  8 of 8 items passed, 536 s

    flop_off_chain_final_check: the command exited with 2 and printed 'scan flops on no chain' (all four levels)

The rest of sign-off was not run at this commit: the release run of commit 4be8716 signed off all six levels without
these four entries, which add checks and change no stage's input.
