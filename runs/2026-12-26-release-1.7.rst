Release 1.7, the core reset taken at an edge after a release
============================================================

Release 1.7 is commit b71ce87, which gives ``core_reset_seen`` a first stage of its own
(``runs/2026-12-26-reset-reassertion.rst``) and lays every level out again. Its stage inputs are those of 2639206;
b71ce87 changes only ``runs/signoff.csv``. Every level was built in a clean clone of its own with an empty ``HOME``,
its ``build`` a link to an empty folder, by ``make signoff SIGNOFF_ARGS=--release`` limited with ``RUN_GRADES``,
followed by ``make check-views``, with ``NUM_THREADS=5`` throughout. No step was taken by hand inside a clone.

How the run went
----------------

The first clones were of 125879b, the first version of the fix. Three levels reached sign-off's crossings check, and
each failed it, because ``core_reset_seen`` sampled the synchronizer's first stage. That run was stopped, and 2639206
mended the RTL. Two more things then shaped the run.

- Memory. With four and then three whole sign-off runs side by side, the kernel ended a sign-off process three times
  for memory (make reports ``Killed``), each during the later checks of a level. From then on at most two sign-off
  runs went side by side, while other clones laid out their levels.
- The record check. On ``heron_dir`` and ``heron_dir_eco2`` every check passed but ``record``, which found 816 and
  1000 endpoints under exceptions against the 810 and 994 of ``runs/signoff.csv``. That figure must match exactly.
  Sign-off's exceptions check on each level's final layout (``--early`` on ``6_final.def``; on ``heron_dir_eco2`` it
  read the same 1000 as the whole run) gave every level's new count, and b71ce87 records them.

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - Level
     - Clone and run
     - Result
   * - ``heron_dir``
     - Laid out at 2639206 and signed off (FAIL, record only); the clone was moved to b71ce87 and signed off again on
       the same build
     - PASS
   * - ``heron_dir_1250``
     - Laid out at 2639206, sign-off ended for memory; moved to b71ce87 and signed off on the same build
     - PASS
   * - ``heron_dir_eco1``
     - Laid out and signed off at 2639206; the clone was moved to b71ce87 during the sign-off, before its fault and
       record checks
     - PASS
   * - ``heron_dir_1250_eco1``
     - A first clone's sign-off ended for memory; a second clone, laid out at 2639206, was moved to b71ce87 before
       its sign-off
     - PASS
   * - ``heron_dir_eco2``
     - Laid out and signed off at 2639206 in a clone without the lock beside it (FAIL, record only); the clone was
       moved beside the lock and to b71ce87, and signed off again on the same build
     - PASS
   * - ``heron_dir_1250_eco2``
     - Laid out and signed off at 2639206, in a clone without the lock beside it, so sign-off's lock check was not
       applicable there; ``signoff run --only lock`` at 2639206 passed for it
     - PASS
   * - ``heron_dir_compact``
     - Laid out at 2639206; moved to b71ce87 before its sign-off
     - PASS

Moving a clone means ``git checkout`` of b71ce87 in it. Every stage's stamp is a hash of its inputs' content, and make
found every stage unchanged, so each later sign-off judged the build that the clone had made. b71ce87's rows for the
three 1.25 GHz levels equal 2639206's, so the record check of ``heron_dir_1250_eco2`` at 2639206 judged the same rows.

Sign-off
--------

Every level gave SIGNOFF PASS with the release bars::

    SIGNOFF PASS heron_dir: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS heron_dir_1250: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS heron_dir_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS heron_dir_1250_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS heron_dir_eco2: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS heron_dir_1250_eco2: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS heron_dir_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

From the figures lines (setup at SS and hold at FF in ns, power in mW, synthesized cells)::

    heron_dir            setup 0.069786  hold 0.003133  power 114.99  cells 45218
    heron_dir_1250       setup 0.041923  hold 0.003579  power 142.87  cells 45934
    heron_dir_eco1       setup 0.060102  hold 0.00315  power 115.29  cells 45776
    heron_dir_1250_eco1  setup 0.03658  hold 0.003567  power 143.19  cells 46070
    heron_dir_eco2       setup 0.060101  hold 0.003183  power 115.27  cells 45757
    heron_dir_1250_eco2  setup 0.034862  hold 0.003573  power 143.16  cells 45889
    heron_dir_compact    setup 0.075732  hold 0.00355  power 114.66  cells 45757

Against release 1.6 (``runs/2026-12-25-release-1.6.rst``), in ps:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Setup at SS, 1.6
     - Setup at SS, 1.7
     - Hold at FF, 1.6
     - Hold at FF, 1.7
   * - ``heron_dir``
     - +70.0
     - +69.8
     - +3.3
     - +3.1
   * - ``heron_dir_1250``
     - +27.7
     - +41.9
     - +3.2
     - +3.6
   * - ``heron_dir_eco1``
     - +69.9
     - +60.1
     - +3.4
     - +3.2
   * - ``heron_dir_1250_eco1``
     - +30.1
     - +36.6
     - +3.2
     - +3.6
   * - ``heron_dir_eco2``
     - +69.9
     - +60.1
     - +3.4
     - +3.2
   * - ``heron_dir_1250_eco2``
     - +29.3
     - +34.9
     - +3.3
     - +3.6
   * - ``heron_dir_compact``
     - +60.7
     - +75.7
     - +3.2
     - +3.6

Project scripts and views
-------------------------

On every level ``make signoff-scripts`` passed after the sign-off, as part of ``make signoff``: the scan shift through
all 17 chains, the four-state reset check on the RTL copy and the routed netlist, the SLVT share, the clock report, the
floorplan and scan check, the spare check and the withdrawn-macro check; on the ECO levels the start-cell check; on the
ECO levels and the compact derivative the project's own equivalence proof from any state; and on the eco2 levels the
patch netlist's proof. ``make check-views`` passed on all seven levels. The floorplan and scan check lists nine reset
synchronizer flops kept without scan, ``u_ahb_regs.core_reset_first_n`` among them.

The base levels were laid out in several clones: ``heron_dir``'s final DEF was the same file in the clones of
``heron_dir``, ``heron_dir_1250``, ``heron_dir_eco1`` and ``heron_dir_eco2`` and in a development build at eight
threads. The second sign-offs of ``heron_dir``, ``heron_dir_1250`` and ``heron_dir_compact`` ran with ``NUM_THREADS=4``, every
other sign-off and every layout at five.

A CI trial of b71ce87 (``.ci/run`` from a clean clone beside the lock, with an empty ``HOME`` and
``CI_THREADS=2``) ran beside the last two sign-offs and passed in 16 min 40 s.

Hand-off files
--------------

SHA-256 of every level's hand-off files, as built by the clone that signed the level off. Paths are relative to
that clone's ``build``::

    09fd48cfbd63a9af911e4447591aede93e2d9091edf737b19bce04f19fd08549  heron_dir/views/heron_dir.fast.lib
    26ca7ee09b367a4d41e0e8e8495940ae63e3de43c6fa69eb6884080af3fbdfe5  heron_dir/views/heron_dir.gds
    2b1fb9f28e36e403d7ec65000d81b45ca77acf8f0e05d1b7d0a0eed203588a11  heron_dir/views/heron_dir.lef
    1de6a705148fe85bdfe5b0ff7080cffd5cca8d27a4aa3bb52fa4ecec8362c423  heron_dir/views/heron_dir.sdc
    64e52f31d709fe9b4b92b49543eb5997146d028e750a6846381d6f4b9d10dff2  heron_dir/views/heron_dir.slow.lib
    fb991850161a612f39d2166b0e697494b43b4f11505b5cff50f4b91e2f304e39  heron_dir/views/heron_dir.spares.csv
    7940517f2d99b5d38a5b954da7fbae78a5b8e48498cbd57a957b5d3e37b06a27  heron_dir/views/heron_dir.spef
    aebb4fb739832d56fd174ac22c3dfbbd9fe1188200587ac74266c742dcf3c760  heron_dir/views/heron_dir.v
    0fb1cdc84bbd0753625a27613e14a44e15ac9c97cd3fc28a3320d70cbeaf3560  heron_dir_1250/views/heron_dir.fast.lib
    434d92a5def9d3396ce75f76b0d825fe1d0e38c8742ddea60b587303d4d1157f  heron_dir_1250/views/heron_dir.gds
    5911ac1e10db4375690395ce4554a08717be9eec72aaed17df148cd8885615fc  heron_dir_1250/views/heron_dir.lef
    410e7c75a86da7e58c3adb0c5469a57ded195bc1cda72254f13347845d4a6666  heron_dir_1250/views/heron_dir.sdc
    bad6e66664c2e5187f98a833c412e3e5b353a1f9ac18b4a194b7949ddb438af3  heron_dir_1250/views/heron_dir.slow.lib
    20c5adc8b84e72f6e926022d9cb2d1f10ef9a7658ca06fe56a3f36499b299f05  heron_dir_1250/views/heron_dir.spares.csv
    740985d9f9b7ac3433c66c33ff43e3736751a18b9574c404a9b07355b2914fc5  heron_dir_1250/views/heron_dir.spef
    8aae7884bf27041fd9d28970e2e3057314a99e665fc6fd56cfa391d75022e590  heron_dir_1250/views/heron_dir.v
    919663e5cec7849da682180f8d2cef830d4404b8f7a55fa9f433c4a531a6a632  heron_dir_eco1/views/heron_dir.fast.lib
    9462ea723e55f8aee5998a641d0fc6236a88cdc63a6ef40f95575101ac4875f8  heron_dir_eco1/views/heron_dir.gds
    2b1fb9f28e36e403d7ec65000d81b45ca77acf8f0e05d1b7d0a0eed203588a11  heron_dir_eco1/views/heron_dir.lef
    9881cbd3252dce65b51bbfcf08b22eee5e5cf9ae8eb5fbbf08c222cbb11e4d4e  heron_dir_eco1/views/heron_dir.sdc
    a6744483a1d55f8ef964ae593e87e6a531fe724a965819aba07b709c64927e9f  heron_dir_eco1/views/heron_dir.slow.lib
    fb991850161a612f39d2166b0e697494b43b4f11505b5cff50f4b91e2f304e39  heron_dir_eco1/views/heron_dir.spares.csv
    9386d9d7d2793600a19f65ca84b51c0d4b0a709ccefdfad4a84a90f559be6b44  heron_dir_eco1/views/heron_dir.spef
    6bbb01dbd67adada95f9287e553202156af159b0120c7307e8c30adfd354ac91  heron_dir_eco1/views/heron_dir.v
    3eb3f10acfd25aced25444c9ac6bdf84652ebdbca3b88a224a364721dd989b25  heron_dir_1250_eco1/views/heron_dir.fast.lib
    6fa52423e42fdc58ebdc3cc4f218aa4faa157930bb4889a8ff84cfb357acd86d  heron_dir_1250_eco1/views/heron_dir.gds
    5911ac1e10db4375690395ce4554a08717be9eec72aaed17df148cd8885615fc  heron_dir_1250_eco1/views/heron_dir.lef
    63069931851d841d4ac6c85803e4150261d7bbce9afec2d9f3db97eb92e01b72  heron_dir_1250_eco1/views/heron_dir.sdc
    550b9ec4416a85feb45366c19fe5f7f50db627f1a0a3eb81c13f597416eab22d  heron_dir_1250_eco1/views/heron_dir.slow.lib
    20c5adc8b84e72f6e926022d9cb2d1f10ef9a7658ca06fe56a3f36499b299f05  heron_dir_1250_eco1/views/heron_dir.spares.csv
    05e1e5bcf8c667994525edb6fac00bbe14ac69122d60c94f3aa1b6d730f47173  heron_dir_1250_eco1/views/heron_dir.spef
    c618395b5aa332f3572123be4c131a6f802d33660cae98f91024e5b622fd7ecf  heron_dir_1250_eco1/views/heron_dir.v
    8752207b471a2f5e1545ca29409832590be16790fdfed7b48094947da8c09855  heron_dir_eco2/views/heron_dir.fast.lib
    c20567a371479c18e694735bd760c582bafa35f10d98d9d7bf7a9b60ffa175c2  heron_dir_eco2/views/heron_dir.gds
    2b1fb9f28e36e403d7ec65000d81b45ca77acf8f0e05d1b7d0a0eed203588a11  heron_dir_eco2/views/heron_dir.lef
    9881cbd3252dce65b51bbfcf08b22eee5e5cf9ae8eb5fbbf08c222cbb11e4d4e  heron_dir_eco2/views/heron_dir.sdc
    a73a572c09876f0924c46cab611d839ac08682928084489d75fac346b6aaf99f  heron_dir_eco2/views/heron_dir.slow.lib
    25a4688a5b0eb7b2d02003eac1fb0fb6483850f3a5919b1c71641cf58da551d7  heron_dir_eco2/views/heron_dir.spares.csv
    f5a837cdfd8f9a4762f53938b74a946a1930c5b752d11f84c755022968cacd5d  heron_dir_eco2/views/heron_dir.spef
    1896dfcd2f3d165b7a4ee5a72a9460c6e4f1123f3fbbc9520c52f14d603cdeec  heron_dir_eco2/views/heron_dir.v
    7eb1e8b16152656b7487be7100efeb9db2c570413c6fb438cf604b9bdc8a60c0  heron_dir_1250_eco2/views/heron_dir.fast.lib
    e4692812c1ddfc5c4e02863197b0eafc296428c48754ac4371c44a649fddca6b  heron_dir_1250_eco2/views/heron_dir.gds
    5911ac1e10db4375690395ce4554a08717be9eec72aaed17df148cd8885615fc  heron_dir_1250_eco2/views/heron_dir.lef
    63069931851d841d4ac6c85803e4150261d7bbce9afec2d9f3db97eb92e01b72  heron_dir_1250_eco2/views/heron_dir.sdc
    1d0c8bc91d0645269be02cca70815632a01ccd546338abac11978d875a5e7627  heron_dir_1250_eco2/views/heron_dir.slow.lib
    0d4d72fc23527b34ed91672ea154715197d676bdf20fb1e3edaf32203366e580  heron_dir_1250_eco2/views/heron_dir.spares.csv
    9ac17e0748a38d51fc6322cbd69d250066817a304a4af75a4836a3f4a35a39dd  heron_dir_1250_eco2/views/heron_dir.spef
    c8be78e9a7320607b00b6f754bee450fe23afeef6730afd923ddbba870306b00  heron_dir_1250_eco2/views/heron_dir.v
    b1c7d611cd3cad0ae4a4f3c46bda71e39a1305c30ff3e1b4b3601505335612a6  heron_dir_compact/views/heron_dir.fast.lib
    bc1d5e9af5e2acdb9716e781c5112009a8ca39c9f540f2b896a354120a8a4f86  heron_dir_compact/views/heron_dir.gds
    471731fc56b6390d20608d1f9c362f875d9d9f388f75aa3891f8d8f8f66155da  heron_dir_compact/views/heron_dir.lef
    b5e74fc5c7dfdaafd3970bd6fbee718dfcaf465d8248c52c083e05e2312ce485  heron_dir_compact/views/heron_dir.sdc
    8f7aaae2093b110e858a73601dc70aa88b0e11efd6ea72ffa4a7848953acd1fc  heron_dir_compact/views/heron_dir.slow.lib
    f284182de978d3ff34ba87bdde279d1c6d01cc37aad3586822aaca34be54f63d  heron_dir_compact/views/heron_dir.spares.csv
    7bd2c62b9f411ea3bf28aecb20d666716e4b9e571430d5cf53a625824ef1978c  heron_dir_compact/views/heron_dir.spef
    28df829f3263b12b44a54035cf23d8c22a9f5e3e2611ef4aa7f6dd05e8174276  heron_dir_compact/views/heron_dir.v
