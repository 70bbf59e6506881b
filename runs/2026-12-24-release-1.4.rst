Release 1.4
===========

The one run of all six levels from a clean checkout, which this record left open, was made later of commit 4be8716
(``2026-12-25-release-1.4.rst``), with the same hand-off files.

Release 1.4 is commit bbc96d8, which adds the two eco2 levels, the metal-only error injection made with the spare
cells on each eco1 level's routed database. It was not made by one run from a clean checkout, as planned. The release
run took a clean clone of commit 7496ec6, with an empty build folder, and ran, with no step by hand::

    make signoff SIGNOFF_ARGS=--release NUM_THREADS=8
    make check-views GRADE=heron_dir NUM_THREADS=8
    make check-views GRADE=heron_dir_1250 NUM_THREADS=8
    make check-views GRADE=heron_dir_eco1 NUM_THREADS=8
    make check-views GRADE=heron_dir_1250_eco1 NUM_THREADS=8
    make check-views GRADE=heron_dir_eco2 NUM_THREADS=8
    make check-views GRADE=heron_dir_1250_eco2 NUM_THREADS=8

``make signoff`` built both grades from the RTL to GDS and hand-off views, made each eco1 level on its grade's routed
database, and gave the four levels of release 1.3 their whole sign-off with the release bars (PASS, 19:57 to 22:05)
and the project's scripts. It then made the 1.0 GHz eco2 level, whose sign-off failed at once on its design, bench
and equivalence checks: no eco2 copy of the sources existed. The eco2 stage had lost its dependency on the level's
synthesis, the one step that builds the copy, and the development build had made the copy by hand. The run was
stopped there, before the check-views lines.

Commit bbc96d8 restores that dependency and changes nothing else, so no stage's inputs changed. The clone was brought
to it, and without a step by hand between them these ran in it, reusing the four levels already built::

    make GRADE=heron_dir_eco2 eco2 NUM_THREADS=8
    make GRADE=heron_dir_1250_eco2 eco2 NUM_THREADS=8
    make signoff GRADE=heron_dir_eco2 SIGNOFF_ARGS=--release NUM_THREADS=7
    make signoff GRADE=heron_dir_1250_eco2 SIGNOFF_ARGS=--release NUM_THREADS=7   (started 7 minutes after the first)
    make check-views GRADE=LEVEL NUM_THREADS=8, for each of the six levels

The first two synthesized the eco2 copies, kept the 1.0 GHz eco2 layout that the first run had made (its inputs
unchanged) and made the 1.25 GHz eco2 layout. Both eco2 sign-offs and their project scripts passed with the release bars (22:29 to 23:18). A
single run of all six levels from a clean checkout of bbc96d8 was not made, for lack of time, and stays open. The
record check held every level to ``runs/signoff.csv``, whose eco2 rows come from the eco2 runs
(``runs/2026-12-24-eco2.rst``). Every hand-off file of
the four levels of release 1.3 has the SHA-256 that the release 1.3 record gives, so those levels are rebuilt exactly.
A CI trial from another clean clone of the same commit, with ``.ci/run`` and an empty ``HOME``, passed in 25 minutes
4 seconds beside this run.

Sign-off
--------

The grades and eco1 levels gave the figures of release 1.3::

    SIGNOFF PASS heron_dir: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS heron_dir_1250: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS heron_dir_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS heron_dir_1250_eco1: 31 passed; not applicable: antenna, rebuilt, levels

The 1.0 GHz eco2 level::

    PASS  frozen       7 of 7 items passed, 263 s
    PASS  slack        39 of 39 items passed, 619 s
    PASS  mutants      2 of 2 items passed, 1784 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       9 of 9 items passed, 524 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... synth_cells=45571 cell_area_um2=9587.5 wire_length_um=6.7209e+05 power_mw=115.44 period_ns=1 setup_slack_ns=0.039712 hold_slack_ns=0.003173 timed_endpoints=56758 excepted_endpoints=1000
    SIGNOFF PASS heron_dir_eco2: 31 passed; not applicable: antenna, rebuilt, levels

The 1.25 GHz eco2 level::

    PASS  frozen       7 of 7 items passed, 294 s
    PASS  slack        39 of 39 items passed, 385 s
    PASS  mutants      2 of 2 items passed, 1767 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       9 of 9 items passed, 551 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... synth_cells=45593 cell_area_um2=9657.8 wire_length_um=6.9986e+05 power_mw=143.79 period_ns=0.8 setup_slack_ns=0.045711 hold_slack_ns=0.003376 timed_endpoints=56757 excepted_endpoints=998
    SIGNOFF PASS heron_dir_1250_eco2: 31 passed; not applicable: antenna, rebuilt, levels

Project scripts and views
-------------------------

On each of the six builds ``make signoff-scripts`` passed: the scan shift through all 17 chains, the four-state reset
check, the SLVT share, the clock report, the floorplan and scan check, the spare check and the withdrawn-macro check,
and on the ECO levels the start-cell check and the project's own equivalence proof (from a reset of both domains on
the eco2 levels). ``make check-views`` passed on all six, and each eco2 level's abstract has the pins, supply pins and
size of its grade's abstract. The eco2 spare check read 102 complete groups on each level::

    scan: PASS, build/heron_dir_eco2/6_final.v shifts through every chain
    PASS scan-chains: 17 chains from scan_in to scan_out, core chains of 788 to 789 flops, clk_fab chain of 51
    views: same pins: PASS, the pins, supply pins and size equal those of .../heron_dir/views/heron_dir.lef

SHA-256 of the eco2 levels' views, as built by this run::

    aa35b35743ab81cae31776ee73880b609547d10fa35de11c480f43a90d97ea67  heron_dir_eco2/views/heron_dir.fast.lib
    c5b23de4bb5c247eee8cd5abf27529d82bd91a9f8b8505822be2304b4cd7447f  heron_dir_eco2/views/heron_dir.gds
    d4649a558606788e2c85edcea530c0d214e11aff9198f706704c05c33c1db12b  heron_dir_eco2/views/heron_dir.lef
    3801cbbbac5c949600247bbf6e7921ecc12ab290d4bc93c2506a19ccf241916c  heron_dir_eco2/views/heron_dir.sdc
    292aa124e9cfbe92ba996ceabf7e655ac10d135ade40fd58512beb391f120f4f  heron_dir_eco2/views/heron_dir.slow.lib
    73cb991c6c888445efe2e6410ef24c7bfc9d14d4d9418a21e87ab4f5fd7b2b46  heron_dir_eco2/views/heron_dir.spares.csv
    4f168c5839e814d8579193e0e211f154040e646698ad309c0457859c3dfba5aa  heron_dir_eco2/views/heron_dir.spef
    7b7ccaca28292ed15f26991fae48ea929c71c286172840a8e8ab856ad3328901  heron_dir_eco2/views/heron_dir.v
    778e5ca64a6df9dbba8eea3027cb8e3fd9b6526cebd983c74fe36f6cc80b3be7  heron_dir_1250_eco2/views/heron_dir.fast.lib
    78b574c191b91c04a0dd02a1545a6474b99773450dfa9958085339637c94f7a1  heron_dir_1250_eco2/views/heron_dir.gds
    0c1f64ba7981c9790213eda5c7b3c3b3f5d37e7dcde0f73522b33667f2c99a85  heron_dir_1250_eco2/views/heron_dir.lef
    2d5975437b7f9e3af93410bb7c4dd89a19da58a2be48d578af3c985213da1949  heron_dir_1250_eco2/views/heron_dir.sdc
    30da083aa8ee443daf6d67d818b0d12a1ed41d2a665e42da4b3acf3c59804c9e  heron_dir_1250_eco2/views/heron_dir.slow.lib
    0d243b4f20daa2a263fdd92212ad29b9b1b7f2e9302213dc915a00611ffdefe9  heron_dir_1250_eco2/views/heron_dir.spares.csv
    cc064e5b0ea0e57a900a42c0e281018f7ac5b8e17b005129e67cc4c9a4e38b94  heron_dir_1250_eco2/views/heron_dir.spef
    c2bddc3e4d31396f177b90672e4ced16321618298789a7349d7138cebf523c4b  heron_dir_1250_eco2/views/heron_dir.v
