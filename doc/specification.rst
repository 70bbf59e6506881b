=======================
Heron-DIR specification
=======================

Heron-DIR updates the memory directory for one DDR5 channel of a four-socket server processor. The processor has twelve
channels, and each has its own copy of the block. Every 64-byte line on the DIMMs carries 64 metadata bits, and bits 15
to 0 of them hold the line's directory field under its own SEC-DED code. When a read returns, the block decodes the
field, compares it with the requester, sends the data to the mesh and, if the directory must change, keeps the line
until the channel scheduler accepts a full-line rewrite with the new field. A home-agent snoop to a line whose rewrite
is still pending waits until that write is granted.

The block is one flat level, ``heron_dir``, built on ASAP7 with a 1.0 GHz core clock. It has about 50,000 standard cells
and 20 SRAM macros. Read returns arrive out of order at up to one per cycle, each with 512 data bits, 64 metadata bits
and an 8-bit read tag, and the block sustains one line per cycle. That is 64 GB/s, above the 51.2 GB/s peak of a
DDR5-6400 channel.

You will find every port, handshake and register in *Heron-DIR interface*. This document explains how the block works,
how it is laid out and where its sizes come from. Figures that still have to be measured are marked as such.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Unit
     - Module
     - Function
   * - Intake
     - ``intake``
     - Owns the 256 read tags. Accepts read requests from the scheduler, writes their context into the read-context
       macro and grants tags. A register table keeps the requester, opcode and buffer bank of each tag.
   * - Directory check
     - ``dir_check``
     - Decodes and corrects the directory field, computes the next field from the requester and opcode, encodes its check
       bits and flags single and double errors.
   * - Line buffer
     - ``line_buffer``
     - Holds 512 line slots in 16 data macros and 2 metadata macros, with the state of every slot. Each bank takes one
       access per cycle.
   * - Pending-line CAM
     - ``pending_cam``
     - ``PENDING_ENTRIES`` entries of changed-line address, slot and snoop-list pointers. A snoop is looked up and an
       entry allocated in one cycle.
   * - Snoop queue
     - ``snoop_queue``
     - Keeps the waiting snoops of each pending line as a linked list in the 128x64 macro, with a free list and a release
       walker. It owns the snoop input and the snoop response output.
   * - Mesh port
     - ``mesh_port``
     - Response output with a bypass and a skid buffer on valid/ready.
   * - Write port
     - ``write_port``
     - Write credit counter, rewrite queue and write request output.
   * - Control and status
     - ``ahb_regs``
     - 32-bit AHB-Lite slave on the fabric clock, with a handshake into the core domain.

SRAMs, clock gates, synchronizers and reset synchronizers sit behind the wrappers ``sram_256x64``, ``sram_256x32``,
``sram_128x64``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``. The top module is ``heron_dir``.


Memories
========

The SRAM release in use withdrew the 256x128 macro that the first plan used for eight line-data banks. The line data is
therefore rebanked into sixteen 256x64 macros, two banks deep and eight slices wide.

.. list-table::
   :header-rows: 1
   :widths: 14 18 7 61

   * - Role
     - Macro
     - Count
     - Organization
   * - Line data
     - ``fakeram_256x64``
     - 16
     - Two banks deep and eight slices wide. Slot {bank, tag} is word ``tag`` of the eight macros of that bank. Slice k
       holds data bits 64k+63 to 64k. Instances ``u_line_buffer.u_data_b{B}_s{K}.u_ram``.
   * - Line metadata
     - ``fakeram_256x64``
     - 2
     - One per bank, at the same word as the slot's data. Instances ``u_line_buffer.u_meta_b{B}.u_ram``.
   * - Read context
     - ``fakeram7_256x32``
     - 1
     - Word ``tag`` holds the requester (2 bits), opcode (3), transaction ID (12) and a parity bit. The other bits are
       zero. Instance ``u_intake.u_context.u_ram``.
   * - Snoop queue
     - ``fakeram7_128x64``
     - 1
     - One word per waiting snoop, with the snoop ID (8 bits), the next pointer (7) and a valid bit. Instance
       ``u_snoop_queue.u_list.u_ram``.

Every macro is single-port and takes one access per cycle. Read data appears on ``rd_out`` after the clock edge that
registered the chip enable and address. A write is a plain write and returns the old word on ``rd_out`` (read-first),
and a cycle without chip enable leaves ``rd_out`` unknown. The kit's behavioural models OR each write into the old word,
and the 128x64 shape has only a stub. The project therefore keeps its own model of each shape in ``tb/sram/``, and every
simulation and the sign-off configuration use these models.

The withdrawn ``fakeram_256x128`` must not appear in any netlist or GDS. The build makes a run-time copy of the ASAP7
platform outside the checkout with that macro's views removed, and every step reads the copy.


Directory field
===============

Bits 15 to 0 of the line metadata hold the directory field. It has 11 field bits under an extended Hamming code with
four check bits and an overall parity bit, so that any single flipped bit is corrected and any two are detected. Bits 63
to 16 of the metadata pass through the block unchanged. A single event upset in stored state inverts one bit, and a
multiple bit upset inverts neighbouring bits (see *Irradiation tests of the ALTERA SRAM based FPGA and fault tolerant
design concepts*, section II, and the dissertation on the susceptibility to single event upsets of FPGA designs made by
high-level synthesis, chapter 2). Section VI of the first names a Hamming code as the way to correct a single flip in
stored data. The field's code corrects one inverted bit and reports two, so that a double upset is never taken for a
valid directory.

Code
----

Metadata bit i-1 is Hamming position i, for i from 1 to 15. Bit 15 is the overall parity.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Metadata bits
     - Positions
     - Content
   * - 0, 1, 3, 7
     - 1, 2, 4, 8
     - Check bits. The check bit at position 2\ :sup:`j` is the XOR of the field bits whose position has bit j set.
   * - 2, 4, 5, 6
     - 3, 5, 6, 7
     - Field bits d[0] to d[3]
   * - 8 to 14
     - 9 to 15
     - Field bits d[4] to d[10]
   * - 15
     -
     - Overall parity, even over metadata bits 15 to 0

To decode, the syndrome s is the XOR of the positions of all set bits among metadata bits 14 to 0, and p is the XOR of
metadata bits 15 to 0.

.. list-table::
   :header-rows: 1
   :widths: 12 8 20 60

   * - s
     - p
     - Result
     - Action
   * - 0
     - 0
     - Clean
     - The field is used as read.
   * - any
     - 1
     - Single error
     - Metadata bit s-1 is inverted, or bit 15 when s is 0. CORRECTED counts one.
   * - not 0
     - 0
     - Double error
     - Nothing is corrected. UNCORRECTABLE counts one.

The examples below can be used to check an encoder.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Directory
     - d[10:0]
     - Codeword
     - Decode
   * - INVALID
     - 0x000
     - 0x0000
     - clean
   * - SHARED by sockets 0 and 1
     - 0x00D
     - 0x0066
     - clean
   * - EXCLUSIVE, owner 2
     - 0x092
     - 0x8910
     - clean
   * - EXCLUSIVE, owner 3
     - 0x0E2
     - 0x8E90
     - clean
   * - 0x8910 with bit 0 inverted
     -
     - 0x8911
     - s = 1, p = 1, single
   * - 0x8910 with bit 15 inverted
     -
     - 0x0910
     - s = 0, p = 1, single
   * - 0x8910 with bits 0 and 1 inverted
     -
     - 0x8913
     - s = 3, p = 0, double

Field and opcodes
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field bits
     - Meaning
   * - d[1:0]
     - State: 0 INVALID, 1 SHARED, 2 EXCLUSIVE, 3 reserved
   * - d[5:2]
     - Presence vector, one bit per socket 0 to 3
   * - d[7:6]
     - Owner socket
   * - d[10:8]
     - Reserved, carried unchanged

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - ``rq_opcode``
     - Name
     - Effect
   * - 0
     - RD_CUR
     - Read without a directory change
   * - 1
     - RD_SHARED
     - Read for a shared copy
   * - 2
     - RD_OWN
     - Read for ownership
   * - 3
     - RELEASE
     - The requester gives up its copy
   * - 4
     - CLEAR
     - The directory is cleared
   * - 5 to 7
     - reserved
     - No directory change

Next state
----------

In the table, r is the requesting socket and "bit r" is the presence bit of that socket. A row that names no change
keeps the field bits as they were.

.. list-table::
   :header-rows: 1
   :widths: 14 34 14 24 14

   * - Opcode
     - Condition on the decoded field
     - State
     - Presence
     - Owner
   * - RD_CUR, 5 to 7
     - any
     - no change
     - no change
     - no change
   * - RD_SHARED
     - EXCLUSIVE with owner r
     - no change
     - no change
     - no change
   * - RD_SHARED
     - EXCLUSIVE with another owner
     - SHARED
     - the owner's bit and bit r only
     - 0
   * - RD_SHARED
     - INVALID, SHARED or 3
     - SHARED
     - old presence with bit r set
     - 0
   * - RD_OWN
     - any
     - EXCLUSIVE
     - bit r only
     - r
   * - RELEASE
     - clearing bit r leaves no bit set, or EXCLUSIVE with owner r
     - INVALID
     - 0
     - 0
   * - RELEASE
     - otherwise
     - no change
     - old presence with bit r cleared
     - no change
   * - CLEAR
     - any
     - INVALID
     - 0
     - 0

A field in the reserved state 3 is handled like any clean value. It matches no EXCLUSIVE condition, so RD_SHARED makes
it SHARED and RELEASE keeps state 3 unless the presence becomes zero.

The line is changed, and a rewrite follows, when the next field differs from the decoded field, or when a single error
was corrected and CONTROL.scrub is 1 (its reset value). With scrub at 0 a corrected error alone causes no rewrite, and
the DIMM keeps the error until the next real change of that line. A double error leaves the line unchanged. Its response
carries ``rsp_dir_error`` and no rewrite follows.

A rewrite carries the returned 512 data bits unchanged. Its metadata is the returned metadata with bits 15 to 0 replaced
by the codeword of the next field.


Pipelines
=========

Every input is registered at the pin's edge, and every output leaves a register at the edge. The exception is
``rsp_ready`` and ``sr_ready``, which drive the enables of their output stages directly, because a registered ready
would halve the response rate. They have 570 ps at the slow corner (1000 ps less 400 ps outside and 30 ps of setup
uncertainty) to reach about 530 enables.

In the tables, cycle 0 is the cycle in which a transfer is presented at the pins, and the input registers capture it at
the edge that ends cycle 0. Each row gives the work done in that cycle.

Return to response
------------------

This path is taken when ``rsp_ready`` is high and the output stage is free, whether or not older lines wait.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - 0
     - The return is presented at the west pins.
   * - 1
     - The west input registers hold the return. The tag table is read by ``rr_tag`` for the requester, opcode and bank.
       The directory field is decoded and corrected. The data travels east to the slice registers beside each column.
   * - 2
     - The next field and the changed decision are made, and a changed line allocates a CAM entry. The slot is written in
       the tag's bank (eight data macros and the metadata macro). The read-context macro is read at word ``tag`` for the
       launch, and a staged request's context is written into the same word in the same access.
   * - 3
     - The context word leaves the macro, and the response is loaded into the north output registers.
   * - 4
     - The response is presented on ``rsp_``. The bound is 5.

Credit to write data
--------------------

This path is taken when a rewrite waits and the block holds no credit.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - 0
     - ``wc_credit`` is presented at the south pin.
   * - 1
     - The south input register holds the credit. The credit count and the rewrite arbiter choose the rewrite, and the
       bank read is launched.
   * - 2
     - The macros are read, the bank mux selects the bank, and the slice read registers under each column are loaded.
   * - 3
     - The data travels to the south output registers.
   * - 4
     - ``wr_valid`` is presented with the line. The bound is 5.

Snoop
-----

This path is taken when ``sn_ready`` is high and the lookup stage does not hold.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - 0
     - The snoop is presented at the north pins.
   * - 1
     - The north input registers hold the snoop. It is looked up against every PENDING entry and, through a bypass
       comparator, against the entry allocated in the same cycle.
   * - 2
     - A miss loads the ``sr_`` output stage. A hit appends the snoop to the entry's list with one write.
   * - 3
     - A miss is presented on ``sr_`` with ``sr_waited`` low.

A snoop that waited is answered by the release walker after its line's write is granted. The walker answers the snoops
of one line in arrival order at one per cycle. The cycle of the first answer after the grant is to be added from the
RTL.

Figures the testbench reports
-----------------------------

The workload run of the testbench prints three figures that the sign-off limits hold as goals.

.. list-table::
   :header-rows: 1
   :widths: 42 38 20

   * - Line printed
     - Meaning
     - Goal
   * - ``FIGURE lines_per_kcycle N``
     - Responses per 1,000 cycles in the steady-state window
     - at least 1000
   * - ``FIGURE return_to_response_cycles N``
     - Worst uncontended return to response, from cycle 0
     - at most 5
   * - ``FIGURE credit_to_write_cycles N``
     - Worst uncontended credit to ``wr_valid``, from cycle 0
     - at most 5


Flow control and capacity
=========================

Every macro is accessed at most once per cycle. This budget sets the design, and each rule below keeps one macro or one
port within it.

Read context and tags
---------------------

A tag's context stays in the read-context macro from the grant until the tag's response is launched, so no per-line
context is held anywhere else. Each cycle does one of two things with the macro. At a response launch it reads word T
and, if a request is staged and T can be released, writes that request's context into the same word in the same access
and grants T again. The read-first macro makes this one access. In a cycle without a launch it writes a staged request
into a free tag. Sustained traffic at one line per cycle therefore costs one access per cycle.

The directory check needs the requester and opcode in cycle 1, while the macro's one port is kept for the launch. These
five bits and the slot's bank are therefore also kept in a 256-entry register table.

A tag that a rewrite by tag keeps live (see Overflow) is released when that rewrite is granted. Such a tag can only be
granted in a cycle without a launch, so it stays idle through a burst of launches. Throughput does not suffer, because
the tags released at launches carry the traffic.

Slots and banks
---------------

Each tag has two slots, one in each bank. A tag is granted only when one of its two slots is free, and the grant fixes
the bank of the line that returns with it. A return always writes its bank in cycle 2 and never waits, since returns
cannot be stalled. A read for a waiting response or for a rewrite uses a bank that no return writes in that cycle, or
waits one cycle. Where both slots of a tag are free, successive grants alternate banks.

A slot is freed when its response has been launched and, for a changed line, when its data has been read for the
rewrite.

Response order
--------------

Response order to the mesh is free. A new return is launched by bypass whenever the output stage is free, even while
older lines wait. A waiting line is read in a cycle with no bypass and no write to its bank. This keeps one line per
cycle after a mesh stall, and the backlog drains when returns pause.

Buffer capacity
---------------

Lines waiting for the mesh are at most the 256 live tags. A changed line whose response has gone holds a CAM entry until
its data is read for the rewrite. The buffer therefore never holds more than 256 plus ``PENDING_ENTRIES`` lines, which
is 304 of its 512 slots at the default of 48.

Overflow
--------

A changed line that finds no free CAM entry keeps its tag live and is queued for a rewrite by tag (``wr_by_tag``), and
its response is launched as usual. OVERFLOWS counts one. No snoop may be in its lookup stage in or after the cycle in
which an allocation fails, or it would miss the line. Two rules ensure this.

* ``sn_ready`` is low while fewer than three entries are free, because the count falls by at most one per cycle and two
  snoops can already be in flight.
* The lookup stage, including its skid, holds while no entry is free or any rewrite by tag is pending.

A snoop can therefore wait for as long as rewrites by tag wait for credits, which during a long burst depends on the
scheduler. This is the cost of a full CAM, and throughput of lines is not affected.

Snoop queue
-----------

Each list keeps a pre-allocated empty tail word, so an append is one write. One word is reserved for every CAM entry.
The block holds ``sn_ready`` low while the free words are no more than the unallocated entries plus the snoops in
flight. Waiting snoops are thus at most 128 minus ``PENDING_ENTRIES``, which is 80 at the default.

The release walker has priority on the 128x64 macro and on the ``sr_`` output. ``sn_ready`` is low while a walk runs or
``sr_ready`` is low, and the snoops already in flight wait in a two-entry skid at the lookup stage. The walker takes the
granted entries in grant order.

``sn_ready`` is low in any cycle in which one of these holds:

* the core domain is in reset,
* fewer than three CAM entries are free,
* a rewrite by tag is pending,
* the free snoop-queue words are no more than the unallocated entries plus the snoops in flight,
* the release walker runs,
* ``sr_ready`` is low.

Write credits
-------------

``wc_credit`` returns one credit for every cycle in which it is high. The block presents ``wr_valid`` only while it
holds a credit, and the presentation spends it. The counter holds up to 63 and saturates there. A credit beyond 63 is
counted in PROTOCOL as a protocol error and is lost.

Capacities
----------

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Resource
     - Size
     - Rule
   * - Read tags
     - 256
     - Granted in request order, released at launch or at the grant of a rewrite by tag
   * - Line slots
     - 512
     - At most 256 plus ``PENDING_ENTRIES`` in use
   * - CAM entries
     - ``PENDING_ENTRIES``, 48
     - Counted as used from allocation until the walker has finished the entry's list
   * - Snoop-queue words
     - 128
     - One reserved per CAM entry, at most 128 minus ``PENDING_ENTRIES`` waiting snoops
   * - Lookup skid
     - 2 snoops
     - Holds the snoops in flight when ``sn_ready`` falls
   * - Write credits
     - 63
     - Saturating, a further credit is a protocol error


Same-line reads and CAM entries
===============================

The scheduler owns the line addresses. It may keep only one read of a line address from the moment it sends that read to
the DRAM until the block's done report for its return. After a report with ``tg_done_changed`` high, it keeps no read of
that line until the line's rewrite has been presented on ``wr_`` (by address or by tag), and it orders a later read
after that write in its write queue. The block reports every return on ``tg_done`` in cycle 3 after the return was
presented, with the tag and a flag that says whether a rewrite will follow.

Because of this rule a return never finds its own address pending in the CAM, and every return decodes the field that
the DIMM or the write queue holds for it. Returns therefore do not look up the CAM, one address never has two entries,
and an entry never moves to another slot.

A CAM entry has three states.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - State
     - Entered
     - Behaviour
   * - FREE
     - At reset, or when the walker has finished the entry's list
     - Can be allocated
   * - PENDING
     - At allocation, in cycle 2 of a changed return
     - Seen by lookups, including the allocation cycle through the bypass comparator. Offered for a rewrite in
       allocation order.
   * - DRAINING
     - In the cycle in which the line's ``wr_valid`` is presented
     - Masked from lookups from that cycle on. Still counted as used, so it cannot be allocated while its list is walked.

A snoop that reaches its append stage for an entry that became DRAINING in the same cycle is handed to the walker and
answered as waited. Rewrites by address are presented in allocation order. The order of rewrites by tag, and the order
between the two kinds, is free.


Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 34 26 24

   * - Clock
     - Period
     - Setup and hold uncertainty
     - Scan shift period
   * - ``clk_core``
     - 1.0 ns at SS, 0.63 V, 100 C with OCV
     - 30 ps and 10 ps
     - 10 ns
   * - ``clk_fab``
     - 2.0 ns, asynchronous to ``clk_core``
     - 60 ps and 10 ps
     - 10 ns

Setup is checked at the SS corner and hold at SS and FF. The two clocks are asynchronous. The only crossings are the AHB
register handshake and the resets. The handshake passes a request toggle and an acknowledge toggle through ``sync_2ff``
and holds the address and data stable while they cross. Each crossing path is bounded with ``set_max_delay`` of at most
1.0 ns.

Port budgets count from the mean clock arrival at the registers. The time left inside the block sets where the port
registers sit.

.. list-table::
   :header-rows: 1
   :widths: 24 20 20 36

   * - Ports
     - Outside
     - Inside, after uncertainty
     - Consequence
   * - ``rr_`` (west)
     - 450 ps
     - 520 ps
     - Input registers at the west edge
   * - ``sn_``, ``sr_``, ``rsp_`` (north)
     - 400 ps
     - 570 ps
     - Output registers at the north edge, ready inputs to the output enables
   * - ``wr_``, ``wc_``, ``rq_``, ``tg_`` (south)
     - 650 ps
     - 320 ps
     - Registers at the south edge, while the buffer they read sits mid-block
   * - ``ahb_`` (east)
     - 1.0 ns on ``clk_fab``
     - 940 ps
     - AHB slave in the east band

Every port register must sit within the sign-off's port skew of the mean clock arrival.

Resets
------

``rst_core_n`` and ``rst_fab_n`` are active low and asserted asynchronously. Each is released through ``reset_sync`` in
its own domain and also synchronized into the other domain, where it resets that domain's end of the AHB handshake. The
ready outputs ``rq_ready`` and ``sn_ready`` are forced low from the assertion of ``rst_core_n``, not from the next edge.
All other registers reset synchronously from the synchronized reset, so that each can be a scan flop, because ASAP7 has
no scan flop with an asynchronous reset. The synchronous reset is ORed into every ``clock_gate`` enable, so that gated
registers reset too. The macros are not reset, and their contents are ignored until written again.

The table gives what a reset of one domain alone does.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Part
     - ``rst_core_n`` alone
     - ``rst_fab_n`` alone
   * - Core logic
     - Every tag free, buffer empty, CAM empty, snoop lists empty, credits 0, counters 0, CONTROL.scrub 1.
     - Keeps running. Lines, snoops, credits and registers are kept.
   * - Fabric logic
     - The AHB slave keeps running and answers every access with ERROR while it sees the core domain in reset.
     - The AHB slave is reset.
   * - AHB handshake
     - Both ends cleared. An access that was crossing ends with ERROR.
     - Both ends cleared. A register write that was crossing may or may not take effect, and nothing is replayed.
   * - Core ports
     - Ready outputs low at once, valid outputs low from the first ``clk_core`` edge, inputs ignored.
     - No effect.
   * - Work in flight
     - Requests not yet granted, returns, responses and rewrites not yet presented, snoops not yet answered, and credits
       are discarded. Snoops accepted before the reset get no response.
     - The AHB access in progress is abandoned.

No port accepts a transfer while the logic behind it is in reset. The ports that the scheduler and the home agent drive
are closed by ``rq_ready`` and ``sn_ready``, which rise only when the logic behind them is out of reset. Returns and
credits follow grants and ``rq_ready``, so the scheduler sends none into a domain in reset. The AHB slave has no ready
of its own before an address phase, so the fabric starts no access to the block in the two ``clk_fab`` cycles after
``rst_fab_n`` rises, while the slave's reset synchronizer releases.

Each reset must be held low for at least 16 ``clk_core`` cycles and 8 ``clk_fab`` cycles, with both clocks running. Both
figures are 16 ns. The derivation follows.

* Every register of the reset's own domain must see the synchronous reset at an edge. The assertion is asynchronous and
  can miss the first edge, and the clock gates pass the reset enable at the next one, so two edges of the domain's clock
  are needed (2 ns for the core, 4 ns for the fabric).
* The other domain's end of the AHB handshake is reset through that domain's synchronizer, which asserts at once and
  needs the same two edges of the other clock.
* No toggle launched before the assertion may still be in a synchronizer when either end leaves reset. The longest
  crossing is an AHB access: one ``clk_fab`` edge to launch the request toggle, two ``clk_core`` stages to synchronize
  it, two ``clk_core`` cycles for the register access and the acknowledge toggle, two ``clk_fab`` stages to synchronize
  that, and one ``clk_fab`` edge for the response. That is 4 fabric and 4 core cycles, or 12 ns.
* Holding the reset for the whole crossing plus the gated-register edge of each domain gives 15 ns. The specification
  rounds this up to 16 ns, a whole number of periods of both clocks.

The same length holds for ``rst_core_n`` and ``rst_fab_n``, and for both together, because each of them clears both ends
of the crossing. The core pipelines need no more than the first item, since all of their registers reset at the same
edge. Both clocks must run during a reset because each reset clears registers in both domains.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Use
   * - ``func``
     - 0
     - 0
     - Functional operation at 1.0 GHz and 500 MHz
   * - ``shift``
     - 1
     - 1
     - Scan shift at 10 ns on both clocks

The block uses full scan with muxed-D scan flops. There are 16 chains on ``clk_core``, balanced in length, and one
shorter chain on ``clk_fab`` (chain 16). The chains are stitched by placement, and no chain ends on a synchronizer's
first stage. The flops of the two reset synchronizers have asynchronous resets and are not scan flops. ``scan_mode`` is
static and bypasses the reset synchronizers, so that the reset pins act directly in test. The chain lengths are to be
measured after stitching.

Clock gates on the slice registers, the tag-table rows, the CAM entries and the slot state are ``clock_gate`` wrappers
around the ASAP7 integrated clock gate, with ``scan_en`` on the test enable.


Floorplan
=========

Outline
-------

The outline is a rectangle of 1.6 to 1, width to height. The core area is the synthesized cell area plus the macro area,
divided by the starting utilization of 0.53. Utilization counts cells, taps and macros over the core.

.. list-table::
   :header-rows: 1
   :widths: 34 14 22 30

   * - Macro
     - Count
     - Size (um)
     - Area (um\ :sup:`2`)
   * - ``fakeram_256x64``
     - 18
     - 16.72 by 42.0
     - 12,640
   * - ``fakeram7_256x32``
     - 1
     - 8.36 by 42.0
     - 351
   * - ``fakeram7_128x64``
     - 1
     - 16.72 by 21.6
     - 361
   * - Total
     - 20
     -
     - 13,353

With about 9,000 um\ :sup:`2` of cells the core is (9,000 + 13,353) / 0.53 = 42,175 um\ :sup:`2`. The width is the
square root of 1.6 times the area, about 260 um, and the height is about 162 um. The outline is recomputed from the first synthesis
and fixed at RTL freeze. The cell area and the final outline are to be measured.

Columns
-------

Data enters at the west edge and leaves at the north and south, so the line buffer is placed as bit-sliced columns
across the middle of the block. There are nine columns, eight data slices and one metadata column. Each column is a bank
0 macro above a bank 1 macro, 84 um tall in all. The macros have their pins on one long edge, on M4. Data columns are paired
with their pin edges facing a shared channel of about 12 um, with the left macro mirrored, and the metadata column has a
channel of its own. The channels hold the slice write registers, the bank mux and the slice read registers, so that a
slice's bits travel only vertically after the west fan-out.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Width (um)
   * - Four data pairs, each 16.72 + 12 + 16.72
     - 181.8
   * - Metadata column and its channel, 16.72 + 12
     - 28.7
   * - Columns in total
     - 210.5
   * - Left for the west and east bands and the macro halos
     - about 50
   * - Height left above and below the columns, 162 - 84
     - about 78

If the first synthesis gives much less cell area than planned, the west and east bands become narrow. The column
channels or the arrangement must then be redesigned rather than the utilization changed.

Bands
-----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Band
     - Contents
   * - West
     - Input registers, tag table, intake and the read-context macro. The 512-bit fan-out from the west input registers
       to the slice registers is the one long horizontal path, and runs on M6 over the macros.
   * - North
     - Response launch, skid and output registers, the CAM and the snoop-queue macro near the snoop pins.
   * - South
     - Slice-to-edge write pipeline, credit counter and rewrite arbiter, and the request, grant and done logic at its
       west end.
   * - East
     - AHB slave, the clock crossing and the scan ports.

Pins
----

Pins follow the columns. ``rsp_data`` slice k sits above column k, ``wr_data`` slice k below it, and ``wr_meta`` below
the metadata column. ``clk_core`` enters at the middle of a long edge. The kit's default pin layers are M4 on the west
and east edges and M5 on the north and south.

.. list-table::
   :header-rows: 1
   :widths: 14 30 12 44

   * - Edge
     - Ports
     - Pins
     - Room
   * - West
     - ``rr_``
     - 617
     - 162 um at 0.048 um pitch, about one pin in five tracks
   * - North
     - ``sn_``, ``sr_``, ``rsp_``
     - 582
     - 260 um at 0.048 um pitch, 64 pins over each 16.72 um column
   * - South
     - ``wr_``, ``wc_``, ``rq_``, ``tg_``
     - 657
     - 260 um at 0.048 um pitch
   * - East
     - ``ahb_``, ``scan_``
     - 122
     - 162 um
   * - Clocks and resets
     - ``clk_core``, ``clk_fab``, ``rst_core_n``, ``rst_fab_n``
     - 4
     - ``clk_core`` at the middle of a long edge

Power grid
----------

The cell rows use M1 and M2 rails. Straps run on M5 and M6, and M5 also runs over the macros to reach their M4 supply
pins. A mesh on M8 and M9 carries the block's supply pins. Signals stay on M1 to M7. The static drop must stay at or
under 3% per rail. The analysis assumes every macro active, with 1.5 mW for each 256x64 macro and 1.0 mW for the others,
which is 29 mW for the 20 macros. The cell power comes from the activity of the workload run and is to be measured, as
are the strap pitches and the drop itself.

Clock tree
----------

The clock tree is built from the register sinks. The macros' clock pins are taken off the macro tree and hung on the
register tree, so that their arrivals match the flops that launch into them. ``clk_fab`` drives a small tree in the east
band. Skew and insertion delay are to be measured.


Size
====

About 50,000 cells is the planned size, as the synthesized count. Hold buffers that layout adds on the
zero-minimum-delay inputs and at the macro pins come on top of it. The locked ceiling on synthesized cells is 100,000.

The CAM moves the size most. ``PENDING_ENTRIES`` is 48 by default and may be set from 32 to 56 after the first synthesis
to come nearest the planned size. Throughput does not depend on it. The main register groups follow from the widths
above.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Registers
     - Bits
     - Cells
   * - West input registers
     - 617
     - to be measured
   * - Tag table, 256 tags of requester, opcode and bank
     - 1,536
     - to be measured
   * - Slice write and slice read registers, 576 bits each
     - 1,152
     - to be measured
   * - North output registers
     - 538
     - to be measured
   * - South output registers
     - 638
     - to be measured
   * - CAM, 48 entries of address, slot, list head and tail, and state
     - about 2,700
     - to be measured
   * - Synthesized total
     -
     - to be measured

You should expect the comparators, the bank muxes, the slot state and the control around these registers to make up the
rest of the planned size. The cost of one CAM entry is to be measured at the first synthesis and decides the final
``PENDING_ENTRIES``.


Protocol models
===============

Two small Murphi models check the block's protocol before the RTL of the units they cover. The messages model covers the
home agent, the scheduler and the block at the smallest size at which requests collide. It covers read requests and
grants, returns with their done reports, rewrites by address and by tag under credits, and snoops with their responses,
and a message that a state does not expect is an error. The pipeline model follows the directory pipeline cycle by
cycle, with the tag table, the slots, the CAM at its smallest colliding size and the snoop lists, and with only the
stalls and bypasses that this document states. Both check ownership, data, order and deadlock. Their results, what each
leaves out and the decisions their writing required are to be added when the runs are complete.
