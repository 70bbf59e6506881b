===================
Heron-DIR interface
===================

Heron-DIR meets four neighbours. The DDR5 channel returns read data at the west edge. The mesh stop at the north edge
sends snoops from the home agent and takes responses and snoop responses. The channel scheduler at the south edge sends
read requests, receives tags and done reports, and takes rewrites under credit. The fabric reaches the control and
status registers through AHB-Lite at the east edge. This document gives every port, handshake and register, and the
outcome wherever two requests meet on one address or resource, so that you can verify the block from it. The working of
the block is described in *Heron-DIR specification*.

Every port except ``ahb_`` is on ``clk_core``, and all of them are sampled and launched on the rising edge. A cycle ends
at a rising edge, and a signal presented in a cycle is sampled at the edge that ends it. Cycle 0 of a transfer is the
cycle in which it is presented at the pins. Budgets are the delay outside the block, counted from the mean clock arrival
at the port registers. Every minimum delay is zero. The budgets in the tables are those of the 1.0 GHz grade,
``heron_dir``. The 1.25 GHz grade, ``heron_dir_1250``, keeps each interface's share of its 0.8 ns period, so its
``rr_`` budget is 360 ps, its north budgets 320 ps and its south budgets 520 ps, while ``ahb_`` keeps 1.0 ns. Both
grades behave identically at every port in every cycle.


Ports
=====

Read return
-----------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 8 10 44

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``rr_valid``
     - in
     - 1
     - core
     - west
     - 450 ps
     - A return is presented. There is no ready, because returns cannot be stalled.
   * - ``rr_tag``
     - in
     - 8
     - core
     - west
     - 450 ps
     - Tag of the read, as granted on ``tg_tag``
   * - ``rr_addr``
     - in
     - 32
     - core
     - west
     - 450 ps
     - Line address of the read
   * - ``rr_data``
     - in
     - 512
     - core
     - west
     - 450 ps
     - Line data
   * - ``rr_meta``
     - in
     - 64
     - core
     - west
     - 450 ps
     - Line metadata. Bits 15 to 0 are the directory field.

Snoop and snoop response
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 8 10 44

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``sn_valid``
     - in
     - 1
     - core
     - north
     - 400 ps
     - A snoop is presented.
   * - ``sn_addr``
     - in
     - 32
     - core
     - north
     - 400 ps
     - Line address of the snoop
   * - ``sn_id``
     - in
     - 8
     - core
     - north
     - 400 ps
     - Snoop ID, returned on ``sr_id``
   * - ``sn_ready``
     - out
     - 1
     - core
     - north
     - 400 ps
     - The block takes a snoop. Registered, and forced low from the assertion of ``rst_core_n``.
   * - ``sr_valid``
     - out
     - 1
     - core
     - north
     - 400 ps
     - A snoop response is presented.
   * - ``sr_id``
     - out
     - 8
     - core
     - north
     - 400 ps
     - ID of the snoop answered
   * - ``sr_waited``
     - out
     - 1
     - core
     - north
     - 400 ps
     - 1 when the snoop's lookup found its line's rewrite pending and the answer follows the grant of that write. 0 when
       the lookup found no pending rewrite.
   * - ``sr_ready``
     - in
     - 1
     - core
     - north
     - 400 ps
     - The mesh takes the snoop response. Drives the output stage's enables directly.

Response
--------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 8 10 44

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``rsp_valid``
     - out
     - 1
     - core
     - north
     - 400 ps
     - A response is presented.
   * - ``rsp_data``
     - out
     - 512
     - core
     - north
     - 400 ps
     - Line data as returned
   * - ``rsp_requester``
     - out
     - 2
     - core
     - north
     - 400 ps
     - Requesting socket, from the read request
   * - ``rsp_txn``
     - out
     - 12
     - core
     - north
     - 400 ps
     - Transaction ID, from the read request
   * - ``rsp_dir_error``
     - out
     - 1
     - core
     - north
     - 400 ps
     - The directory field had a double error. The data is delivered and the directory is left unchanged.
   * - ``rsp_ready``
     - in
     - 1
     - core
     - north
     - 400 ps
     - The mesh takes the response. Drives the output stage's enables directly.

Write and credit
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 8 10 44

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``wr_valid``
     - out
     - 1
     - core
     - south
     - 650 ps
     - A full-line rewrite is presented. It is presented only with a credit, and the presentation is the grant.
   * - ``wr_by_tag``
     - out
     - 1
     - core
     - south
     - 650 ps
     - The rewrite names its line by tag instead of address, after a CAM overflow.
   * - ``wr_tag``
     - out
     - 8
     - core
     - south
     - 650 ps
     - Tag of the line when ``wr_by_tag`` is 1, and 0 otherwise
   * - ``wr_addr``
     - out
     - 32
     - core
     - south
     - 650 ps
     - Line address when ``wr_by_tag`` is 0, and 0 otherwise
   * - ``wr_data``
     - out
     - 512
     - core
     - south
     - 650 ps
     - Line data, as returned
   * - ``wr_meta``
     - out
     - 64
     - core
     - south
     - 650 ps
     - Returned metadata with bits 15 to 0 replaced by the new directory codeword
   * - ``wc_credit``
     - in
     - 1
     - core
     - south
     - 650 ps
     - One write credit for every cycle in which it is high

Request, grant and done report
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 8 10 44

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``rq_valid``
     - in
     - 1
     - core
     - south
     - 650 ps
     - A read request is presented.
   * - ``rq_requester``
     - in
     - 2
     - core
     - south
     - 650 ps
     - Requesting socket
   * - ``rq_opcode``
     - in
     - 3
     - core
     - south
     - 650 ps
     - Opcode, as listed in *Heron-DIR specification*, section Directory field
   * - ``rq_txn``
     - in
     - 12
     - core
     - south
     - 650 ps
     - Transaction ID
   * - ``rq_ready``
     - out
     - 1
     - core
     - south
     - 650 ps
     - The block takes a request. Registered, and forced low from the assertion of ``rst_core_n``. Its first rise after
       a reset also shows that the credit counter is out of reset.
   * - ``tg_valid``
     - out
     - 1
     - core
     - south
     - 650 ps
     - A tag is granted, one for each accepted request, in request order.
   * - ``tg_tag``
     - out
     - 8
     - core
     - south
     - 650 ps
     - The granted tag
   * - ``tg_done``
     - out
     - 1
     - core
     - south
     - 650 ps
     - A return has been checked, one report for each return.
   * - ``tg_done_tag``
     - out
     - 8
     - core
     - south
     - 650 ps
     - Tag of the return
   * - ``tg_done_changed``
     - out
     - 1
     - core
     - south
     - 650 ps
     - 1 when a rewrite of the line will follow, by address or by tag

Control and status
------------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 8 10 44

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``ahb_hsel``
     - in
     - 1
     - fab
     - east
     - 1.0 ns
     - HSEL
   * - ``ahb_haddr``
     - in
     - 12
     - fab
     - east
     - 1.0 ns
     - HADDR, byte address. Only bits 11 to 2 are decoded.
   * - ``ahb_htrans``
     - in
     - 2
     - fab
     - east
     - 1.0 ns
     - HTRANS. Only bit 1 is read, so NONSEQ and SEQ start a transfer and IDLE and BUSY do not.
   * - ``ahb_hwrite``
     - in
     - 1
     - fab
     - east
     - 1.0 ns
     - HWRITE
   * - ``ahb_hsize``
     - in
     - 3
     - fab
     - east
     - 1.0 ns
     - HSIZE. Not read, and every access is taken as a 32-bit access.
   * - ``ahb_hwdata``
     - in
     - 32
     - fab
     - east
     - 1.0 ns
     - HWDATA. Only bit 0 is stored, in CONTROL.
   * - ``ahb_hready``
     - in
     - 1
     - fab
     - east
     - 1.0 ns
     - HREADY of the bus
   * - ``ahb_hrdata``
     - out
     - 32
     - fab
     - east
     - 1.0 ns
     - HRDATA
   * - ``ahb_hreadyout``
     - out
     - 1
     - fab
     - east
     - 1.0 ns
     - HREADYOUT, low while an access crosses into the core domain and in the first cycle of an ERROR response
   * - ``ahb_hresp``
     - out
     - 1
     - fab
     - east
     - 1.0 ns
     - HRESP, 1 for ERROR

Test, clocks and resets
-----------------------

In the ``shift`` mode every port has a budget of 4.0 ns on the 10 ns shift clocks. In the ``func`` mode the test
ports below have 500 ps. The reset pins carry no input delay, and every path from them is bounded to 1.0 ns, as for
the clock crossings.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 8 10 44

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``scan_en``
     - in
     - 1
     - both
     - east
     - 500 ps
     - Scan shift enable, also the test enable of every clock gate. 0 in ``func``.
   * - ``scan_mode``
     - in
     - 1
     - static
     - east
     - 500 ps
     - 1 in test. Bypasses the reset synchronizers, so that the reset pins act directly.
   * - ``scan_in``
     - in
     - 17
     - both
     - east
     - 500 ps
     - Chain inputs. Chains 0 to 15 are on ``clk_core`` and chain 16 on ``clk_fab``.
   * - ``scan_out``
     - out
     - 17
     - both
     - east
     - 500 ps
     - Chain outputs
   * - ``clk_core``
     - in
     - 1
     -
     - south
     -
     - Core clock, 1.0 GHz (1.25 GHz in ``heron_dir_1250``), at the middle of the south edge
   * - ``clk_fab``
     - in
     - 1
     -
     - east
     -
     - Fabric clock, 500 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south
     - 1.0 ns bound
     - Core domain reset, active low, asserted asynchronously, beside ``clk_core``
   * - ``rst_fab_n``
     - in
     - 1
     - async
     - east
     - 1.0 ns bound
     - Fabric domain reset, active low, asserted asynchronously


Handshakes
==========

The ports ``rq_``, ``sn_``, ``rsp_`` and ``sr_`` use valid and ready. A transfer happens at an edge at which both are
high. A sender that raises valid keeps it high and its fields unchanged until the transfer. A receiver may raise or drop
ready in any cycle, whether or not valid is high. The block's ``rq_ready`` and ``sn_ready`` come from registers and
never depend on the valid of the same cycle. The block's ``rsp_valid`` and ``sr_valid`` also come from registers, so
that no path runs from a ready input to a valid output.

The ports ``rr_``, ``wc_``, ``tg_`` and ``wr_`` have no ready. Each cycle in which the valid bit (``rr_valid``,
``wc_credit``, ``tg_valid``, ``tg_done``, ``wr_valid``) is high is one transfer, and the receiver takes every one of
them.

Reads, grants and returns
-------------------------

The scheduler presents a read request with its context. At the edge at which the block takes it, the request is queued
for a tag. The block grants exactly one tag for each request it takes, in the order it took them, as one ``tg_valid``
cycle. A grant is made either at the launch of a response, which releases that response's tag, or in a cycle without a
launch, from the free tags. A request taken in cycle 0 is granted on ``tg_`` in cycle 3 at the earliest. The choice of
tag is free, and you must accept any tag value. A tag released at a launch is granted again whenever one of its two
slots is free (for a launch by bypass, as the slots stood in the return's cycle 1) and a request waits, so a changed
line does not keep its tag out of use while its rewrite waits.

The block holds at most four requests that are taken and not yet granted. ``rq_ready`` is high in a cycle only if a
request taken in it still fits, counting the requests queued, the one in the input register and one more taken while
``rq_ready`` is high, less a grant made in the same cycle. The scheduler can therefore keep ``rq_valid`` high and rely
on ``rq_ready`` alone.

A tag is outstanding from its grant until its return. The block never grants an outstanding tag. A tag is granted again
at the earliest in the cycle in which the done report of its return is presented. A tag whose changed line overflowed
the CAM is granted again only after its rewrite by tag has been presented. When a done report and a new grant of the
same tag are presented in the same cycle, the report belongs to the earlier read.

The channel returns each outstanding tag exactly once, with the address of its read, at most one return per cycle and in
any order. The block reports every return on ``tg_done`` in cycle 3, with the tag and ``tg_done_changed``. The flag is 1
when a rewrite of the line follows, by address or by tag. It is 0 for a line without a directory change and for a field
with a double error.

Responses
---------

Every return gets exactly one response with its data, the requester and transaction ID of its request, and
``rsp_dir_error``. While the mesh keeps ``rsp_ready`` high and no line waits for the mesh, a response is presented in
cycle 4, within the bound of 5 cycles. The order of responses is free. With ``rsp_ready`` high in every cycle the block
sustains one response per cycle while returns and rewrites together stay within the channel's peak (0.8 lines per
cycle at 1.0 GHz, 0.88 at 1.25 GHz).

A line that could not be launched when it returned waits for the mesh in its slot, and waiting lines go ahead of new
returns. A launched waiting line is presented two cycles after its launch, and a return that a waiting line overtakes
then waits in its slot. The bound on a waiting line's wait, and the rates that it assumes, are given in the
specification (Flow control and capacity, Waiting lines).

Rewrites and credits
--------------------

Every changed line gets exactly one rewrite. A rewrite is presented as one ``wr_valid`` cycle and spends one credit,
so the block never presents more rewrites than it has received credits. The scheduler takes every rewrite into its
write queue. A rewrite by address
(``wr_by_tag`` 0) names its line on ``wr_addr``. A rewrite by tag (``wr_by_tag`` 1) names it on ``wr_tag``, and the
scheduler writes the address that it holds for that tag, which it keeps until the tag is granted again. When a rewrite
waits and the block holds no credit, ``wr_valid`` follows a credit in cycle 4, within the bound of 5 cycles when nothing
contends.

``wc_credit`` gives one credit in each cycle in which it is high. The block counts a credit from the cycle after its
pin cycle and spends it when it starts the rewrite's bank read, three cycles before ``wr_valid``. STATUS bits 21 to 16
show the counter, which therefore leaves out a credit of the last cycle and already leaves out the credits of rewrites
on their way to ``wr_``. The block holds up to 63 credits. A credit that arrives while 63 are held and no rewrite starts
is lost and counted in PROTOCOL. A credit and the start of a rewrite in the same cycle both take effect.

Snoops
------

The block takes a snoop at an edge at which ``sn_valid`` and ``sn_ready`` are high, and answers every snoop exactly once
with its ID on ``sr_id``. The outcome is decided when the snoop is looked up in the CAM. When nothing holds, the lookup
is in cycle 1. The lookup holds while the snoop ahead of it cannot move on, while no CAM entry is free, while a rewrite
by tag is pending, while ``sr_ready`` is low and while the release walker is busy. Snoops taken before ``sn_ready``
falls wait in the two-entry skid before their lookup, and in these cases the lookup comes later than cycle 1.

``sn_ready`` is registered, so it falls one cycle after its cause. It is low in cycle t+1 when, in cycle t, fewer than
three CAM entries are left free after that cycle's allocation, a rewrite by tag is pending, the free snoop-queue words
are short, the walker is busy or ``sr_ready`` is low. A snoop can therefore be taken in a cycle in which ``sr_ready`` is
low. *Heron-DIR specification*, section Snoop side, gives each condition exactly.

* A lookup that finds no pending rewrite of the line is a miss, answered with ``sr_waited`` 0. When nothing contends,
  the answer is presented in cycle 3.
* A lookup that finds the line pending is a hit. The snoop waits in the line's list and is answered with ``sr_waited`` 1
  after the line's ``wr_valid`` has been presented.

Misses are answered in the order in which the snoops were taken. The waiting snoops of one line are answered in the
order in which they were taken, at one per cycle as ``sr_ready`` allows. With ``sr_ready`` high and the walker done
with the lists of earlier grants, the first of them is presented in cycle G+4, where G is the cycle of the line's
``wr_valid``, and a line without waiting snoops frees its entry for a new allocation from G+2. The answers to waiting
snoops have priority over misses on ``sr_``. Lines are answered in the order of their grants. A snoop that misses
because it was looked up in or after its line's grant cycle is answered after the snoops that waited on that line, since
no lookup is made while their walk runs. Any other order between answers is free.


Where requests meet
===================

In the table, R is the cycle in which a changed return is presented, so its CAM entry is allocated in cycle R+2. L is
the cycle in which a snoop to the same address is looked up, which is its cycle 1 when nothing holds. G is the cycle in
which the line's ``wr_valid`` is presented. The pin cycles in parentheses hold when nothing holds the lookup.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Snoop looked up before the allocation, L < R+2 (snoop presented in cycle R or earlier)
     - Miss, ``sr_waited`` 0. The snoop is ordered before the directory change of that return.
   * - Snoop looked up in the allocation cycle, L = R+2 (snoop presented in cycle R+1)
     - Hit through the bypass comparator. The snoop waits and is answered with ``sr_waited`` 1 after G.
   * - Snoop looked up after the allocation and before the grant, R+2 < L < G
     - Hit. The snoop waits and is answered with ``sr_waited`` 1 after G.
   * - Snoop looked up in the cycle before the grant, L = G-1
     - Hit. Its append meets the entry as it leaves the lookups, so the snoop is handed to the walker and answered with
       ``sr_waited`` 1 after G.
   * - Snoop looked up in the grant cycle or later, L >= G
     - The entry is masked from G on, so the lookup misses and the snoop is answered with ``sr_waited`` 0, unless a
       later changed return of the line has allocated a new entry.
   * - Changed return of a line whose earlier entry is still DRAINING
     - The line gets a second entry, which is PENDING. Lookups match only the PENDING entry, and a hit waits for the new
       rewrite. The snoops of the old entry are all answered before any snoop of the new one.
   * - Changed return that finds no free CAM entry
     - The line is rewritten by tag. No snoop is looked up from the cycle of the failed allocation until every rewrite by
       tag has been presented, and ``sn_ready`` stays low. The held snoops are then looked up and answered by the rules
       above, so none of them sees the line as free while its rewrite is pending.
   * - Two returns of one line, the second before the first's done report, or before the first's rewrite is presented
     - Prevented by the same-line rule below. The block does not check the rule. A second return of a line whose rewrite
       is pending would decode the stale field, could overwrite the first update and could give the line two PENDING
       entries. Its outcome is undefined.
   * - A return writes a bank that a waiting response or a rewrite must read in the same cycle
     - The return writes. The read uses the other bank or waits at least one cycle. The order between a waiting response
       and a rewrite that need the same bank is free. The latency bounds hold only when nothing contends.
   * - Several lines wait for the mesh
     - Response order is free. Each line is presented exactly once.
   * - Several requests wait for tags
     - Grants follow request order. The tag values are free.
   * - Several rewrites wait for credits
     - Rewrites by address are presented in the order of their allocations. The order of rewrites by tag, and between the
       two kinds, is free. A line has at most one pending rewrite.
   * - A credit arrives in the cycle in which a rewrite starts and spends one
     - Both take effect.
   * - Waiting snoops and a miss want ``sr_`` in the same cycle
     - The waiting snoop is answered first, and the miss is answered after the walk.
   * - A counter event and an AHB write that clears the counter reach the core domain in the same cycle
     - The counter reads 1 afterwards.

Same-line rule
--------------

The scheduler keeps at most one read of a line address from the moment it sends that read to the DRAM until the done
report of its return. After a report with ``tg_done_changed`` 1, it sends no read of that line until the line's rewrite
has been presented on ``wr_``, by address or by tag, and it orders any later read of the line after that write in its
write queue. The testbench asserts that its scheduler model keeps the rule.


Resets
======

While ``rst_core_n`` is low the core ports behave as follows, and the same holds until the logic behind each port has
left reset.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Ports
     - During the core reset
     - After the core reset
   * - ``rq_ready``, ``sn_ready``
     - Low from the assertion, without waiting for an edge
     - Rise at the earliest in the second cycle after the synchronized core reset ends, which is two ``clk_core``
       edges after ``rst_core_n`` rises. The first rise of ``rq_ready`` shows that the credit counter is out of reset.
   * - ``rsp_valid``, ``sr_valid``, ``wr_valid``, ``tg_valid``, ``tg_done``
     - Low from the first ``clk_core`` edge after the assertion. A response or snoop response presented in the cycle of
       the assertion is taken at that edge if its ready is high, and is discarded otherwise. A rewrite, grant or done
       report presented in that cycle reaches a scheduler that is itself in reset.
     - Rise with the first new transfer
   * - ``rr_valid``, ``wc_credit``, ``rq_valid``, ``sn_valid``
     - Ignored
     - Returns are valid only for tags granted after the reset. Credits count from the first cycle in which
       ``rq_ready`` is high.
   * - ``rsp_ready``, ``sr_ready``
     - No effect
     - No effect until a valid is presented

A core reset discards every line, request, snoop and credit in the block. Snoops taken before the reset get no response.
The scheduler is reset with ``rst_core_n`` and forgets its own reads and writes. After a core reset it waits until it
has seen ``rq_ready`` high, then sends a credit for every free entry of its write queue, and only then sends requests.
Credits presented earlier may be lost.

A fabric reset alone leaves the core ports and the core state untouched.

AHB and the resets
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Address phase taken at any edge from A2 through R2
     - ERROR response in the two cycles after that edge, the first with ``ahb_hreadyout`` low and ``ahb_hresp`` 1, the
       second with both high. A write has no effect.
   * - Address phase taken at A1
     - One wait cycle, then the ERROR response in the two cycles after A2. A write has no effect.
   * - Access waiting for the core domain whose ``ahb_hreadyout`` would rise at A1 or at a later edge
     - ``ahb_hreadyout`` stays low, and the access is ended with the ERROR response in the two cycles after A2. The core
       registers are reset anyway.
   * - Access whose ``ahb_hreadyout`` rose at an edge before A1
     - OKAY, with the value read before the reset.
   * - Address phase taken at R3 or later
     - OKAY, with the register values after reset.
   * - ``rst_fab_n`` low
     - The slave is in reset. From the first ``clk_fab`` edge it drives ``ahb_hreadyout`` high and ``ahb_hresp`` 0, and
       it takes no access.
   * - Access crossing when ``rst_fab_n`` is asserted
     - Abandoned. A register write may or may not take effect, and no access is replayed after the reset.
   * - Access after ``rst_fab_n`` rises
     - The fabric domain's reset ends two ``clk_fab`` cycles after the rise, when the slave's reset synchronizer has
       released. The fabric starts no access before then. An access in the first cycle after that, and in any later
       cycle, completes normally.

In the table, A1 and A2 are the first two ``clk_fab`` edges after ``rst_core_n`` falls, and R1 to R3 the first three
after it rises. The fabric side sees the core domain in reset from A1 through R2, so an access ends with ERROR exactly
when its ``ahb_hreadyout`` would otherwise rise, or its address phase would be taken, at an edge from A1 through R2. An
assertion that falls within the setup time of the edge after it can be taken at the next edge instead, which then
counts as A1. Two registers take the assertion, ``ahb_hreadyout`` at an edge where it would rise and the slave's view
of the core reset, and in that window they can take it one edge apart. The access then ends with OKAY or with the
two-cycle ERROR, and the bus is free afterwards.

``rst_core_n`` may fall again at any time after it rises. If it falls before R2, the fabric side sees one reset, from
the first A1 through R2 after the last rise. If it falls after R2, it starts a new reset whose A1 can be R3 of the
reset before, and the table holds for each reset on its own edges. An address phase taken at R3 then waits one cycle
and gets the ERROR response in the two cycles after the new A2.

A fabric reset alone stops the core end of the handshake at the second ``clk_core`` edge after ``rst_fab_n`` falls. A
request that the core end has seen before the first edge is applied at that edge with the address, data and write
flag that the fabric side held for it. An assertion within the setup time of the first edge can be taken at the next
one instead, which then counts as the first. From the second edge no request is taken and the core end is held
cleared, through the third ``clk_core`` edge after ``rst_fab_n`` rises. From the fourth edge the core end takes the
request toggle again.

Each reset is held low for at least 16 ``clk_core`` cycles and 8 ``clk_fab`` cycles, with both clocks running. The
derivation is in *Heron-DIR specification*, section Resets.


Obligations of the neighbours
=============================

The scheduler must keep these rules.

* It takes every ``tg_valid`` and pairs the grants with its requests in request order.
* It sends the DRAM read of a request with the granted tag and keeps the tag's address until the block grants the tag
  again.
* It returns each outstanding tag exactly once, with the address of its read, and never returns a tag that is not
  outstanding.
* It keeps the same-line rule, using ``tg_done`` and ``tg_done_changed``.
* It takes every ``wr_valid`` into its write queue and writes a rewrite by tag to the address it holds for that tag.
* It returns one credit for each write-queue entry it frees and never has more than 63 credits outstanding, counting
  the credits it has sent less the rewrites it has taken.
* After a core reset it sends credits and requests only after it has seen ``rq_ready`` high.

The mesh and the home agent keep valid and the fields stable on ``sn_`` until the transfer. They must expect no answer
to snoops taken before a core reset. The fabric starts no AHB access until two ``clk_fab`` cycles after ``rst_fab_n``
rises, which is when the fabric domain's reset ends.


Registers
=========

The registers are 32-bit words on the AHB port. Each access is taken as a 32-bit access to the word that holds its byte
address. Only ``ahb_haddr`` bits 11 to 2 are decoded and only ``ahb_hwdata`` bit 0 is stored. ``ahb_hsize``,
``ahb_htrans`` bit 0, ``ahb_haddr`` bits 1 and 0 and ``ahb_hwdata`` bits 31 to 1 are not read.

Access sequence
---------------

A transfer is taken in its address phase when ``ahb_hsel``, ``ahb_htrans`` bit 1 and ``ahb_hready`` are high. Every
access then crosses into ``clk_core`` through the toggle handshake. A is the ``clk_fab`` cycle of the address phase.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Cycle
     - Work
   * - A
     - The address phase is taken. The word offset and ``ahb_hwrite`` are registered.
   * - A+1
     - First data cycle, with ``ahb_hreadyout`` low. ``ahb_hwdata`` bit 0 is registered and the request toggle flips.
   * - Wait cycles
     - The request toggle passes two ``clk_core`` flops. In the cycle in which the core end sees it differ from the
       acknowledge toggle, the core end applies a write, captures the read data and flips the acknowledge toggle. That
       toggle passes two ``clk_fab`` flops. When the fabric end sees it equal to its request toggle, it loads
       ``ahb_hrdata``.
   * - Last
     - ``ahb_hreadyout`` is high with ``ahb_hresp`` 0 (OKAY), and ``ahb_hrdata`` holds the read value. The next address
       phase can be taken in this cycle.

At the nominal clocks ``ahb_hreadyout`` is low for about five ``clk_fab`` cycles, the first data cycle included. The
count can differ by one, because the clocks are asynchronous. Read values are sampled in the core domain while the
access crosses, and a write takes effect in the core domain before the access ends.

An ERROR response takes two cycles, the first with ``ahb_hreadyout`` low and ``ahb_hresp`` 1, the second with both
high. It is given to an access whose address phase is taken while the fabric side sees the core domain in reset, and
to an access still waiting for the core domain when that reset appears. The ``clk_fab`` edges of each case are given in
AHB and the resets. A write answered with ERROR has no effect. The address phase of the next transfer can be taken in
the second cycle.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 10 18 20 14 38

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - read only
     - 0x48445231
     - [31:0] block ID, "HDR1" in ASCII
   * - 0x004
     - CONTROL
     - read and write
     - 0x00000001
     - [0] scrub, rewrite a line whose field had a corrected single error. Bits 31 to 1 read 0.
   * - 0x008
     - STATUS
     - read only
     - 0x00000000
     - [6:0] CAM entries in use, PENDING and DRAINING. [14:8] waiting snoops, at most 128 minus ``PENDING_ENTRIES``,
       which is 72. The tail words reserved for the lists are not counted. [21:16] write credits held, without a credit
       still in the credit input register. [24] a rewrite by tag is pending, from the cycle after the failed allocation
       through the cycle in which the last rewrite by tag is presented. Other bits read 0.
   * - 0x00C
     - CORRECTED
     - read, write clears
     - 0x00000000
     - [31:0] corrected single errors, saturating. Every single error counts, bit 15 alone included, whatever
       CONTROL.scrub is.
   * - 0x010
     - UNCORRECTABLE
     - read, write clears
     - 0x00000000
     - [31:0] double errors, saturating
   * - 0x014
     - OVERFLOWS
     - read, write clears
     - 0x00000000
     - [31:0] failed CAM allocations, one per rewrite by tag, saturating
   * - 0x018
     - PROTOCOL
     - read, write clears
     - 0x00000000
     - [31:0] protocol errors, saturating. A credit that arrives while 63 are held counts one.

A write of any value clears a counter. An event in the clearing cycle leaves the counter at 1. A saturating counter
stays at 0xFFFFFFFF until it is cleared. Writes to ID and STATUS are ignored. Every other offset reads 0, ignores writes
and answers OKAY. The registers are in the core domain, so a core reset returns them to their reset values and a fabric
reset leaves them as they are.

Registers of the ECO levels
---------------------------

The eco1 levels ``heron_dir_eco1`` and ``heron_dir_1250_eco1`` are the two grades with an uncorrectable-error log added.
Every port and every other register behaves as described above. Their register map differs in three words.

.. list-table::
   :header-rows: 1
   :widths: 10 18 20 14 38

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - read only
     - 0x48445232
     - [31:0] block ID, "HDR2" in ASCII. Software tells from it that the log is present.
   * - 0x01C
     - ERROR_ADDRESS
     - read, write clears the log
     - 0x00000000
     - [31:0] ``rr_addr`` of the logged return
   * - 0x020
     - ERROR_INFO
     - read, write clears the log
     - 0x00000000
     - [0] valid. [1] more, a further double error was seen while valid was set. [15:8] read tag of the logged return.
       [17:16] requesting socket, as held in the tag table for that tag. Other bits read 0.

The log holds the first double error since it was last cleared. It is loaded by the event that counts one in
UNCORRECTABLE, at the same ``clk_core`` edge, with the address, tag and requester of the return that the event counts.
A return presented in cycle 0 with a double error in its field counts in cycle 3, and the returns of cycles 1 and
later never change the fields that it logs.

While valid is set, only more can change, and a further double error sets it. A write of any value to ERROR_ADDRESS or
ERROR_INFO clears every field of the log. A double error whose event falls in the clearing cycle is logged as the first,
with more at 0, in the same way as an event in a counter's clearing cycle leaves the counter at 1. The log is in the
core domain: a core reset clears it, and a fabric reset alone leaves it as it is.

Read ERROR_INFO first, and ERROR_ADDRESS only when valid is set, since the fields are stable only while valid is set.
A clear also drops a more that was set between your read and the clear, while UNCORRECTABLE still shows how many
errors there were.

Error injection in the eco2 levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The levels ``heron_dir_eco2`` and ``heron_dir_1250_eco2`` are the eco1 levels with an error-injection register added,
so that you can test the software that handles UNCORRECTABLE and the log. You arm the register, and the next read
return is counted and logged as a double error. The injection is report-only. The response, ``rsp_dir_error``, the
directory update, ``tg_done_changed`` and the rewrite of the injected return are exactly as without it. Every port and
every other register behaves as in the eco1 levels, and the register map differs from theirs in two words.

.. list-table::
   :header-rows: 1
   :widths: 10 18 20 14 38

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - read only
     - 0x48445233
     - [31:0] block ID, "HDR3" in ASCII. Software tells from it that injection is present.
   * - 0x024
     - ERROR_INJECT
     - read and write
     - 0x00000000
     - [0] armed. A write loads it with ``ahb_hwdata`` bit 0. Bits 31 to 1 are ignored on a write and read 0.

Cycles are counted from the return, which is presented on ``rr_`` in cycle 0. Armed is sampled in the return's cycle
2, while the intake's return stage holds the return. If armed is 1 in that cycle, the return is injected, and armed is
0 from cycle 3. The injected event counts one in UNCORRECTABLE and loads the log in cycle 3, the cycle in which a real
double error of that return would, with that return's address, tag and requester. A return presented in cycle 1
samples armed in cycle 3, so it is not injected unless a write arms the register again at the edge that ends cycle 2.

An arming is a write of 1 while armed is 0, and each arming injects at most one return. A write of 1 while armed is 1
changes nothing, and a write of 0 disarms the register. The edge that ends a return's cycle 2 is the one exception,
given in the table below. Armed is in the core domain, so a core reset clears it and cancels an arming, while a fabric
reset alone leaves it as it is. A write answered with ERROR has no effect on it.

To test a handler, write 1 to ERROR_INJECT and wait for a read return. ERROR_INJECT reads 0 once a return has been
injected, and UNCORRECTABLE and the log then show the event.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - A write to ERROR_INJECT is applied at the edge that ends a return's cycle 2
     - The write wins, for either value. The return is injected if armed was 1 in its cycle 2. A write of 1 then
       leaves armed at 1 for the next return, and a write of 0 leaves it at 0.
   * - Returns in consecutive cycles after an arming
     - Only the first is injected. UNCORRECTABLE counts one, and only the first return's event reaches the log.
   * - The injected return has a real double error in its field
     - UNCORRECTABLE counts one, not two, and the log is loaded once. ``rsp_dir_error`` is 1, as for any double error.
   * - The injected return has a corrected single error in its field
     - CORRECTED counts one and UNCORRECTABLE counts one. The scrub rewrite follows CONTROL.scrub as without
       injection.
   * - The injected event arrives while the log's valid is set
     - more is set, as by a real double error, and the logged fields do not change.
   * - The injected event falls in the clearing cycle of the log or of UNCORRECTABLE
     - As for a real double error, the log holds the injected return as the first, with more at 0, and the counter
       reads 1.
   * - A core reset between the arming and the return
     - The arming is cancelled, and the first return after the reset is not injected.
   * - A fabric reset between the arming and the return
     - Armed stays 1, and the next return is injected.
   * - A read of ERROR_INJECT
     - Gives armed in the cycle in which the core end captures the read data, and does not change it.
