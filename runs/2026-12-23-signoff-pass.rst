Whole sign-off: pass
====================

The third whole sign-off (``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 1b216a7, 18 minutes on
8 threads) gave SIGNOFF PASS with 28 checks passed and wrote ``runs/signoff.csv``::

    PASS  slack        39 of 39 items passed, 322 s
    PASS  ir           2 of 2 items passed, 724 s
    PASS  clocks       16 of 16 items passed, 1000 s
    SIGNOFF PASS heron_dir: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run
     - Third run
   * - Setup slack at SS (ps)
     - +46.4
     - +47.3
   * - Hold slack at FF (ps)
     - -0.075
     - +0.4
   * - Static drop, VDD and VSS
     - 0.91%
     - 0.91%
   * - Cell area (um2)
     - 9,386
     - 9,467
   * - Wire length (um)
     - 646,332
     - 647,244

The 8 ps hold margin on the global routes closed the one endpoint that had failed. Hold at FF still keeps only 0.4 ps
after sign-off's extraction, which is the design's thinnest margin.

The project's own scripts then ran on the same build. The scan shift simulation passed on all 17 chains of the routed
netlist, the reset check passed on the RTL and the routed netlist, SLVT share was 0%, and the clock report passed. The
floorplan and scan check failed on the routed database with "chain 0 ends at none": repair had put two inverters on
each chain, and its trace passed through buffers only. The trace now also passes through inverters (the inversion is
checked by the shift simulation), and the check passes on the same database. The withdrawn-macro check, which the
failure had stopped, was then run by hand on the synthesized and routed netlists, the DEF and the GDS, and passed.
