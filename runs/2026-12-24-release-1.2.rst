Release 1.2
===========

Release 1.2 is commit 5f55e26. The release run took a clean clone of that commit, with an empty build folder, and ran,
with no step by hand::

    make signoff SIGNOFF_ARGS=--release NUM_THREADS=12
    make check-views GRADE=heron_dir NUM_THREADS=12
    make check-views GRADE=heron_dir_1250 NUM_THREADS=12
    make check-views GRADE=heron_dir_eco1 NUM_THREADS=12
    make check-views GRADE=heron_dir_1250_eco1 NUM_THREADS=12

``make signoff`` built both grades from the RTL to GDS and hand-off views, made each ECO level on its grade's routed
database, gave each of the four levels its whole sign-off with the release bars, and ran the project's scripts on
each build. It took 70 minutes and ended with exit status 0. The record check held every level to
``runs/signoff.csv``: the grades to their release 1.1 rows and the ECO levels to the rows of the ECO run
(``runs/2026-12-24-eco1.rst``).

Sign-off
--------

The 1.0 GHz grade::

    PASS  slack        39 of 39 items passed, 313 s
    PASS  mutants      2 of 2 items passed, 794 s
    PASS  faults       4 of 4 items passed, 101 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... synth_cells=45538 cell_area_um2=9331.6 wire_length_um=6.5162e+05 power_mw=114.9 period_ns=1
      setup_slack_ns=0.066089 hold_slack_ns=0.005037 timed_endpoints=56397 exceptions=15 excepted_endpoints=810
    SIGNOFF PASS heron_dir: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The 1.25 GHz grade::

    PASS  frozen       3 of 3 items passed, 178 s
    PASS  slack        39 of 39 items passed, 185 s
    PASS  mutants      2 of 2 items passed, 700 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... synth_cells=45797 cell_area_um2=9374.4 wire_length_um=6.7371e+05 power_mw=142.95 period_ns=0.8
      setup_slack_ns=0.04187 hold_slack_ns=0.002423 timed_endpoints=56396 exceptions=15 excepted_endpoints=808
    SIGNOFF PASS heron_dir_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults

The 1.0 GHz ECO level::

    PASS  frozen       4 of 4 items passed, 193 s
    PASS  slack        39 of 39 items passed, 280 s
    PASS  mutants      2 of 2 items passed, 738 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... synth_cells=45824 cell_area_um2=9391.4 wire_length_um=6.7065e+05 power_mw=115.2 period_ns=1
      setup_slack_ns=0.066025 hold_slack_ns=0.005048 timed_endpoints=56752 exceptions=15 excepted_endpoints=992
    SIGNOFF PASS heron_dir_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The 1.25 GHz ECO level::

    PASS  frozen       4 of 4 items passed, 215 s
    PASS  slack        39 of 39 items passed, 234 s
    PASS  mutants      2 of 2 items passed, 828 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... synth_cells=46005 cell_area_um2=9434.9 wire_length_um=6.9257e+05 power_mw=143.33 period_ns=0.8
      setup_slack_ns=0.042233 hold_slack_ns=0.002428 timed_endpoints=56751 exceptions=15 excepted_endpoints=990
    SIGNOFF PASS heron_dir_1250_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The grades' figures equal release 1.1's. Each ECO level's ``frozen`` check found no start cell moved or removed and
the pins, their order and the outline unchanged against its grade's routed DEF of the same build, and its goals held
396 and 395 added cells against the 600 allowed. The mutant check of every level caught 30 of 30 drawn mutants and
20 of 20 in control logic, the ECO levels' on the patched copy. The faults check planted the four seeded faults of
the model-case order checks in the 1.0 GHz grade's run; no ECO level lists a fault, so the ten seeded faults of the
log, which the bench was seen to catch when the bench patch was written, were not planted again here.

Project scripts
---------------

Each level's ``make signoff-scripts`` passed: the scan shift through all 17 chains of the routed netlist, the
four-state reset check on the RTL and the routed netlist (the ECO levels with the patched RTL and the new ID), the SLVT
share (0.0% and 2.9% in the grades, 0.0% and 2.9% in the ECO levels), the clock report, the floorplan and scan check
(core chains of 782 and 783 flops in the grades, 788 and 789 in the ECO levels), the withdrawn-macro check on the
netlists, DEF and GDS, and, for each ECO level, the equivalence of its routed netlist with the patched RTL. Each
level's view check passed, with the models within 0.9 ps of the block at the 33 sample ports, and the 1.25 GHz
grade's and both ECO levels' abstracts equal their reference's pin by pin.

Hand-off files
--------------

From ``build/LEVEL/views/`` of that build, and the kit-trimming script at that commit.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - File
     - ``heron_dir`` SHA-256
     - ``heron_dir_1250`` SHA-256
   * - ``heron_dir.gds``
     - ``041a82b8b9b154b2111228de12ab208ff06f06628a95558ea534eac58189e5b4``
     - ``a70f3d60a7724f311f6cac92ebe64ba99f23224175caba0e3b8143ae673f2599``
   * - ``heron_dir.lef``
     - ``d4649a558606788e2c85edcea530c0d214e11aff9198f706704c05c33c1db12b``
     - ``0c1f64ba7981c9790213eda5c7b3c3b3f5d37e7dcde0f73522b33667f2c99a85``
   * - ``heron_dir.slow.lib``
     - ``65ed6486e665afd4d03758a0ceac5e5318eff0580e960ab765aef4fb0b987fb5``
     - ``ff22fed97225378e292981eadaf5b6c367eda22f5a109af6f178d8c2710160a8``
   * - ``heron_dir.fast.lib``
     - ``837e2eaac2f11fe0e39cfd419cf713a83303511ea4ffe7cef842a993dc0e4326``
     - ``47b064d79975aa12fe1b53640ffe236541d3d7a14e0ec6e9c8bd6099e09e875e``
   * - ``heron_dir.v``
     - ``81bfbb2997090b15f00b927e782c1a9dcf68dc0a08121f0825e8c93f481e8947``
     - ``e896202600d3722b2284b1a10d184e1f858462273bacdce52d87239df77c0934``
   * - ``heron_dir.spef``
     - ``7b2a22872c1fe8004797258f0fec913ce1cb5a68a1b9f276b1bc135e708fd2b5``
     - ``71b1718d8a789d3c7dd585bd3055ada9d06732a40f948718c5d6d7f77c1708eb``
   * - ``heron_dir.sdc``
     - ``9cc4b2cad21cbabf8a6056aa96de78cdee542b370f038de0ee6a41b7fd1972fb``
     - ``7d2af0469f975fa67f1259a21e181a818388f476ef25763c435b92778f985d4c``
   * - ``scripts/make_kit.sh``
     - ``8a6e287a0629640ffccd05393edf662214fb365fc8969243800561016400ce16``
     - the same file

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - File
     - ``heron_dir_eco1`` SHA-256
     - ``heron_dir_1250_eco1`` SHA-256
   * - ``heron_dir.gds``
     - ``35c7d775d4f44dece4a70556fe4558770ba8971e30793a7875606114a07711d3``
     - ``3041df9ac3a3989bc2dbfa07cd925e76382bd937e4ab18b507140c7e0bb4ff6a``
   * - ``heron_dir.lef``
     - ``d4649a558606788e2c85edcea530c0d214e11aff9198f706704c05c33c1db12b``
     - ``0c1f64ba7981c9790213eda5c7b3c3b3f5d37e7dcde0f73522b33667f2c99a85``
   * - ``heron_dir.slow.lib``
     - ``75d29a3c489b8a4c7f98a23ef472d086c0a234443d4323fea0b4d0e601e52a09``
     - ``dd2b4b4e299a370b87fe69f7a6f212dd789b8acdb744c248d946810769ec67c6``
   * - ``heron_dir.fast.lib``
     - ``e44850bf77f5e5bb9fff2df360f0e55bb2f6b08992d80299224afd388db13502``
     - ``a0456646c2323e738307512fec4829a533ce50d30ad067f016a8e521a5f50403``
   * - ``heron_dir.v``
     - ``9f961012371f132f67c5c1e746fe0074c04e2470a9b41ec64f4f1e44841b90e6``
     - ``13c24b9814e7d8cdebb33b6a5fbcf38414e765cd122c627d84774bf8f9523e77``
   * - ``heron_dir.spef``
     - ``d61899a62f29dd676c0a39b29be5fd841d7e9e7d5d25726a30f02d6abc6a6fd4``
     - ``fbb8322bca673057142bf4c9b90979fcae562abee89fff00a6c8d91dfa7ffed2``
   * - ``heron_dir.sdc``
     - ``603c23c3c9286b0825d3f79e919a59db5eb797f96f21776d1c5cd7f376e142b0``
     - ``e70323af8ed98a38b6022bea87488d1128f6d110a1fb79602d4e43a712a6cca3``

Every grade's LEF, timing models, netlist, SPEF and SDC equal release 1.1's byte for byte, so the grades' builds did
not change. Their GDS files differ from release 1.1's, because the merge now writes its date fields as zero. Each ECO
level's abstract equals its grade's byte for byte. The routed DEF and the GDS of the 1.0 GHz grade and of the 1.0 GHz
ECO level from this clean build equal, by SHA-256, those of the separate build in which the ECO was developed, so the
GDS now rebuilds to the same bytes and these checksums can be reproduced.

What was not run
----------------

The release run did not run ``make ci``. The trial of ``make ci`` on commit c217af0, whose build files equal this
commit's (only the README differs), ran from a clean clone with ``.ci/run`` and an empty ``HOME`` and passed in 14
minutes 53 seconds on 8 threads.
