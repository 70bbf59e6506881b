Release 1.1
===========

Release 1.1 is commit 85476ab. The release run took a clean clone of that commit and ran, with no step by hand::

    make signoff SIGNOFF_ARGS=--release NUM_THREADS=8
    make check-views GRADE=heron_dir NUM_THREADS=8
    make check-views GRADE=heron_dir_1250 NUM_THREADS=8

``make signoff`` built both grades from the RTL to GDS and hand-off views, gave each grade's whole sign-off with the
release bars, and ran the project's scripts on each build. The run took 62 minutes. Every figure equals the closure
run's for the 1.0 GHz grade and the first-layout run's for the 1.25 GHz grade, and the record check held both to
``runs/signoff.csv``.

Sign-off
--------

The 1.0 GHz grade::

    PASS  slack        39 of 39 items passed, 449 s
    PASS  mutants      2 of 2 items passed, 1614 s
    PASS  faults       4 of 4 items passed, 193 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... synth_cells=45538 die_area_um2=39509 cell_area_um2=9331.6 wire_length_um=6.5162e+05 power_mw=114.9
      period_ns=1 setup_slack_ns=0.066089 hold_slack_ns=0.005037 timed_endpoints=56397 exceptions=15
      excepted_endpoints=810 max_delays_ns=1
    SIGNOFF PASS heron_dir: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The 1.25 GHz grade::

    PASS  slack        39 of 39 items passed, 295 s
    PASS  frozen       3 of 3 items passed, 317 s
    PASS  mutants      2 of 2 items passed, 1465 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... synth_cells=45797 die_area_um2=39509 cell_area_um2=9374.4 wire_length_um=6.7371e+05 power_mw=142.95
      period_ns=0.8 setup_slack_ns=0.04187 hold_slack_ns=0.002423 timed_endpoints=56396 exceptions=15
      excepted_endpoints=808 max_delays_ns=1 line_rate_gb_per_s=80
    SIGNOFF PASS heron_dir_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults

The mutant check of each grade caught 30 of 30 drawn mutants and 20 of 20 in control logic, so the two survivors of
release 1.0 are caught by the tests added after it. The faults check planted the four seeded faults of the model-case
order checks in the 1.0 GHz grade's run and saw each fail the bench; the 1.25 GHz grade's configuration lists no fault.
The ``frozen`` check of the 1.25 GHz grade found its pins, their order and its outline equal to the 1.0 GHz grade's
routed design of the same build.

Project scripts
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Script
     - ``heron_dir``
     - ``heron_dir_1250``
   * - Scan shift through the 17 chains of the routed netlist
     - PASS
     - PASS
   * - Four-state reset check on the RTL and the routed netlist
     - PASS, 2 designs free of X on control outputs
     - PASS, 2 designs free of X on control outputs
   * - SLVT share of the routed netlist
     - 0.0% of 60,682 cells
     - 2.9% of 60,646 cells
   * - Clock report
     - PASS
     - PASS, port registers within 17.8 ps of the mean at SS (bound 40 ps)
   * - Floorplan and scan check on the routed database
     - all passed, 53.32% at the floorplan
     - all passed, 53.43% at the floorplan against a budget of 56.05%
   * - Withdrawn-macro check on the netlists, DEF and GDS
     - PASS
     - PASS
   * - View check
     - PASS, largest difference +0.9 ps
     - PASS, largest difference +0.6 ps, same pins as the 1.0 GHz abstract

Hand-off files
--------------

From ``build/GRADE/views/`` of that build, and the kit-trimming script at that commit.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - File
     - ``heron_dir`` SHA-256
     - ``heron_dir_1250`` SHA-256
   * - ``heron_dir.gds``
     - ``4b62bd7433e8668b68eb14b20ee4ede9fa0b2b9681b08de0be399d07ce2061cc``
     - ``1ff1dcfca27c9d05aba8c6437eaff8f9efc6796aee29ebd7fe647600c8d86799``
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

The 1.0 GHz grade's LEF, netlist, SPEF and SDC and the kit script equal release 1.0's. Its timing models differ,
because they are now written with each input pin of a gate timed on its own. Its GDS differs from release 1.0's. Two
builds of this session streamed the same routed DEF (equal by SHA-256) into GDS files that differ in 750 bytes, the
first of them in the library header's date fields, so the GDS is not reproducible byte for byte. Not every differing
byte was traced.

What was not run
----------------

The trial of ``make ci`` on this commit ran from a clean clone beside the release run and passed in 14 minutes 43
seconds on 6 threads. No faults are listed for the 1.25 GHz grade, since the four seeded faults are in the shared RTL
and its bench, and were not planted at 0.8 ns.
