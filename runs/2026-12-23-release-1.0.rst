Release 1.0
===========

The release run was ``make signoff SIGNOFF_ARGS=--release NUM_THREADS=10`` from a clean checkout of commit 8f89fa2, so
the GDS, the views and the sign-off with the release bars all come from one build. It took 20 minutes. Its sign-off
verdict lines::

    PASS  slack        39 of 39 items passed, 364 s
    PASS  mutants      2 of 2 items passed, 1004 s
    PASS  clocks       16 of 16 items passed, 1097 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... synth_cells=45538 die_area_um2=39509 ... power_mw=114.9 period_ns=1 setup_slack_ns=0.066089
      hold_slack_ns=0.005037 timed_endpoints=56397 exceptions=15 excepted_endpoints=810 max_delays_ns=1
    SIGNOFF PASS heron_dir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals the closure run's, and the record check held them to ``runs/signoff.csv``. The project's scripts
then passed on the same build: scan shift through all 17 chains (``scan: PASS``), the four-state reset check on the RTL
and the routed netlist, the SLVT share (0%), the clock report, the floorplan and scan check on the routed database,
and the withdrawn-macro check on the synthesized and routed netlists, the DEF and the GDS. Two mutants survived, the
same two as in the closure run; their tests were added after the release.

``scripts/check_views.py`` on the release views passed the abstract and both models' pins and arcs, and brought every
compared clock-to-output figure within 0.9 ps of the block. It failed on five inputs into load-enabled registers, where
the models ask up to 7.5 ps more setup or hold than the block (cause not found, see *Heron-DIR integration*, section
Checking the views).

Hand-off files, from ``build/heron_dir/views/`` of that build, and the kit-trimming script at that commit:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - SHA-256
   * - ``heron_dir.gds``
     - ``40b8d3dd0ebe0475a8e95c07a8fcdddae3e3c3782eaf16672eb67100cbb089c0``
   * - ``heron_dir.lef``
     - ``d4649a558606788e2c85edcea530c0d214e11aff9198f706704c05c33c1db12b``
   * - ``heron_dir.slow.lib``
     - ``324ea75e24b6ad780072db212fdeaeb89eccec536c03869c83b2219a04c45b19``
   * - ``heron_dir.fast.lib``
     - ``575bf329388061997ce99a87040df3643160155e9abb91c2f3a0fa6a0f9dfe01``
   * - ``heron_dir.v``
     - ``81bfbb2997090b15f00b927e782c1a9dcf68dc0a08121f0825e8c93f481e8947``
   * - ``heron_dir.spef``
     - ``7b2a22872c1fe8004797258f0fec913ce1cb5a68a1b9f276b1bc135e708fd2b5``
   * - ``heron_dir.sdc``
     - ``9cc4b2cad21cbabf8a6056aa96de78cdee542b370f038de0ee6a41b7fd1972fb``
   * - ``scripts/make_kit.sh``
     - ``8a6e287a0629640ffccd05393edf662214fb365fc8969243800561016400ce16``
