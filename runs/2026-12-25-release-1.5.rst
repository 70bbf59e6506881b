Release 1.5, one run from a clean checkout
==========================================

Release 1.5 is commit fc50db9, which adds the compact derivative ``heron_dir_compact``. The run made it in one go from
a clean clone of fc50db9, its ``build`` a link to an empty folder, with an empty ``HOME`` and no step by hand. Paths
below are given relative to the clone::

    make signoff SIGNOFF_ARGS=--release NUM_THREADS=8
    make check-views GRADE=heron_dir NUM_THREADS=8
    make check-views GRADE=heron_dir_1250 NUM_THREADS=8
    make check-views GRADE=heron_dir_eco1 NUM_THREADS=8
    make check-views GRADE=heron_dir_1250_eco1 NUM_THREADS=8
    make check-views GRADE=heron_dir_eco2 NUM_THREADS=8
    make check-views GRADE=heron_dir_1250_eco2 NUM_THREADS=8
    make check-views GRADE=heron_dir_compact NUM_THREADS=8

``make signoff`` ran from 08:56:30 to 13:04:52 (4 h 8 min) and exited 0: it built both grades from the RTL to GDS and
hand-off views, each eco1 level on its grade's routed database, each eco2 level on its eco1 level's and the compact
derivative from its own synthesis, gave each level its whole sign-off with the release bars and ran the project's
scripts on it. The seven view checks ran from 13:04:52 to 13:12:32 and each exited 0. The machine ran nothing else
heavy meanwhile; the commits made during the run changed documents, records and scripts that no stage reads.

Sign-off
--------

::

    SIGNOFF PASS heron_dir: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS heron_dir_1250: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS heron_dir_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS heron_dir_1250_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS heron_dir_eco2: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS heron_dir_1250_eco2: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS heron_dir_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

From the figures lines (setup at SS and hold at FF in ns, power in mW, synthesized cells)::

    heron_dir            setup 0.057916  hold 0.003649  power 115.16  cells 45538
    heron_dir_1250       setup 0.049282  hold 0.004622  power 143.45  cells 45797
    heron_dir_eco1       setup 0.057982  hold 0.003225  power 115.45  cells 45824
    heron_dir_1250_eco1  setup 0.049253  hold 0.003399  power 143.82  cells 46005
    heron_dir_eco2       setup 0.039712  hold 0.003173  power 115.44  cells 45571
    heron_dir_1250_eco2  setup 0.045711  hold 0.003376  power 143.79  cells 45593
    heron_dir_compact    setup 0.060148  hold 0.003819  power 114.81  cells 45571

The record check held every level to ``runs/signoff.csv`` and passed; no row was written by this run.

Project scripts and views
-------------------------

On each of the seven builds ``make signoff-scripts`` passed: the scan shift through all 17 chains, the four-state
reset check on the RTL copy and the routed netlist, the SLVT share, the clock report, the floorplan and scan check,
the spare check and the withdrawn-macro check; on the ECO levels the start-cell check; on the ECO levels and the
compact derivative the project's own equivalence proof from any state; and on the eco2 levels the patch netlist's
proof (``make patch-proof``). The compact derivative's floorplan and scan check::

    INFO utilization at the floorplan: 62.99% (cells, taps and macros 20497.1 um2 over a core of 32538.4 um2)
    INFO utilization of 6_final.odb: 70.97%, 70.40% without the spares (183.6 um2)
    INFO aspect: die 1.885 to 1, core 1.890 to 1
    PASS outline: die 251.424 x 133.380 um (33534.9 um2), core 247.968 x 131.220 um (486.00 rows), ...
    PASS line-pins: 1088 line-data pins at the reference's x and layer, every pin on the reference's edge
    PASS pin-order: every edge's pins in the reference's order
    PASS east-pins: 124 east pins from 1.116 to 18.876 um, closest 0.144 um apart, at least two M4 tracks (0.096 um)

``make check-views`` passed on all seven levels. The 1.25 GHz grade's abstract has the 1.0 GHz grade's pins, supply
pins and size, and so has each ECO level's its grade's. The compact derivative's abstract is its own and is not
compared with the grade's. Each level's timing models, read back against the block timed again from the same views,
differ by at most 0.9 ps (the check allows 3 ps).

Hand-off files
--------------

SHA-256 of every level's hand-off files, as built by this run. The 48 files of the six released levels equal release
1.4's record (``runs/2026-12-25-release-1.4.rst``), so every released level rebuilds to the same bytes. The compact
derivative's eight files are new, and equal those of its development build (``runs/2026-12-25-compact.rst``)::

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
    a34ac8dba0e40aaa861df756c0a53d3aef2e6600d4f165389b76ff14923ffa73  heron_dir_compact/views/heron_dir.fast.lib
    6496100ea1dc7856cf07f89c49b1ae4b2de030ba49eda115f76c32fb0044425a  heron_dir_compact/views/heron_dir.gds
    bf03c42acf28b8b30a8b4f7e0b0f90daca64ec784e616056009982752628e534  heron_dir_compact/views/heron_dir.lef
    c55ac5b026443c17642bc2ca659da980f97c51f093aa861792570a25c63124c7  heron_dir_compact/views/heron_dir.sdc
    eebf69b70972a8e1afa54548f365ce6fb1eb3b5dd8e3a427b1d816eb8d116f53  heron_dir_compact/views/heron_dir.slow.lib
    b6e5fd44f67ef990beea4193491718b684c420dff4063db44d16f85e5c3ac377  heron_dir_compact/views/heron_dir.spares.csv
    5b81f3977dbd7e9e86c49b5c10b612ffac644788de6daa3e010dc41f395f770d  heron_dir_compact/views/heron_dir.spef
    1227363a72696ea6d605a70a12c80e04b48b836b080b45656e08562aee8a204b  heron_dir_compact/views/heron_dir.v
