Release 1.3
===========

Release 1.3 is commit ab3ad37, with spare cells in the base of both grades and the eco1 levels made again on those
bases. The release run took a clean clone of that commit, with an empty build folder, and ran, with no step by hand::

    make signoff SIGNOFF_ARGS=--release NUM_THREADS=8
    make check-views GRADE=heron_dir NUM_THREADS=8
    make check-views GRADE=heron_dir_1250 NUM_THREADS=8
    make check-views GRADE=heron_dir_eco1 NUM_THREADS=8
    make check-views GRADE=heron_dir_1250_eco1 NUM_THREADS=8

``make signoff`` built both grades from the RTL to GDS and hand-off views, made each ECO level on its grade's routed
database, gave each of the four levels its whole sign-off with the release bars, and ran the project's scripts on
each build. It ran from 09:00 to 11:14 and ended with exit status 0, and every view check passed. The record check
held every level to ``runs/signoff.csv``, whose rows come from the spare-cell runs (``runs/2026-12-24-spares.rst``).
The DEF and GDS of both grades are byte-equal to those of the spare-cell build. A CI trial from another clean clone
of the same commit, with ``.ci/run`` and an empty ``HOME``, passed in 17 minutes 37 seconds beside this run.

Sign-off
--------

The 1.0 GHz grade::

    PASS  slack        39 of 39 items passed, 389 s
    PASS  mutants      2 of 2 items passed, 1258 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       7 of 7 items passed, 182 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... synth_cells=45538 cell_area_um2=9528.3 wire_length_um=6.5225e+05 power_mw=115.16 period_ns=1
      setup_slack_ns=0.057916 hold_slack_ns=0.003649 timed_endpoints=56397 excepted_endpoints=810
    SIGNOFF PASS heron_dir: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The 1.25 GHz grade::

    PASS  slack        39 of 39 items passed, 296 s
    PASS  frozen       3 of 3 items passed, 307 s
    PASS  mutants      2 of 2 items passed, 1396 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       3 of 3 items passed, 9 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... synth_cells=45797 cell_area_um2=9599 wire_length_um=6.7953e+05 power_mw=143.45 period_ns=0.8
      setup_slack_ns=0.049282 hold_slack_ns=0.004622 timed_endpoints=56396 excepted_endpoints=808
    SIGNOFF PASS heron_dir_1250: 31 passed; not applicable: antenna, rebuilt, levels

The 1.0 GHz ECO level::

    PASS  slack        39 of 39 items passed, 268 s
    PASS  frozen       4 of 4 items passed, 278 s
    PASS  mutants      2 of 2 items passed, 1390 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       7 of 7 items passed, 409 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... synth_cells=45824 cell_area_um2=9587.5 wire_length_um=6.7084e+05 power_mw=115.45 period_ns=1
      setup_slack_ns=0.057982 hold_slack_ns=0.003225 timed_endpoints=56752 excepted_endpoints=992
    SIGNOFF PASS heron_dir_eco1: 31 passed; not applicable: antenna, rebuilt, levels

The 1.25 GHz ECO level::

    PASS  slack        39 of 39 items passed, 230 s
    PASS  frozen       4 of 4 items passed, 262 s
    PASS  mutants      2 of 2 items passed, 1437 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       7 of 7 items passed, 493 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... synth_cells=46005 cell_area_um2=9657.8 wire_length_um=6.9867e+05 power_mw=143.82 period_ns=0.8
      setup_slack_ns=0.049253 hold_slack_ns=0.003399 timed_endpoints=56751 excepted_endpoints=990
    SIGNOFF PASS heron_dir_1250_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Each ECO level's ``frozen`` check found no start cell moved or removed, the spares included, and its goals held 388
and 374 added cells against the 600 allowed. The faults check planted seven faults in the 1.0 GHz grade (the four
model-case faults, the two spare faults and a functional flop off its chain), three in the 1.25 GHz grade and seven
in each ECO level (a moved start cell, the two spare faults and the four log faults), and every one was caught.

Project scripts
---------------

Each level's ``make signoff-scripts`` passed: the scan shift through all 17 chains with the 222 spare flops passed
over, the four-state reset check, the SLVT share, the clock report, the floorplan and scan check, the spare check, the
withdrawn-macro check and, for each ECO level, the equivalence with the patched RTL and the start-cell check. Each
level's view check passed, with the models within 0.9 ps of the block at the 33 sample ports, and the 1.25 GHz grade's
and both ECO levels' abstracts equal their reference's pin by pin.

Hand-off files
--------------

SHA-256 of each level's views, as built by this run::

    62571885b504821cbfbc2830624be6431fd9ac1c975bca1894eab60f6923210e  heron_dir/views/heron_dir.fast.lib
    da771beaa2f3dce9991d18e7d79e2388a840f3849591d3696603dba091832bac  heron_dir/views/heron_dir.gds
    d4649a558606788e2c85edcea530c0d214e11aff9198f706704c05c33c1db12b  heron_dir/views/heron_dir.lef
    3801cbbbac5c949600247bbf6e7921ecc12ab290d4bc93c2506a19ccf241916c  heron_dir/views/heron_dir.sdc
    03c37d6575cc24fe754a361c76281e2b9a05aa88e127226c0bedd0b529d0c9d0  heron_dir/views/heron_dir.slow.lib
    1cbb5c65c7490c7faa4cbe1dde562c1731150fe49e4ba36b052dd0725829d800  heron_dir/views/heron_dir.spares.csv
    7e394c80fe55d714342ed9a15f2de123a8a2bf4d816c17b55df5add3db4a0f9d  heron_dir/views/heron_dir.spef
    92532cf11186b13eaceb1aae9c28db8c57a32b8c69947c244cd3e208df89a888  heron_dir/views/heron_dir.v
    4abc1c36ea20b9b245f959d1abaa2db15fba4d708674cff79f19b6e061fce8df  heron_dir_1250/views/heron_dir.fast.lib
    01ec700a722242cd2862079fbd0f0c4951967c383010db9057920de0f3a25b27  heron_dir_1250/views/heron_dir.gds
    0c1f64ba7981c9790213eda5c7b3c3b3f5d37e7dcde0f73522b33667f2c99a85  heron_dir_1250/views/heron_dir.lef
    684aceab873c3a01c1e21c9ca488c52c176fa60c0e00817a29d3a1581462f575  heron_dir_1250/views/heron_dir.sdc
    8da422279e5d7f2bce9e42351e30136ab75efdbe6db804dd6a66a8dd06803aae  heron_dir_1250/views/heron_dir.slow.lib
    2b0ee9da5263da76ae13ab10eeb7c5c71d62d6966598288167951d10534d6e6d  heron_dir_1250/views/heron_dir.spares.csv
    55daf67b655e92e62c60ff652dbc1abeb388b650ed44f5864d507f76675ea4a8  heron_dir_1250/views/heron_dir.spef
    a3491b959152281ca474ac42d196c8b375df8ca27939a3f94a8d1e939c2a00ca  heron_dir_1250/views/heron_dir.v
    6163d33ded8557301e004cb1f26cff183fccf4229ad5117e242b38e7ec99babe  heron_dir_eco1/views/heron_dir.fast.lib
    95fdf035c7bbb73ac18bfca0cc7fd173ac07d9bcbf1a9a66d6720e8067974e0a  heron_dir_eco1/views/heron_dir.gds
    d4649a558606788e2c85edcea530c0d214e11aff9198f706704c05c33c1db12b  heron_dir_eco1/views/heron_dir.lef
    3801cbbbac5c949600247bbf6e7921ecc12ab290d4bc93c2506a19ccf241916c  heron_dir_eco1/views/heron_dir.sdc
    c3b6db239596c6d2308b1915ef9400e3e962e134a776c9dcc7391e678e0e80fd  heron_dir_eco1/views/heron_dir.slow.lib
    1cbb5c65c7490c7faa4cbe1dde562c1731150fe49e4ba36b052dd0725829d800  heron_dir_eco1/views/heron_dir.spares.csv
    171bf39a9e130b4b9dd8352a3e19ba4ac75e72b546035b0ef58f163a1e4da5e7  heron_dir_eco1/views/heron_dir.spef
    af91b970b3e7cc72a8e48c8d9116c0171860e5fe8b3f6e0c1d20ef1b8add4ca6  heron_dir_eco1/views/heron_dir.v
    84d5cd845a3a1b75288b3837bb27fa0d417ed97207f77d9ce18076bce1c29e2f  heron_dir_1250_eco1/views/heron_dir.fast.lib
    90cd8d23fcabde1e76fdac8dd88d34f2100d832369c6be928358a08b70c2d881  heron_dir_1250_eco1/views/heron_dir.gds
    0c1f64ba7981c9790213eda5c7b3c3b3f5d37e7dcde0f73522b33667f2c99a85  heron_dir_1250_eco1/views/heron_dir.lef
    2d5975437b7f9e3af93410bb7c4dd89a19da58a2be48d578af3c985213da1949  heron_dir_1250_eco1/views/heron_dir.sdc
    5c4477bcc1bb1181159c519961c257392b597ad7eadf9960ae6b9a11a740ec30  heron_dir_1250_eco1/views/heron_dir.slow.lib
    2b0ee9da5263da76ae13ab10eeb7c5c71d62d6966598288167951d10534d6e6d  heron_dir_1250_eco1/views/heron_dir.spares.csv
    9431b55d3b610161629088f2582553f4f8fe97c75687cbc207ccbe7c3467f1b1  heron_dir_1250_eco1/views/heron_dir.spef
    337c741f8b7145f929b00ffe007a8c806e147a015cb18bd4e301f0a294fc9da2  heron_dir_1250_eco1/views/heron_dir.v
