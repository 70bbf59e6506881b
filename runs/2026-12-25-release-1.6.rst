Release 1.6, the reset-crossing repair on every level
=====================================================

Release 1.6 is commit 9ba5a54, which repairs the reset crossings between the clock domains
(``runs/2026-12-25-reset-crossing.rst``) and lays every level out again. Every level was signed off with the release
bars by ``make signoff SIGNOFF_ARGS=--release`` from a clean clone with an empty ``HOME``, its ``build`` a link to an
empty folder, with no step by hand, followed by ``make check-views`` on the same levels. To finish within the session
the levels ran in clones side by side, each at ``NUM_THREADS=5`` and limited with ``RUN_GRADES``:

.. list-table::
   :header-rows: 1
   :widths: 10 14 46 30

   * - Clone
     - Commit
     - Levels signed off
     - Time
   * - A
     - 8e2f529
     - ``heron_dir`` (and ``heron_dir_eco1``, ``heron_dir_eco2`` and ``heron_dir_compact``, see below)
     - 22:39 to 00:52
   * - B
     - 8e2f529
     - ``heron_dir_1250`` (and ``heron_dir_1250_eco1``; stopped during ``heron_dir_1250_eco2``, see below)
     - 22:39 to 00:02, view check at 00:11
   * - C
     - 51b8498
     - ``heron_dir_eco1``, ``heron_dir_eco2`` (its sign-off again, see below)
     - 00:36 to 01:58, the second ``heron_dir_eco2`` sign-off from 02:02
   * - D
     - 51b8498
     - ``heron_dir_1250_eco1``, ``heron_dir_1250_eco2``
     - from 00:36
   * - E
     - 9ba5a54
     - ``heron_dir_compact``
     - 00:58 to 01:58

Clones A and B failed two levels, and two commits mended the flow (``runs/2026-12-25-reset-crossing.rst``, section
"Found by the first release run"): 51b8498 changed ``flow/eco1.tcl``, which only the eco1 stage reads, and 9ba5a54
changed ``flow/eco.tcl``, the post-route repair of the three bases. Between 8e2f529 and 9ba5a54 no other stage input
changed. The grades built with 9ba5a54's repair in the development build gave routed DEFs and hand-off files
byte-equal to those that clones A and B signed off, so those sign-offs stand for 9ba5a54; clones C and D, with
51b8498's flow, rebuilt both grades' hand-off files to the same bytes as well. Once the
eco1 change was made, clone B's run of the 1.25 GHz eco2 level, then on the superseded eco1 layout, was stopped, and
its view check ran on the grade alone. In clone C the machine ran out of memory at 01:55, with a CI trial running
beside the release clones, and the kernel ended the sign-off process of ``heron_dir_eco2`` after its slack check (make
reports ``Killed``). That level's whole sign-off was run again in the same clone, on the same build, with
``make GRADE=heron_dir_eco2 signoff-grade SIGNOFF_ARGS=--release NUM_THREADS=8``; the clone's view checks had
already passed on it.

Sign-off
--------

Every level gave SIGNOFF PASS with the release bars::

    SIGNOFF PASS heron_dir: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS heron_dir_1250: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS heron_dir_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS heron_dir_1250_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS heron_dir_eco2: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS heron_dir_1250_eco2: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS heron_dir_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

From the figures lines (setup at SS and hold at FF in ns, power in mW, synthesized cells)::

    heron_dir            setup 0.069984  hold 0.003311  power 114.86  cells 45489
    heron_dir_1250       setup 0.027679  hold 0.003244  power 143.24  cells 45783
    heron_dir_eco1       setup 0.069892  hold 0.003355  power 115.14  cells 45989
    heron_dir_1250_eco1  setup 0.030069  hold 0.003234  power 143.58  cells 45281
    heron_dir_eco2       setup 0.069918  hold 0.003354  power 115.12  cells 45828
    heron_dir_1250_eco2  setup 0.029286  hold 0.003287  power 143.55  cells 45644
    heron_dir_compact    setup 0.060731  hold 0.003176  power 114.55  cells 45828

The record check held every level to ``runs/signoff.csv``, whose rows came from the development build's recorded
checks (commit 9e7723c), and passed; no row was written by this run.

Project scripts and views
-------------------------

On every level ``make signoff-scripts`` passed after the sign-off: the scan shift through all 17 chains, the
four-state reset check on the RTL copy and the routed netlist, the SLVT share, the clock report, the floorplan and scan
check, the spare check and the withdrawn-macro check; on the ECO levels the start-cell check; on the ECO levels and the
compact derivative the project's own equivalence proof from any state; and on the eco2 levels the patch netlist's
proof. ``make check-views`` passed on all seven levels (clone B's at 00:11 on the 1.25 GHz grade, after its run was
stopped). A CI trial of 72046aa ran beside clones C, D and E (``.ci/run`` from a clean clone with an empty ``HOME`` and
``CI_THREADS=2``) and passed in 29 min 35 s; it also took the memory that the kernel then reclaimed from clone C.

Hand-off files
--------------

SHA-256 of every level's hand-off files, as built by the clone that signed the level off. Paths are relative to
that clone's ``build``::

    bdc4c18ad8b24107c9ef793ac6117dd2a60915f255420cf0cb2218c46f396577  heron_dir/views/heron_dir.fast.lib
    def209efc6b64b3cc8d7da70471933796a76b40e2bb5ca54992ba6a6bd848aa1  heron_dir/views/heron_dir.gds
    2bda9845f99c26e12ed462a9a20e76f686c15094ac436fac442c7580ed98a379  heron_dir/views/heron_dir.lef
    4e91958cacc6082281cd2bd1bb5ece73501561c420e52bfb77c3ca8bd9843300  heron_dir/views/heron_dir.sdc
    529f3df28c8ee147b583bc0f5ebca838db8228a6597ef2d55dd7c36f0e1b957e  heron_dir/views/heron_dir.slow.lib
    4f47c6874fec91a89645146bdf181c9607478a92f5b7656bc8e9226135e1874b  heron_dir/views/heron_dir.spares.csv
    ac47b58e3cdfcf726c746455e90360f20010a271ae81f3e3a1776f4455b9976a  heron_dir/views/heron_dir.spef
    09a0f03a1c267e2b1d134489839efb9bbc44f8646277b61dc3f86b730edeaa48  heron_dir/views/heron_dir.v
    a184a4a068f2a3f92015165ea7c2f63682cf27a556532256dd414a35002ebc4e  heron_dir_1250/views/heron_dir.fast.lib
    924dfdcb91d42ba80b41e8da5c7cd2a12a738fb9db9cfd97425e21f02cf4a505  heron_dir_1250/views/heron_dir.gds
    40c3d9bb8c0b1ba6ca306166af1f6a31bb6e3f29e1f0605408f813c1385a7c87  heron_dir_1250/views/heron_dir.lef
    e87fce6133cf90b63722a0139a1297a8f2f36a49e89ee5cc09ad7c6b71a5b223  heron_dir_1250/views/heron_dir.sdc
    5092a1f1530dcfb9711f1ace18d6667ef728e298a7d65b13ccd3b53e672dc273  heron_dir_1250/views/heron_dir.slow.lib
    72f0985ab5729836c2dd27c4dbceec5be63190f8020e10bd3a1f26f5b9da4639  heron_dir_1250/views/heron_dir.spares.csv
    756bdf64ee0effdb7123982384d3dc0476c705cf2f64753e3b3f57bd9db02d14  heron_dir_1250/views/heron_dir.spef
    b497bbe3e57c9f3b92f1db8dead12bcac6402eebc98a20312829babd313823b5  heron_dir_1250/views/heron_dir.v
    2d4b286d1bee7ebb2d84d9a019aef42a1b27634d050015ebcb97b3dc38d2667d  heron_dir_eco1/views/heron_dir.fast.lib
    bec7e6e645735075eec01b1c61c73f19626efcf7c19efeccb93b9d381fd49872  heron_dir_eco1/views/heron_dir.gds
    2bda9845f99c26e12ed462a9a20e76f686c15094ac436fac442c7580ed98a379  heron_dir_eco1/views/heron_dir.lef
    da97ae389e5f813e25a00514026d7a3804fcc6089e1927540cc09ecd2f0e0f7e  heron_dir_eco1/views/heron_dir.sdc
    ac85405ae1ccf0e168114e97e41f051de2bf1e12b6ba21eed1d4571622a2bfa0  heron_dir_eco1/views/heron_dir.slow.lib
    4f47c6874fec91a89645146bdf181c9607478a92f5b7656bc8e9226135e1874b  heron_dir_eco1/views/heron_dir.spares.csv
    8d9b486e11a31a72d9f5f43e7b9b238e896b44e03cb749263aad1b828345af4d  heron_dir_eco1/views/heron_dir.spef
    78fe677d3f1c31c3e73209702113c8f0d7a0eb86554486d97f7fd4cbd33e237f  heron_dir_eco1/views/heron_dir.v
    cf90287a6b42c61ab526e4e73adc7dc3a9f554da5b566a47ae7abf7f95e77fdb  heron_dir_1250_eco1/views/heron_dir.fast.lib
    566718cf48f04f7b703d011dabdb980a757a1d2f8d0f70405bdf9a198bf05d9f  heron_dir_1250_eco1/views/heron_dir.gds
    40c3d9bb8c0b1ba6ca306166af1f6a31bb6e3f29e1f0605408f813c1385a7c87  heron_dir_1250_eco1/views/heron_dir.lef
    6f656fbd3dfde1274fbc2603ffc3bb700978945d1513f35e89a215d4006e3868  heron_dir_1250_eco1/views/heron_dir.sdc
    78326be47d64e42239e9eb56fea23f03b554b06c321a16eb518ae4c0eb772c45  heron_dir_1250_eco1/views/heron_dir.slow.lib
    72f0985ab5729836c2dd27c4dbceec5be63190f8020e10bd3a1f26f5b9da4639  heron_dir_1250_eco1/views/heron_dir.spares.csv
    150ec106d5136abe6988037314d63844d39b8959704769740ae26ce6d8173979  heron_dir_1250_eco1/views/heron_dir.spef
    ac029048462817d6d68e732162918dc0f8e36f23ffe077246b25743102f277c3  heron_dir_1250_eco1/views/heron_dir.v
    244f099d14993d15819c007c0a7968c921a3e5666e08bc94791c0a6ffb0599e6  heron_dir_eco2/views/heron_dir.fast.lib
    d56483c1ec31f65f8fa54d960585cb369591e8f3803da9927b5beb99be297cf6  heron_dir_eco2/views/heron_dir.gds
    2bda9845f99c26e12ed462a9a20e76f686c15094ac436fac442c7580ed98a379  heron_dir_eco2/views/heron_dir.lef
    da97ae389e5f813e25a00514026d7a3804fcc6089e1927540cc09ecd2f0e0f7e  heron_dir_eco2/views/heron_dir.sdc
    dcd64117e5f4b65657a35f16aca5b2a6feec72071ff0635d1698a548707e7375  heron_dir_eco2/views/heron_dir.slow.lib
    0295b79a01fbc762ff57b00739deb2e3d6cd8b1142da1a069e56774f3bc7c6de  heron_dir_eco2/views/heron_dir.spares.csv
    81d89e80ba47b833de85a3156c3cc789d43033264abcc238240a86fd71fa1b8b  heron_dir_eco2/views/heron_dir.spef
    c590cf65782915fbafea460991342aedc6c8e5957bd3316bdac978715683a947  heron_dir_eco2/views/heron_dir.v
    2a4d996428640c07561bccdfcfaa62fdcd35026bb79cc51f2b8a8f1c0affbb86  heron_dir_1250_eco2/views/heron_dir.fast.lib
    0fc1b4fa222b79b04c1e9bfa0451dca939f4cbaca01d8286969623fd7c4c19b3  heron_dir_1250_eco2/views/heron_dir.gds
    40c3d9bb8c0b1ba6ca306166af1f6a31bb6e3f29e1f0605408f813c1385a7c87  heron_dir_1250_eco2/views/heron_dir.lef
    6f656fbd3dfde1274fbc2603ffc3bb700978945d1513f35e89a215d4006e3868  heron_dir_1250_eco2/views/heron_dir.sdc
    6c70a03688152fb1777ac151029419e09b0943163fae36b490dc0eaee90d0a84  heron_dir_1250_eco2/views/heron_dir.slow.lib
    23f5066d1ba03212878ef00ca03fac5eb30eefb8ad4e3f549f5000eaa73dcb42  heron_dir_1250_eco2/views/heron_dir.spares.csv
    4dad2a58af9f03bfd94846cdfc9c3de9dfb2cc8633cb57f2e0fd48f36bb89085  heron_dir_1250_eco2/views/heron_dir.spef
    cd7cb8c8d0193fec762e37d827b2c78fe9cd13fa872932edc6cf1b322251178c  heron_dir_1250_eco2/views/heron_dir.v
    02d6a9c594cd6484ab18ad7a3a09edf587d4748b06d90265aaa31d7f0c156088  heron_dir_compact/views/heron_dir.fast.lib
    c97c1a9e00ea4b88b45c9b083c3d7da2d285f17661cf746ed90c04a2a9a1a7b5  heron_dir_compact/views/heron_dir.gds
    f4f282ab81a55899b9738c549f2edc930c3b1bb39b41a7a585b7b0dddd0d9d38  heron_dir_compact/views/heron_dir.lef
    e9c3bc82d78fdf78949f633fe69a3c3579707d9944f4796b4acd080b956fb37d  heron_dir_compact/views/heron_dir.sdc
    6cffd2b86945ff22e2c4a9e0672fc4d3d18b0dff74accf26fd0c9384d9dbdc66  heron_dir_compact/views/heron_dir.slow.lib
    64c1fe8bf3984a31a97ead507b1a77ae36ea75eb8f7be868edd368815eec60e0  heron_dir_compact/views/heron_dir.spares.csv
    554d0b1f8a49eb515afaa68785ab570d386618abddd625b19613ceea9ec10563  heron_dir_compact/views/heron_dir.spef
    85343590d07323166aa6e6f6a1a171e5f3352424ac750401d8239a17fc2cf24c  heron_dir_compact/views/heron_dir.v
