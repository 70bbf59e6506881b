Reset assertions across the clock domains
=========================================

Commits 977db4e to 9ba5a54, development build, every level rebuilt from synthesis. The release run of the result is
``runs/2026-12-25-release-1.6.rst``.

Cause
-----

``reset_sync`` asserts its output without a clock edge. The AHB slave used the output of ``u_core_reset_fab`` as the
select of its bus state machine and as the synchronous reset of the request toggle and the acknowledge synchronizer,
and the core end used the output of ``u_fab_reset_core`` as the synchronous reset of the request synchronizer, the
acknowledge toggle and the read data. An assertion that lands just before an edge can be taken by those registers at
different edges. Two outcomes follow: a waiting read whose ``ahb_hreadyout`` register alone took a core reset left the
slave idle with ``ahb_hreadyout`` low, so the bus hung until a fabric reset; and a fabric reset whose link reset the
acknowledge toggle took before the request synchronizer made the core end decode the held write again. The fabric reset
also cleared the held request fields while the core end could still take them. A zero-delay simulation takes every
assertion at one edge, so the bench could not see either.

Fix
---

- ``core_reset_seen`` (``clk_fab``) and ``fab_in_reset`` (``clk_core``) take the assertion, and every later decision
  of the slave and the core end reads them. The core end takes no request while it sees either reset.
- The held request fields and the read data have no reset, and load only while no request crosses.
- The testbench requires a read whose ``ahb_hreadyout`` would rise at the first ``clk_fab`` edge after the core reset's
  assertion to end with ERROR. A first version that only registered the assertion completed such a read with OKAY one
  edge later, and the bench's resets run failed::

      ERROR cycle 11671: AHB access to 004 started at 11644.552 ns answered OKAY across the core reset at 11654.752 to
      11670.826 ns

  So ``ahb_hreadyout`` also takes the assertion at the edge where it would rise, and stays low, and the idle state
  ends an access with ``ahb_hreadyout`` low with ERROR. If only one of the two registers takes an assertion at an edge,
  the access ends with OKAY or with the two-cycle ERROR, and the bus is free.
- A second version delayed the fabric side's release by one edge as well, so after both resets an address phase at the
  third ``clk_fab`` edge after the rise got ERROR. The fabric side now sees the reset as the registered assertion and
  the synchronizer's output together, so the release keeps its edge.
- The eco1 log patch and the eco2 injection netlist rebuilt ``access`` and the link reset from the released
  registers. Both now read ``fab_in_reset``. The injection netlist keeps 34 spare cells (NAND2 12, NOR2 8, INV 4,
  XOR2 3, BUF 3, AOI22 2, OAI22 1, scan flop 1), and ``make patch-proof`` passes on it.
- The new 1.0 GHz layout drives ``scan_mode`` into an inverter, which the eco1 stage could not tap beside a driver. It
  now taps such a port at its pin.

Unit bench
----------

``make unit-reset`` runs ``tests/unit/reset_crossing_tb.sv`` on ``rtl/`` and on both ECO copies. A shadow instance
takes each reset 30 ps on the other side of a chosen edge, and one register at a time is copied from it into the block,
in both directions, over three clock phases. The bench checks that every access ends with OKAY and the right value or
with the two-cycle ERROR, that nothing is replayed and no write lands with other data, and the response edges that the
interface gives for each case.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - RTL
     - Result
   * - Commit 9be027c (before the fix)
     - FAIL, 303 of 34,188 checks: the read hang and the replayed CORRECTED write of the report, a CONTROL write
       applied with its data cleared, OKAY with the previous read's data, and the edge checks
   * - The first fix with the release one edge late
     - FAIL, 39 of 34,176 checks, all at R3
   * - Commit 977db4e, and both ECO copies
     - PASS, 33,879 checks, about 1 s each

Scratch variants each failed only the edge checks: ``ahb_hreadyout`` not taking the assertion (6 failures),
``fab_in_reset`` bypassed (84), ``fab_in_reset`` one edge late (42), the held fields reset by the fabric reset (6),
and ``access`` not held off by the link reset (12).

Not modelled: skew between bits of one register, between two registers at once, or on combinational fanout, and skew
of the release. The registers that only the repaired RTL has are never copied, because the bench also runs on the
released RTL.

Development checks
------------------

Before the release run, on the development build: the 1.0 GHz grade's lock, design, bench, coverage and mutants
passed (mutants 563 s), so did structure, equivalence, crossings, rtl and the early sign-off of the placed design, and
the eco1 and eco2 benches. The layout stages' own reports, with the flow of 9ba5a54:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Hold at SS (ps)
   * - ``heron_dir``
     - +69.2
     - +3.3
     - +15.4
   * - ``heron_dir_1250``
     - +29.6
     - +3.2
     - +11.8
   * - ``heron_dir_eco1``
     - +69.1
     - +3.3
     - +14.8
   * - ``heron_dir_1250_eco1``
     - +29.7
     - +3.2
     - +11.8
   * - ``heron_dir_eco2``
     - +69.1
     - +3.3
     - +14.8
   * - ``heron_dir_1250_eco2``
     - +26.8
     - +3.3
     - +11.9
   * - ``heron_dir_compact``
     - +60.6
     - +3.2
     - +15.4

Each level's size, placement, routing, power, slack, exception and constraint checks were run with ``--record`` on
the development build of 8e2f529 (all passed), and ``runs/signoff.csv`` took their rows (commit 9e7723c).

Found by the first release run
------------------------------

The release run of 8e2f529 failed two levels, and both causes were mended in the flow.

- ``heron_dir_eco1``, clocks: 60.7 ps of clock slew at TT (limit 60) at ``u_error_log.logged_valid``, 2 of 12,670
  pins over. With at most four new flops to a leaf, the log's last flops went to leaves whose nearest sink was 90 um
  away, because the leaves by the south-east corner were full. Commit 51b8498 lets a leaf take up to eight new flops
  and adds 5 um to a leaf's distance for each new flop it already holds. The longest stub fell from 94.7 to 63.2 um,
  and the development build's clock check read 41.4 ps; setup and hold of the level stayed at +69.1 and +3.3 ps in the
  stage's report.
- ``heron_dir_compact``, electrical: 332.4 ps of slew at SS (limit 320) at 13 clock-gate test enables on one
  scan-enable buffer. Placement's repair had met the limit on estimated wires. Commit 9ba5a54 makes the post-route
  repair count the pins over their slew and load limits on the extracted wires, with ``scan_en``'s case analysis
  lifted, and run the design repair only where there are any. It found 13 on the derivative and resized the buffer,
  and none on either grade, whose routed DEFs stayed byte-equal.
