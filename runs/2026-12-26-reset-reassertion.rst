A core reset asserted again in the cycle after the AHB slave's release
======================================================================

Commits 31f2a22 to 2639206. The release run of the result is ``runs/2026-12-26-release-1.7.rst``.

Cause
-----

After the repair of ``runs/2026-12-25-reset-crossing.rst`` the fabric side saw the core reset as
``core_in_reset = core_reset_seen && !core_reset_fab_n``. ``core_reset_seen`` sampled the synchronizer's output, so
in the ``clk_fab`` cycle that starts at the synchronizer's release (R2) it still held 1, and the second term passed a
new assertion of ``rst_core_n`` without a clock edge. ``core_in_reset`` selects, in the idle state's accept branch, the
next ``bus_state``, ``ahb_hresp`` and ``ahb_hreadyout``, and through ``link_reset`` it is the synchronous reset of
``request_toggle`` and of the acknowledge synchronizer. An assertion 30 ps before R3 with an address phase at R3 gave,
in zero delay, the ERROR response at once (``01 11 10 10`` for ``ahb_hreadyout`` and ``ahb_hresp`` from R3, against
the table's ``00 01 11 10``). With one of those registers taking the assertion one edge apart from the others, the
read ended OKAY with the previous read's data, or the slave drove ``ahb_hresp`` high for two wait cycles.

Fix
---

- ``core_reset_seen`` becomes the second stage of a reset chain of its own in ``clk_fab``. Its first stage,
  ``core_reset_first_n``, is cleared by ``rst_core_n`` at once, is set at each edge otherwise, and feeds nothing but
  ``core_reset_seen``. In scan mode ``core_reset_seen`` takes the pin, as ``reset_sync``'s output does.
- ``core_in_reset`` is ``core_reset_seen`` alone, so every register of the slave takes an assertion through that one
  register; ``ahb_hreadyout`` still also takes it from the synchronizer's output at an edge that would end a waiting
  access, as documented.
- The chain releases at R2, the edge at which ``u_core_reset_fab`` releases, so every edge of the interface's table
  stays where it was.
- The core end already saw the fabric reset through ``fab_in_reset`` alone and is unchanged.
- The eco1 and eco2 patches of the RTL apply with line offsets only; no ECO script, patch logic or fault changed.

The first version of the fix (commit 31f2a22) gave ``reset_sync`` an output of its first stage and let
``core_reset_seen`` sample that. The unit bench passed on it, but the release run's sign-off failed its crossings
check on the three levels that reached it (``heron_dir_1250``, ``heron_dir_1250_eco1`` and ``heron_dir_eco2``)::

    FAIL  crossings    4 of 5 items passed, 169 s
        fail reset/rst_core_n: rst_core_n to u_ahb_regs.u_core_reset_fab.first: stage 1 of 2
        (u_ahb_regs.u_core_reset_fab.first) must feed one flip-flop of its own clock and nothing else, and feeds
        u_ahb_regs.core_reset_seen, u_ahb_regs.u_core_reset_fab.second

That run was stopped, and the three files that the first version changed besides ``rtl/ahb_regs.sv`` went back to
their earlier text. The synthesis keeps every register, so the new first stage is not merged with the synchronizer's.

``core_reset_seen`` and the synchronizer's second stage now come from two first stages of the same pin. If a release
lands within their recovery window, the two can take it one edge apart. This was reasoned, not simulated: the fabric
side's release is then one edge later or earlier, and ``ahb_hreadyout`` reads the synchronizer's output only at the end
of a waiting access, and no access can be waiting in the cycle of a release, because every access taken in reset ends
with ERROR.

Unit bench
----------

``tests/unit/reset_crossing_tb.sv`` (``make unit-reset``, in CI) gains cases that assert ``rst_core_n``, release it and
assert it again 30 ps before R1, R2 or R3 or 30 ps after R3, with a read of CONTROL, ID or STATUS or a write to
CONTROL taken at R1 to R4. In zero delay the exact ``ahb_hreadyout`` and ``ahb_hresp`` sequence is checked cycle by
cycle. With the shadow instance taking the second assertion on the other side of the edge, each fabric register that
reads the core reset (``bus_state``, ``ahb_hreadyout``, ``ahb_hresp``, ``request_toggle``, both acknowledge
synchronizer flops and ``core_reset_seen``) is copied from it in turn, and the ending must be the documented one or
the same one edge later, never OKAY. The STATUS inputs are non-zero and another register is read first, so stale data
shows, and scrub is watched, so that a write ended with ERROR cannot take effect. The copy lists now include
``core_reset_seen`` and ``fab_in_reset``.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - RTL
     - Result
   * - Commit f4df760 (before the fix), ``scripts/unit_reset.sh`` on its ``rtl/``
     - FAIL, 198 of 79,437 checks, all with an address phase at R3: in zero delay ``01 11 10 10``, expected
       ``00 01 11 10``; with ``bus_state`` late, "the first ERROR cycle lasted more than one cycle"; with
       ``ahb_hresp`` late, the read ended OKAY with the previous read's data
   * - Commit 125879b, the first version of the fix, ``rtl/`` and both ECO copies (``make unit-reset``)
     - PASS, 79,419 checks, about 2 s each
   * - Commit 2639206, ``rtl/`` and both ECO copies (``make unit-reset``)
     - PASS, 79,419 checks, about 2 s each
   * - A scratch copy of the fixed RTL whose ``request_toggle`` is reset by the fabric reset alone (not kept)
     - FAIL, 261 of 79,419 checks, 210 of them in the repeated cases, such as "scrub fell to 0 after the first
       reset, so a write answered with ERROR took effect"

Not modelled by the bench: delays other than zero, more than one register copied or one copied at more than one
edge, metastability, skew between bits of a register or on combinational fanout, releases within a setup window,
copies of the synchronizer flops themselves, an access waiting at the second reset's A1 in the repeated cases, a
fabric reset during repeated core resets, and clock ratios other than 2 to 1. Its expected edges are the bench's own
reading of the interface's table.

Layout
------

The RTL change reaches every level, so every level was laid out again from synthesis and signed off in the release run
``runs/2026-12-26-release-1.7.rst``, with the limits unchanged. Before that run, a development layout of the 1.0 GHz
grade at 2639206 passed sign-off's crossings and structure checks and every project script, and its final DEF equals
the release run's byte for byte.
