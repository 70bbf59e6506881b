=======================
Heron-DIR specification
=======================

Heron-DIR updates the memory directory for one DDR5 channel of a four-socket server processor. The processor has twelve
channels, and each has its own copy of the block. Every 64-byte line on the DIMMs carries 64 metadata bits, and bits 15
to 0 of them hold the line's directory field under its own SEC-DED code. When a read returns, the block decodes the
field, compares it with the requester, sends the data to the mesh and, if the directory must change, keeps the line
until the channel scheduler accepts a full-line rewrite with the new field. A home-agent snoop to a line whose rewrite
is still pending waits until that write is granted.

The block is one flat level, ``heron_dir``, built on ASAP7 with a 1.0 GHz core clock, and a speed grade of the same
block, ``heron_dir_1250``, closes at 1.25 GHz. It has about 46,000 synthesized cells and 20 SRAM macros. Read returns arrive out of order at up to one per cycle, each with 512 data bits, 64 metadata
bits and an 8-bit read tag. One line per cycle is 64 GB/s, above the 51.2 GB/s peak of a DDR5-6400 channel, and the
block sustains one line per cycle while returns and rewrites together stay within the channel's peak (0.8 lines per
cycle at 1.0 GHz, 0.88 at 1.25 GHz).

You will find every port, handshake and register in *Heron-DIR interface*. This document explains how the block works,
how it is laid out and where its sizes come from. Figures that rest on the typical-only timing model of the SRAM macros
are marked as estimates.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Module
     - Function
   * - Intake
     - ``intake``
     - Owns the 256 read tags. Queues read requests from the scheduler, writes their context into the read-context
       macro, grants tags and reports every return. A register table keeps the requester, opcode and buffer bank of
       each tag.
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
     - ``PENDING_ENTRIES`` entries of changed-line address, slot, snoop-list head and tail, and state. A snoop is looked
       up and an entry allocated in one cycle.
   * - Snoop queue
     - ``snoop_queue``
     - Owns the snoop input and the snoop response output. Keeps the waiting snoops of each pending line as a linked
       list in the 128x64 macro, with a free-word pool and a release walker, and contains the CAM.
   * - Mesh port
     - ``mesh_port``
     - Response output register with a bypass and a two-entry skid on valid/ready.
   * - Write port
     - ``write_port``
     - Write credit counter, rewrite arbiter and write request output.
   * - Control and status
     - ``ahb_regs``, ``control_regs``, ``event_counter``
     - 32-bit AHB-Lite slave on the fabric clock, with a toggle handshake into the core domain, where the registers and
       counters are kept.

SRAMs, clock gates, synchronizers and reset synchronizers sit behind the wrappers ``sram_256x64``, ``sram_256x32``,
``sram_128x64``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``. The top module is ``heron_dir``, and its parameter
``PENDING_ENTRIES`` is 56.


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
     - One per bank, at the same word as the slot's data. Bits 15 to 0 hold the new codeword of a changed line.
       Instances ``u_line_buffer.u_meta_b{B}.u_ram``.
   * - Read context
     - ``fakeram7_256x32``
     - 1
     - Word ``tag`` holds the context of the tag's request. Instance ``u_intake.u_context.u_ram``.
   * - Snoop queue
     - ``fakeram7_128x64``
     - 1
     - One word per waiting snoop or list tail. Instance ``u_snoop_queue.u_list.u_ram``.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Word
     - Bits
     - Content
   * - Read context
     - [1:0]
     - Requester
   * -
     - [4:2]
     - Opcode
   * -
     - [16:5]
     - Transaction ID
   * -
     - [31:17]
     - Zero
   * - Snoop queue
     - [7:0]
     - Snoop ID
   * -
     - [14:8]
     - Word of the next snoop in the list, or the list's tail word
   * -
     - [15]
     - Valid, 1 in every written word
   * -
     - [63:16]
     - Zero

Every macro is single-port and takes one access per cycle. Read data appears on ``rd_out`` after the clock edge that
registered the chip enable and address. A write is a plain write and returns the old word on ``rd_out`` (read-first),
and a cycle without chip enable leaves ``rd_out`` unknown. The kit's behavioural models OR each write into the old word,
and the 128x64 shape has only a stub. The project therefore keeps its own model of each shape in ``tb/sram/``, and every
simulation and the sign-off configuration use these models. The kit gives the macros a typical timing view only, so
the constraints derate their delays by 10% at every corner.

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
``rsp_ready`` and ``sr_ready``, which act on their output stages in the same cycle, because a registered ready would
halve the response rate. ``rsp_ready`` reaches the 527 bits of the response register only through the enables of its
nine clock gates and the ``rsp_valid`` register. Both ready inputs have 570 ps at the slow corner (1000 ps less 400 ps
outside and 30 ps of setup uncertainty).

In the tables, cycle 0 is the cycle in which a transfer is presented at the pins, and the input registers capture it at
the edge that ends cycle 0. Each row gives the work done in that cycle, and a register loaded in a row holds its value
in the next one.

Return to response
------------------

This path is taken when the output stage has room and no waiting line is launched in the return's cycle 2.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - 0
     - The return is presented at the west pins.
   * - 1
     - The west input registers hold the return, with the tag also as two one-hot nibbles. The tag table is read for
       the requester, opcode and bank, together with the slot state of the tag in both banks. The field is decoded and
       corrected, CONTROL.scrub is sampled, and the next field and the changed decision are registered. The data moves
       into the slice write registers beside each column.
   * - 2
     - The slot {bank, tag} is written in the eight data macros and the metadata macro, with the new codeword in
       metadata bits 15 to 0. A changed line allocates a CAM entry or, with none free, overflows. The line is launched by
       bypass. The read-context macro is read at word ``tag``, and a re-grant of the tag writes the next request's
       context in the same access. The grant and the done report are loaded into the south registers.
   * - 3
     - ``tg_done`` is presented, with any grant of cycle 2 on ``tg_``. The bypassed data waits in the bypass registers
       beside the columns and the context word on the macro output. Both enter the response register or the skid.
   * - 4
     - The response is presented on ``rsp_``. The bound is 5.

Waiting line to response
------------------------

A return waits in its slot when, in its cycle 2, the output stage has no room or a waiting line is launched ahead of
it. L is the cycle in which it is launched.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - L
     - The slot's bank is read and the read-context macro is read at word ``tag``.
   * - L+1
     - The bank mux selects the data, and the line enters the response register or the skid.
   * - L+2
     - The response is presented on ``rsp_``.

Output stage
------------

The output stage is the response register and a two-entry skid behind it. A launch is allowed only while the response
register, the skid entries and a line launched in the previous cycle hold at most two lines between them, so that the
stage can always take the line that arrives. An arriving line goes straight into the response register when that
register is free or taken in the same cycle and the skid is empty. Otherwise it enters a free skid entry. When both
skid entries are full, the older one leaves first. ``rsp_valid`` changes only in a cycle in which the register is empty
or ``rsp_ready`` is high.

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
     - The credit input register holds the credit. The rewrite arbiter chooses the rewrite, its bank read is launched,
       the credit is spent and the slot is freed.
   * - 2
     - The macros are read, the bank mux selects the bank, and the slice read registers under each column are loaded.
   * - 3
     - The data travels to the south output registers.
   * - 4
     - ``wr_valid`` is presented with the line. A rewrite by address is granted, and its CAM entry leaves the
       lookups. The bound is 5.

A return that writes the chosen bank in cycle 1 delays the read by one cycle, and ``wr_valid`` then follows in cycle
5.

Request to grant
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - 0
     - The request is presented and taken while ``rq_ready`` is high.
   * - 1
     - The request input register holds it, and it is written into the request queue.
   * - 2
     - At the head of the queue, the request can be granted at a launch or from a free tag. Its context is written into
       the read-context macro in the same cycle.
   * - 3
     - The grant is presented on ``tg_``.

The request queue holds four requests. ``rq_ready`` is registered, and it is high only if a request taken in that
cycle will still fit. In each cycle the queued requests, plus the one in the input register, plus one more if
``rq_ready`` is high, less one if a grant is made, must come to at most three for ``rq_ready`` to be high in the next
cycle. ``rq_ready`` is ANDed with the ``rst_core_n`` pin.

Snoop
-----

This path is taken when the lookup stage does not hold.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - 0
     - The snoop is presented at the north pins and taken while ``sn_ready`` is high.
   * - 1
     - The lookup register holds the snoop. It is looked up against every PENDING entry not granted in cycle 1 and,
       through a bypass comparator, against the entry allocated in cycle 1.
   * - 2
     - In the append stage a miss loads the ``sr_`` output register. A hit on an entry that is still PENDING and not
       granted in cycle 2 writes one macro word, and the entry's tail moves to a spare word. A hit on an entry granted
       in cycle 2 or earlier is handed to the release walker.
   * - 3
     - A miss is presented on ``sr_`` with ``sr_waited`` low.

Release walker
--------------

G is the cycle in which a line's ``wr_valid`` is presented by address. The walker takes the entries in allocation
order, which is also the order of their grants.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Work
   * - G
     - The entry is masked from lookups. It becomes DRAINING in the next cycle.
   * - G+1
     - An entry with an empty list is released and is FREE from G+2. A snoop handed over from the append stage to an
       empty list is loaded into the ``sr_`` register. Otherwise the walker loads the list's head and tail words.
   * - G+2
     - The first list word is read. A handed-over snoop of an empty list is presented.
   * - G+3
     - The first word leaves the macro and its answer is loaded, and the next word is read.
   * - G+4
     - The first answer is presented with ``sr_waited`` high. The answers follow one per cycle while ``sr_ready`` is
       high.
   * - G+3+k
     - For a list of k snoops, the walker releases the entry. A snoop handed over to this entry is answered next.
   * - G+4+k
     - The entry is FREE.

The walker has priority on the 128x64 macro and on the ``sr_`` output. While ``sr_ready`` is low, up to two walker
answers wait behind the output register, and the walker reads a word only when that buffer has room for its answer.

Figures the testbench reports
-----------------------------

The workload run of the testbench prints three figures that the sign-off limits hold as goals. The table gives the
figures of the RTL simulation.

.. list-table::
   :header-rows: 1
   :widths: 34 36 14 16

   * - Line printed
     - Meaning
     - Goal
     - Measured
   * - ``FIGURE lines_per_kcycle N``
     - Responses per 1,000 cycles in the steady-state window
     - at least 1000
     - 1000
   * - ``FIGURE return_to_response_cycles N``
     - Worst uncontended return to response, from cycle 0
     - at most 5
     - 4
   * - ``FIGURE credit_to_write_cycles N``
     - Worst uncontended credit to ``wr_valid``, from cycle 0
     - at most 5
     - 4


Flow control and capacity
=========================

Every macro is accessed at most once per cycle. This budget sets the design, and each rule below keeps one macro or one
port within it.

Read context and tags
---------------------

A tag's context stays in the read-context macro from the grant until the tag's response is launched, so no per-line
context is held anywhere else. Each cycle does one of two things with the macro. At a response launch it reads word T
and, if a request is queued and T can be granted again, writes that request's context into the same word in the same
access. The read-first macro makes this one access. In a cycle without a launch it writes a queued request into a
free tag. Sustained traffic at one line per cycle therefore costs one access per cycle.

The directory check needs the requester and opcode in cycle 1, while the macro's one port is kept for the launch. These
five bits and the slot's bank are therefore also kept in a 256-entry register table.

Tag choice
----------

At a launch with a request queued, the launched tag is granted again. Its new bank is the other bank if that slot is
free. Otherwise it is the same bank, if that slot is free once the line has left, which holds for an unchanged line and
for a waiting line whose rewrite data has already been read. A tag whose line overflowed the CAM is not granted at its
launch.

In a cycle without a launch, the head request gets the free-tag candidate. That is the lowest-numbered tag that is not
outstanding, not held for a rewrite by tag, and has at least one free slot. The candidate is registered and kept until
it is used, and the next pick skips the tag just granted. When both slots of the candidate are free, its bank comes
from a toggle that flips at every such grant.

A tag held for a rewrite by tag is released in the cycle its rewrite is presented. It can then be granted only from
the free-tag candidate, in a cycle without a launch, so it stays idle through a burst of launches. Throughput does not
suffer, because the tags released at launches carry the traffic.

Slots and banks
---------------

Each tag has two slots, one in each bank, and the grant fixes the bank of the line that returns with it. A slot is
marked in use for a rewrite in cycle 2 of a changed line and freed when the rewrite read of its data is launched. The
slot of a line waiting for the mesh is protected by its tag, which stays outstanding until the launch.

Each bank takes one access per cycle, given in this order.

#. The return in its cycle 2 always writes its bank, since returns cannot be stalled.
#. Then one rewrite read, on a bank that no return writes in that cycle. Rewrites by tag go first, bank 0's candidate
   before bank 1's, and then the oldest rewrite by address. A rewrite read needs a credit, held or in the credit input
   register.
#. Then one waiting-line read, with room in the output stage. In a cycle with a return in its cycle 2 it is the
   candidate of the other bank. In a cycle without one it is bank 0's candidate unless bank 0 has the rewrite read,
   and then bank 1's.

Waiting lines
-------------

Response order to the mesh is free, and a waiting line goes ahead of a new return. In a cycle with room in the output
stage, a waiting line is launched when its bank's candidate is present and neither the return in its cycle 2 nor a
rewrite read uses that bank. The return of that cycle then waits in its slot, exactly as if the output stage had had no
room. It still writes its bank, is reported on ``tg_done``, allocates a CAM entry or overflows, and keeps a double error
for its response. The read-context access of the cycle belongs to the launched line, with its re-grant, and the
return's context stays in the macro until its own launch. A return that finds no line ready to launch is launched by
bypass, so with no line waiting every return is launched by bypass while the output stage has room.

Each bank keeps one waiting-line candidate and picks the next round robin, the next waiting tag above the previous
candidate, wrapping at 255. After a launch the next candidate is picked in the following cycle, so a bank launches
waiting lines at most every other cycle, and the two banks interleave.

A waiting line's wait is bounded while the output stage has room in every cycle, which it has while ``rsp_ready``
stays high. For a line T that waits in bank b, two facts bound its wait.

* Bank b launches at most 255 other lines before T. Each candidate is the next waiting tag above the one before, and T
  is waiting, so the candidates rise to T with at most one wrap and pass every other tag at most once.
* Bank b lacks a candidate only in the cycle after each of its launches, and in T's first waiting cycle when the bank
  held no other waiting line. That is at most 256 cycles of T's wait.

A turn of bank b is a cycle in which any return in its cycle 2 writes the other bank and no rewrite read uses bank b.
With returns at one per cycle, every turn of bank b is a cycle with a return, in which only bank b can launch, so bank b
launches at every turn at which its candidate is present. T therefore leaves by the 512th turn of its bank. When the
returns alternate between the banks and no rewrite read uses bank b, every second cycle is a turn and the candidate is
present at each, so T leaves within about 512 cycles of the end of the stall, two for each of at most 256 launches. This
assumes that returns reach both banks. A return's bank is set at its grant, as the other bank of the tag's last slot
when that slot is free, but the scheduler chooses the order of the returns, and T cannot leave during a run of returns
that all write its bank, however long the run.

At the channel's peak of DDR5-6400, returns and rewrites together average at most 0.8 lines per cycle, so at least one
cycle in five has neither a return in its cycle 2 nor a rewrite read. In such a free cycle bank 0's candidate is
launched if present, and bank 1's otherwise.

* T in bank 0 leaves by the 512th free cycle of its wait. At most 256 free cycles find bank 0 without a candidate, and
  bank 0 launches in all the others, at most 256 lines with T.
* T in bank 1 leaves by the 1,022nd free cycle of its wait. At most 256 free cycles find bank 1 without a candidate, and
  bank 1 launches in at most 256 of the others, T included. Bank 0 takes the rest, at most 510 lines. At most 255 of
  them wait when T starts, and a return is stored in bank 0 only when bank 1 launches in a return cycle, at most 255
  times before T.

At one free cycle in five the wait is therefore at most 2,560 cycles in bank 0 and 5,110 cycles in bank 1. These figures
leave out the launches in return cycles, so they are loose. They assume that the average of 0.8 holds over the wait
itself, which the channel's peak ensures only over a window long enough to smooth the scheduler's bursts. The
``waiting_lines`` run of the testbench stalls the mesh for 100 cycles under returns at one per cycle, releases it, and
measures each line's wait from its return to its response, the stall included. With returns at one per cycle and
recycled tags the longest wait was 548 cycles, and with returns at four in every five cycles and then at a random 80% it
was 286 cycles (seed 1). The run fails if any wait exceeds 5,110 cycles. The same run of the 1.25 GHz grade, at a
0.8 ns core clock and a 2.003 ns fabric clock, measured 625 and 322 cycles. The cause of the difference from the 1.0
GHz grade's figures was not traced.

Buffer capacity
---------------

Lines waiting for the mesh are at most the 256 live tags. A changed line whose response has gone holds its slot until
its data is read for the rewrite, and holds a CAM entry or a by-tag queue place. The buffer never holds more than 256
plus ``PENDING_ENTRIES`` lines, which is 312 of its 512 slots.

Overflow
--------

A changed line that finds no free CAM entry keeps its tag held and is queued for a rewrite by tag (``wr_by_tag``), and
its response is launched as usual. OVERFLOWS counts one. ``cam_has_free`` is registered, so an allocation in cycle t
that takes the last free entry makes it low in t+1. The by-tag pending flag (STATUS bit 24) is high from the cycle after
the failed allocation through the cycle in which the last rewrite by tag is presented.

No snoop may be looked up in or after the cycle in which an allocation fails, until the line's rewrite by tag has been
presented, or it would miss the line. Two rules ensure this.

* ``sn_ready`` is low while fewer than three entries are free, because the count falls by at most one per cycle and two
  snoops can already be in flight.
* The lookup stage, with its skid, holds while no entry is free or a rewrite by tag is pending.

A snoop can therefore wait for as long as rewrites by tag wait for credits, which during a long burst depends on the
scheduler. This is the cost of a full CAM, and the line throughput is not affected.

Write credits
-------------

``wc_credit`` returns one credit for every cycle in which it is high. A credit is counted one cycle after its pin
cycle, from the credit input register, and is spent when a rewrite read is launched, three cycles before its
``wr_valid``. A credit in the input register can be spent in the same cycle. In a cycle with both an incoming credit
and a launch, the count stays as it is.

The counter holds up to 63. When 63 credits are held and a credit arrives in a cycle without a launch, that credit is
lost and PROTOCOL counts one. STATUS bits 21 to 16 give the counter, which leaves out a credit still in the input
register.

Capacities
----------

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Resource
     - Size
     - Rule
   * - Read tags
     - 256
     - Granted in request order, released at launch or when a rewrite by tag is presented
   * - Request queue
     - 4
     - ``rq_ready`` keeps room for every request that can still arrive
   * - Line slots
     - 512
     - At most 256 plus ``PENDING_ENTRIES`` in use
   * - CAM entries
     - ``PENDING_ENTRIES``, 56
     - Counted as used from allocation until the walker has finished the entry's list
   * - Snoop-queue words
     - 128
     - One tail word per CAM entry, at most 128 minus ``PENDING_ENTRIES`` (72) waiting snoops
   * - Lookup skid
     - 2 snoops
     - The lookup register and one skid register
   * - Walker answers
     - 2
     - Behind the ``sr_`` output register
   * - Output stage
     - 3 lines
     - The response register and two skid entries
   * - Write credits
     - 63
     - Saturating, a further credit is a protocol error


Snoop side
==========

Lookup stage and skid
---------------------

The lookup stage is the lookup register and one skid register. The skid fills only when the lookup holds and a snoop
arrives, and a held lookup is made in the first cycle in which the hold ends. Every hold drops ``sn_ready`` in the next
cycle, so no snoop arrives while the skid is full. The lookup holds while any of these is true:

* the append stage cannot take the snoop,
* no CAM entry is free,
* a rewrite by tag is pending,
* ``sr_ready`` is low,
* the walker is busy.

The walker is busy while it is not idle, while answers wait in its buffer, while a DRAINING entry or an entry granted
in that cycle holds snoops, and while the append stage holds a hit on an entry that is no longer PENDING.

Append stage
------------

The append stage holds one looked-up snoop. A miss goes to the ``sr_`` register when the register is free or taken in
that cycle and no walker answer is waiting or arriving. A hit on a PENDING entry writes the snoop's ID and the spare
word's number into the entry's tail word, unless the walker reads the macro in that cycle, and the spare word becomes
the tail. A hit on an entry that is no longer PENDING is answered by the walker with ``sr_waited`` high, right after
that entry's list, and the walker does not release the entry while the append stage holds such a hit.

Queue words
-----------

At reset, words 0 to ``PENDING_ENTRIES`` minus 1 are the tail words of entries 0 to ``PENDING_ENTRIES`` minus 1. An
allocated entry opens its list on its tail word, and a released entry keeps its last tail word, so every entry always
owns exactly one tail word. The other 72 words form a free pool, kept as a bitmap, and the lowest free word is
prefetched as the spare. The walker returns each word to the pool as it reads it. STATUS bits 14 to 8 count the waiting
snoops, which are the pool words in use, and leave out the tail words.

Snoop ready
-----------

``sn_ready`` is registered and ANDed with the ``rst_core_n`` pin. It is low in cycle t+1 when one of these is true in
cycle t:

* the entries in use plus the allocation of cycle t are more than ``PENDING_ENTRIES`` minus 3, where an entry released
  in cycle t still counts,
* a rewrite by tag is pending,
* the free pool words are no more than the snoops in flight, which are those in the lookup register, the skid and the
  append stage, plus one while ``sn_ready`` is high,
* the walker is busy,
* ``sr_ready`` is low.

So ``sn_ready`` falls one cycle after its cause. After a core reset it first rises in the second cycle after the
synchronized reset ends.

CAM interface
-------------

The CAM offers the oldest PENDING entry not yet taken for a rewrite, from registers. An entry allocated in cycle t is
offered from t+1, and after a take in t the next entry is offered in t+1. The entries form a ring in allocation order,
and rewrites by address are offered, granted and released in that order.


Same-line reads and CAM entries
===============================

The scheduler owns the line addresses. It may keep only one read of a line address from the moment it sends that read to
the DRAM until the block's done report for its return. After a report with ``tg_done_changed`` high, it keeps no read of
that line until the line's rewrite has been presented on ``wr_`` (by address or by tag), and it orders a later read
after that write in its write queue. The block reports every return on ``tg_done`` in cycle 3 after the return was
presented, with the tag and a flag that says whether a rewrite will follow.

Because of this rule a return never finds its own address PENDING in the CAM, and every return decodes the field that
the DIMM or the write queue holds for it. Returns therefore do not look up the CAM, and an entry never moves to another
slot.

A CAM entry has three states.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - State
     - Entered
     - Behaviour
   * - FREE
     - At reset, or in the cycle after the walker has released the entry
     - Can be allocated
   * - PENDING
     - At allocation, in cycle 2 of a changed return
     - Seen by lookups, in the allocation cycle through the bypass comparator. Offered for a rewrite in allocation
       order.
   * - DRAINING
     - In the cycle after the line's ``wr_valid`` is presented
     - Masked from lookups from the ``wr_valid`` cycle on. Still counted as used, so it cannot be allocated while its
       list is walked.

One line can have one PENDING and one DRAINING entry at the same time. Once a rewrite has been presented, the scheduler
may read the line again, and a changed return of it allocates a new entry while the old one still drains. Lookups match
only PENDING entries, so a new snoop waits on the new entry. The walker finishes the old list first, because it takes
the entries in allocation order. STATUS bits 6 to 0 count PENDING and DRAINING entries.

Rewrites by address are presented in allocation order, and the RTL presents rewrites by tag ahead of them. The order
between the two kinds is free.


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
and holds the address, write data and read data stable while they cross. ``clk_fab`` may stop outside a reset, between
AHB accesses. The core domain is not affected.

Constraints
-----------

The constraints are kept by mode in ``constraints/``. Both modes use the same clocks, uncertainties, drivers, loads and
derates, and differ in the clock periods, the case analysis and the port budgets.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - ``func``
     - ``shift``
   * - ``scan_mode``, ``scan_en``
     - Held at 0
     - Held at 1
   * - ``rst_core_n``, ``rst_fab_n``
     - No input delay. Bounded to 1.0 ns by a maximum delay that ignores clock latency, with no hold check.
     - Held at 1, because the tester keeps both resets inactive while the chains shift
   * - Paths between the clocks
     - Bounded to 1.0 ns in both directions by a maximum delay that ignores clock latency, with no hold check
     - The same
   * - Cells and nets
     - Derated by 5% early and late
     - The same
   * - SRAM macros
     - Derated by 10% early and late
     - The same
   * - Inputs and outputs
     - Driven by ``BUFx4_ASAP7_75t_L`` and loaded with 5 fF
     - The same

Sign-off counts 15 timing exceptions over both modes. The five case analyses above cover no endpoint of their own.
The endpoint counts in the table come from sign-off's exceptions check in the closure run, whose record
(``runs/2026-12-23-closure.rst``) lists the endpoints by register, and they add up to 810. The flop
``core_reset_first_n``, added later, puts one more asynchronous reset pin under the maximum delay from the reset pins.
In the release 1.7 run (``runs/2026-12-26-release-1.7.rst``) the exceptions cover 816 endpoints on ``heron_dir`` and
810 on ``heron_dir_1250``.

.. list-table::
   :header-rows: 1
   :widths: 30 12 30 28

   * - Exception (line in ``heron_dir.func.sdc``, and in ``heron_dir.shift.sdc``)
     - Endpoints in each mode
     - Endpoints
     - Reason
   * - Maximum delay of 1.0 ns from ``clk_fab`` to ``clk_core`` (94, 76)
     - 162
     - The core-side control registers that an AHB write loads (``read_data``, ``scrub``, the four event counters,
       32 bits each where wide) and the first stage of the request synchronizer
     - The request toggle crosses through ``sync_2ff``, and the address, data and write flag it qualifies are held
       stable until the acknowledge, so only their settling time counts
   * - Maximum delay of 1.0 ns from ``clk_core`` to ``clk_fab`` (97, 79)
     - 33
     - ``ahb_hrdata`` (32 bits) and the first stage of the acknowledge synchronizer
     - The acknowledge toggle crosses through ``sync_2ff``, and the read data it qualifies is held stable until the next
       request
   * - No hold check from ``clk_fab`` to ``clk_core`` (99, 81)
     - 162
     - The same endpoints as the maximum delay from ``clk_fab``
     - The clocks are asynchronous, so no edge pairing exists
   * - No hold check from ``clk_core`` to ``clk_fab`` (101, 83)
     - 33
     - The same endpoints as the maximum delay from ``clk_core``
     - The clocks are asynchronous, so no edge pairing exists
   * - Maximum delay of 1.0 ns from ``rst_core_n`` and ``rst_fab_n`` (106, func only)
     - 15
     - The asynchronous reset pins of the eight reset synchronizer flops, ``rq_ready`` and ``sn_ready``, and five gate
       inputs where the reset pins meet ``scan_mode`` and the ready outputs
     - The pins assert asynchronously and are released through ``reset_sync``, so they carry no input delay
   * - No hold check from ``rst_core_n`` and ``rst_fab_n`` (108, func only)
     - 15
     - The same endpoints
     - The release is synchronized inside the block, and the pins have no clock to pair a hold check with

Each exception covers only the paths of its crossing or its reset pins. None is a blanket exception, and none matches
no path.

Port budgets count from the register nearest the mean clock arrival of all registers of a clock, and every minimum
delay is zero. The functional
budgets follow, and in ``shift`` every port has 4.0 ns of the 10 ns period. The time left inside the block sets where
the port registers sit.

.. list-table::
   :header-rows: 1
   :widths: 28 18 20 34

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
     - Registers at the north edge, ready inputs to the output enables
   * - ``wr_``, ``wc_``, ``rq_``, ``tg_`` (south)
     - 650 ps
     - 320 ps
     - Registers at the south edge, while the buffer they read sits mid-block
   * - ``ahb_`` (east)
     - 1.0 ns on ``clk_fab``
     - 940 ps
     - AHB slave in the south-east corner
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 500 ps
     - 470 ps on ``clk_core``, 1,440 ps on ``clk_fab``
     - Scan ports on the east edge

Every port register must sit within the sign-off's port skew of the mean clock arrival.

Resets
------

``rst_core_n`` and ``rst_fab_n`` are active low and asserted asynchronously. Each is released through ``reset_sync`` in
its own domain two edges after the pin rises, and is also synchronized into the other domain, where it resets that
domain's end of the AHB handshake. The ready outputs ``rq_ready`` and ``sn_ready`` are ANDed with the ``rst_core_n``
pin, so they fall at the assertion and not at the next edge. The other registers reset synchronously from the
synchronized reset, so that each can be a scan flop, because ASAP7 has no scan flop with an asynchronous reset. The
synchronous reset is ORed into every ``clock_gate`` enable, so that gated registers reset too. The macros are not
reset, and their contents are ignored until written again.

A synchronizer asserts its outputs without a clock edge, so in the other domain, which keeps running, the assertion is
taken by one register before the handshake reads it: ``core_reset_seen`` in ``clk_fab`` and ``fab_in_reset`` in
``clk_core``. Registers that read the assertion directly could take it at different edges when it lands just before one.
The only other register that takes it is ``ahb_hreadyout``, at an edge that would end a waiting access. If it takes the
assertion there, it stays low, and the slave ends the access with ERROR at the next edge, whatever ``core_reset_seen``
took. ``core_reset_seen`` is the second stage of a reset chain of its own, whose first stage ``core_reset_first_n`` is
cleared by ``rst_core_n`` at once and feeds nothing else. So the fabric side leaves reset at the edge where the
synchronizer releases, and takes an assertion at an edge even in the cycle after that release. The fields of the held request and the read data are cleared by no reset, because the other end can take them
until it sees the reset. The core end takes no request while ``fab_in_reset`` or its own reset is high.

The table gives what a reset of one domain alone does.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Part
     - ``rst_core_n`` alone
     - ``rst_fab_n`` alone
   * - Core logic
     - Every tag free, buffer empty, CAM empty, snoop lists empty, credits 0, counters 0, CONTROL.scrub 1.
     - Keeps running. Lines, snoops, credits, CONTROL and the counters are kept.
   * - Fabric logic
     - The AHB slave keeps running. It answers with ERROR every transfer that it accepts while it sees the core domain
       in reset, and a transfer still waiting when that reset appears.
     - The AHB slave is reset. From the first ``clk_fab`` edge of the reset, ``ahb_hreadyout`` is 1 and ``ahb_hresp``
       0.
   * - AHB handshake
     - Both ends cleared.
     - Both ends cleared. A register write that was crossing may or may not take effect, and nothing is replayed.
   * - Core ports
     - Ready outputs low at once, valid outputs low from the first ``clk_core`` edge, inputs ignored.
     - No effect.
   * - Work in flight
     - Requests not yet granted, returns, responses and rewrites not yet presented, snoops not yet answered, and credits
       are discarded. Snoops accepted before the reset get no response.
     - The AHB access in progress is abandoned.

The fabric side sees the core domain in reset from the first ``clk_fab`` edge after ``rst_core_n`` falls through the
second ``clk_fab`` edge after it rises. An assertion within the setup time of the first edge can be taken at the next
one instead. An address phase taken at the first edge waits one cycle and is then ended with ERROR, one taken at any
later edge through the second edge after the rise is answered with ERROR at once, and one taken at the third edge after
the rise completes. An access waiting for the core domain at the second edge after the fall is ended with ERROR, and so
is one whose wait would have ended at the first edge. *Heron-DIR interface*, section AHB and the resets, gives each
case.

A fabric reset alone stops the core end of the handshake at the second ``clk_core`` edge after ``rst_fab_n`` falls. At
the first edge ``fab_in_reset`` takes the assertion, and a request already seen is applied whole at that edge. At the
second edge the request synchronizer and the acknowledge are cleared, and from then no request is taken and they are
held cleared, through the third ``clk_core`` edge after ``rst_fab_n`` rises.

No port accepts a transfer while the logic behind it is in reset. The ports that the scheduler and the home agent drive
are closed by ``rq_ready`` and ``sn_ready``, which first rise in the second cycle after the synchronized core reset
ends. Returns and credits follow grants and ``rq_ready``, so the scheduler sends none into a domain in reset. The AHB
slave has no ready of its own before an address phase. The fabric domain's reset ends two ``clk_fab`` cycles after
``rst_fab_n`` rises, so the fabric starts no access before then. An access in the first cycle after that completes
normally.

Each reset must be held low for at least 16 ``clk_core`` cycles and 8 ``clk_fab`` cycles, with both clocks running. Both
figures are 16 ns. The derivation follows.

* Every register of the reset's own domain must see the synchronous reset at an edge. The assertion is asynchronous and
  can miss the first edge, and the clock gates pass the reset enable at the next one, so two edges of the domain's clock
  are needed (2 ns for the core, 4 ns for the fabric).
* The other domain's end of the AHB handshake is reset through that domain's synchronizer and one register. The
  register can miss the first edge, and the end is cleared at the edge after the one that takes it, so three edges of
  the other clock are needed (3 ns in the core, 6 ns in the fabric).
* No toggle launched before the assertion may still be in a synchronizer when either end leaves reset. The longest
  crossing is an AHB access: one ``clk_fab`` edge to launch the request toggle, two ``clk_core`` stages to synchronize
  it, at most two ``clk_core`` cycles for the register access and the acknowledge toggle, two ``clk_fab`` stages to
  synchronize that, and one ``clk_fab`` edge for the response. That is 4 fabric and 4 core cycles, or 12 ns.
* Holding the reset for the whole crossing plus the gated-register edge of each domain gives 15 ns. The specification
  rounds this up to 16 ns, a whole number of periods of both clocks.

The same length holds for ``rst_core_n`` and ``rst_fab_n``, and for both together, because each of them clears both ends
of the crossing. The core pipelines need no more than the first item, since all of their registers reset at the same
edge. Both clocks must run during a reset because each reset clears registers in both domains. The testbench holds each
reset for 16.07 ns and runs ``clk_fab`` at 2.003 ns, so that the clocks drift against each other.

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
     - Functional operation at 1.0 GHz (1.25 GHz in ``heron_dir_1250``) and 500 MHz
   * - ``shift``
     - 1
     - 1
     - Scan shift at 10 ns on both clocks

The block uses full scan with muxed-D scan flops. Every flop except the eight flops of the four reset synchronizers and
the first stage of ``core_reset_seen`` is swapped for its ASAP7 scan twin (``SDFHx1`` to ``SDFHx3``) after the
floorplan. The synchronizer flops have asynchronous resets, for which the kit has no scan flop. The scan twin has only
an inverted output, so every chain stage inverts, and a shift test must expect that. ``scan_mode`` is static and
bypasses the reset synchronizers, so that the reset pins act directly in test.

The chains are stitched after global placement, by location, along a serpentine over strips of 20 rows from the south
edge. With 56 CAM entries there are 12,574 scan flops, in 16 chains of 782 or 783 flops on ``clk_core`` and one chain of
52 flops on ``clk_fab`` (chain 16). No chain ends on a flop that takes its D input from the other clock, so no scan
output follows an asynchronous input. ``scan_en`` reaches every scan flop and clock gate through a buffer tree.

Clock gates on the slice registers, the response and skid registers, the tag-table rows, the CAM entries and the slot
state are ``clock_gate`` wrappers around the ASAP7 integrated clock gate, with ``scan_en`` on the test enable.


Speed grades
============

The block is built in two speed grades from the same RTL. ``heron_dir`` runs ``clk_core`` at 1.0 GHz, and
``heron_dir_1250`` at 1.25 GHz for channels up to DDR5-8800, whose 70.4 GB/s peak one line per cycle exceeds only at
the faster clock (80 GB/s). The two grades behave identically at every port, cycle by cycle, so both latencies stay at
4 cycles. They share the outline, every pin's layer, shape and position, the modes, the scan chains, the power grid and
the routing layers, so that you can exchange one grade's abstract for the other's.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - ``heron_dir``
     - ``heron_dir_1250``
   * - ``clk_core`` period at SS, 0.63 V, 100 C
     - 1.000 ns
     - 0.800 ns
   * - ``clk_core`` setup and hold uncertainty
     - 30 ps and 10 ps
     - 30 ps and 10 ps, since jitter does not scale with the period
   * - ``rr_`` input delay (45% of the period)
     - 450 ps, 520 ps inside
     - 360 ps, 410 ps inside
   * - ``sn_``, ``sr_``, ``rsp_`` delays (40%)
     - 400 ps, 570 ps inside
     - 320 ps, 450 ps inside
   * - ``wr_``, ``wc_``, ``rq_``, ``tg_`` delays (65%)
     - 650 ps, 320 ps inside
     - 520 ps, 250 ps inside
   * - ``ahb_``, other ports, ``shift`` mode
     - 1.0 ns on ``clk_fab``, 0.5 ns, 4.0 ns
     - The same
   * - Macro power for the static drop
     - 1.5 mW per 256x64, 1.0 mW per other macro
     - 1.875 mW and 1.25 mW, scaled with the clock
   * - Line rate at one line per cycle
     - 64 GB/s
     - 80 GB/s
   * - Functional constraints
     - ``constraints/heron_dir.func.sdc``
     - ``constraints/heron_dir_1250.func.sdc``
   * - Shift constraints
     - ``constraints/heron_dir.shift.sdc``
     - The same file, since both clocks shift at 10 ns in either grade
   * - Design description and sign-off configuration
     - ``design.json``, ``signoff/heron_dir.toml``
     - ``designs/heron_dir_1250.json``, ``signoff/heron_dir_1250.toml``
   * - Build folder
     - ``build/heron_dir``
     - ``build/heron_dir_1250``

The neighbours of the block, the mesh stop and the channel scheduler, run on the same core clock, so each interface
keeps its share of the cycle and its budget scales with the period. The time inside the block is the period less the
outside delay and the setup uncertainty.

The 1.25 GHz grade is synthesized at 0.8 ns with LVT cells, like the 1.0 GHz grade. Its layout repairs may swap cells
to SLVT on paths that miss, and the SLVT share is counted after every stage against the 28% bound. The 1.0 GHz grade
uses no SLVT cell. Both grades insert their fillers by threshold voltage.

The 1.25 GHz grade's floorplan places the macros as the 1.0 GHz grade's does and copies every signal pin from the 1.0
GHz grade's floorplan, so that a netlist that pulls pins elsewhere cannot move them. Its sign-off compares its pins,
their order along each edge and its outline with the 1.0 GHz grade's routed design of the same build.

The outline was sized at 53.32% utilization from the 1.0 GHz grade's 6,990 um\ :sup:`2` of synthesized cells. The 1.25
GHz grade may use up to 15% more synthesized cell area in the same core, which is 56.05% at the floorplan, and its
routed utilization should stay near the 1.0 GHz grade's 59%. The floorplan check holds each grade to its own bound.
In the release 1.1 run the 1.25 GHz grade used 53.43% at the floorplan and, after routing and repair, 22,874
um\ :sup:`2` of cells and macros, 59.5% of the core, against 22,831 um\ :sup:`2` (59.4%) for the 1.0 GHz grade.

The 1.25 GHz grade closed with the RTL as it stands. Synthesized at 0.8 ns, the paths that the 1.0 GHz netlist
would have missed at that period (the return-stage valid to the tag-table row clock gates, the event counters, the CAM
lookup to the snoop append) placed with 66 ps or more to spare, and the mesh port's skid-valid fan-out and the scan
ports, which missed after placement, met after the repair that follows the clock tree. No chain end was moved and no
clock skew was scheduled. The run record ``runs/2026-12-23-grade-1250-first-layout.rst`` has the paths by class at each
stage. In the release 1.7 run the worst setup path at sign-off runs from ``u_intake.free_tag[4]`` to
``u_intake.free_tag[0]``, at +41.9 ps, and the worst hold is ``scan_in[16]`` into the scan input of an AHB read data
register at FF, at +3.6 ps.

The testbench derives the fabric period from the core period unless it is given, and would run ``clk_fab`` at 1.6 ns
with a 0.8 ns core clock. Every run of the 1.25 GHz grade therefore sets the fabric period to 2.003 ns, 0.15% slower
than the 2.0 ns target, so that the phase between the two clocks drifts through every crossing cycle as it does in the
1.0 GHz grade's runs. The AHB and crossing runs of that grade see a clock ratio of about 2.5.


Functional ECO eco1
===================

A double error in a directory field is counted in UNCORRECTABLE, but the count does not tell software which line was
hit, so the line can be neither scrubbed nor retired. Both grades therefore gain a log of the first double error since
the log was last cleared, with the line's address, the read tag and the requesting socket. The change is made as a
functional ECO on each grade's routed database, so that nothing that has closed moves. The ECO'd grades are the
levels ``heron_dir_eco1`` and ``heron_dir_1250_eco1``. *Heron-DIR interface*, section Registers of the ECO levels,
gives the registers and their rules, and the ID changes to 0x48445232 so that software can tell that the log is
present.

Logic
-----

The log lives in the module ``error_log`` inside ``control_regs``. It is loaded by ``uncorrectable_event``, the event
that counts one in UNCORRECTABLE, at the same edge. A return presented in cycle 0 has its double error registered in
cycle 2, and the intake raises the event in cycle 3, while the intake's return registers hold that return only in
cycle 2. The return's address, tag and requester are therefore staged for one cycle, so that they line up with the
event. The requester is not registered anywhere in cycle 2, so the intake's return stage gains ``return2_requester``,
loaded from the tag-table read that the directory check uses in cycle 1.

The ECO adds 88 flops: 2 for the requester's return stage, 42 staging flops (32 address, 8 tag, 2 requester) and 44
log flops (32 address, 8 tag, 2 requester, valid and more). Every one is a scan flop with a synchronous reset from the
core reset. The two new words of the read multiplexer and the new ID are merged in after the released multiplexer of
``read_data``: the released multiplexer gives 0 at offsets 0x01C and 0x020, so the new words are ORed in, and ID's two
low bits are inverted when ID is read.

How the ECO is made
-------------------

The grade's RTL, testbench, reference model and scripts do not carry the change, so that make rebuilds each grade's
routed database as the grade alone makes it. ``eco/eco1/`` holds the change:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``rtl.patch``
     - The RTL change: ``error_log.sv``, the requester's return stage in ``intake.sv``, the ID and read multiplexer in
       ``control_regs.sv``, and the wiring in ``ahb_regs.sv`` and ``heron_dir.sv``
   * - ``bench.patch``
     - The matching change of the testbench and the reference model
   * - ``reset_bench.patch``
     - The new ID in the four-state reset bench
   * - ``log_patch.sv``
     - The patch logic that the ECO stage adds to the routed database

``make eco1-source`` applies the three patches to a copy of ``rtl/``, ``tb/``, ``model/`` and ``tests/`` under
``build/eco1/src``. The ECO levels' design descriptions, ``designs/heron_dir_eco1.json`` and
``designs/heron_dir_1250_eco1.json``, name that copy, so their bench, coverage and mutant checks run on the patched
sources. The copy is synthesized for each level with the grade's constraints into ``build/LEVEL/1_synth.v``, and
sign-off proves the ECO'd netlist equal to it.

The patch logic ``log_patch`` holds ``error_log``, the requester's return stage and the merge into ``read_data``. Its
inputs are existing nets of the routed database, most of them the QN outputs of named registers, so they arrive
inverted, and it rebuilds the core reset and the handshake reset from the reset synchronizers' outputs and the reset
and ``scan_mode`` pins. It is synthesized on its own with the grade's cells and period.

The ECO stage, ``flow/eco1.tcl``, runs on the grade's ``6_final.odb`` as make rebuilds it, in this order:

#. The routed design is extracted and timed, and the fillers are taken out. Every remaining cell, the spares
   included, is a start cell, whose master, place, orientation and status are written to
   ``build/LEVEL/eco1_start_cells.txt``.
#. Each input of the patch is found by query: a register by its RTL name, a pin behind its input buffer, and the
   tag-table read of the requester as the first net that every row's ``requester_q`` bit reaches, whose cone holds no
   other register. The sense of the timing arcs from a row's QN tells whether that net carries the requester or its
   complement. Every register output and pin is tapped through a buffer placed beside its driver, so that a released
   path sees only one more buffer input, and the reset synchronizer's output in particular keeps its load.
#. The patch's cells and nets are made, each flop as its scan twin under the name that the patched RTL's synthesis
   gives it, and ``read_data``'s D pins are moved to the patched next state.
#. The requester's return stage is placed at the tag-table read, in the west band, and the rest beside the core-side
   control registers in the south-east corner, so that the hop from the intake's return registers to the staging
   flops is one register-to-register path. The new cells are legalized on free sites with every start cell locked.
#. Each new flop is clocked from a free leaf of the ``clk_core`` tree and takes its scan enable from the leaf's
   nearest sink. The leaf is the one whose nearest sink is closest, with 5 um added for each new flop that it already
   holds, and a leaf takes at most eight, so that the log's flops stay near the south-east corner's leaves and no
   clock stub grows long enough to reach the slew limit. Leaves behind clock gates, on ``clk_fab`` and clocking a port register are
   passed over, and so are the spare flops, which are on no leaf and are never used by this ECO.
#. The new flops are shared out over the 16 core chains so that the chains stay within one flop of each other. Each
   chain takes its share at the link nearest the log, never after its last flop, through a buffer beside the entry
   flop and back through a buffer beside its last new flop, so that no released flop drives the long wire.
#. The nets whose pins changed lose their wires, and the edit is routed incrementally, globally and in detail.
#. The edit is extracted. Slew, setup and hold are repaired with every start cell marked do-not-touch, so only
   buffers and new cells change. The mark is cleared afterwards only on the cells that the stage marked, so the
   spare gates and ties keep their own. The new repair cells are legalized with every other cell locked, routed
   incrementally, and the rows are filled again.

The stage checks the start cells against its list and stops if one has moved, changed master or status, or gone, and
runs the spare check against the grade's spare list. ``make start-check`` runs the same check on the level's final
database, and sign-off plants a moved start cell as a fault of each ECO level. Sign-off's ``frozen``
check then compares the final layout with the grade's routed DEF, with placement, pins, pin order and outline kept.
Fill cells are not start cells for that check: it passed both with the fill taken out of the final layout and with
new fill placed in it.

Budgets
-------

Every target of the grade stands for its ECO level, since each ECO level's locked limits include its grade's. The
ECO's own targets are that no start cell moves and none is removed, and that at most 600 cells are added, 1% of the
placed cells. The chains must stay within one flop of each other, so the core chains hold 788 flops, two of them 789,
against 782 and 783 before.

In the release 1.7 run (``runs/2026-12-26-release-1.7.rst``) the stage added 394 cells to the 1.0 GHz grade and 388 to
the 1.25 GHz grade, and moved, resized or removed no start cell, spares included. Sign-off timed the 1.0 GHz level at
+60.1 ps of setup and +3.2 ps of hold at FF, and the 1.25 GHz level at +36.6 ps and +3.6 ps. The worst clock slew is at
a flop of the log, 29.0 and 29.8 ps at TT against the limit of 60 ps. The first ECO run, on the bases without
spares, is recorded in ``runs/2026-12-24-eco1.rst``.

The new flops are clocked from free leaves only. A leaf that clocks a port register takes none, because the new sinks
delay the leaf's edge and would move that port's timing. In the release 1.7 run the levels' timing models differ from
the grades' by at most 0.9 ps at 1.0 GHz and 1.0 ps at 1.25 GHz (clock to output of ``wr_valid`` at SS in both) at the
sample ports of the view check.


Spare cells
===========

A change found after the base layers are made can only be made in the metal layers, with gates that are already in
the layout. Both grades therefore hold groups of spare cells in their base, and the ECO levels are made on those
bases, so that a metal-only ECO can start from any of the four levels.

Groups
------

Every group holds the same 15 cells, all LVT, so that a fix finds each kind of gate near any point:

.. list-table::
   :header-rows: 1
   :widths: 22 10 28 40

   * - Cell
     - Count
     - Names (``spare_gN_``)
     - Use in a fix
   * - SDFHx1
     - 2
     - ``flop_0``, ``flop_1``
     - A register bit or a delay stage, able to join a chain in metal
   * - NAND2x1, NOR2x1
     - 2 each
     - ``nand_0``, ``nand_1``, ``nor_0``, ``nor_1``
     - Decode and gating
   * - AOI22x1, OAI22x1
     - 1 each
     - ``and_or_invert``, ``or_and_invert``
     - A load enable or a 2-to-1 select
   * - XOR2x1
     - 1
     - ``xor``
     - A compare or parity bit
   * - INVx2
     - 2
     - ``inverter_0``, ``inverter_1``
     - Senses
   * - BUFx4
     - 2
     - ``buffer_0``, ``buffer_1``
     - A long or heavily loaded net
   * - TIELOx1, TIEHIx1
     - 1 each
     - ``tie_low``, ``tie_high``
     - The group's ties, from which a fix reconnects an input

Every input of a group, the flops' D, SI, SE and CLK included, is tied to the group's TIELO on the net
``spare_gN_low``, so that a spare flop is no clock sink, never toggles and loads no tree. Outputs are left
unconnected. A spare flop is on no scan chain until a fix uses it, so the chains keep their length and balance. One
group covers 1.95 um2 of rows. The electrical checks pass with one TIELO driving the 30 inputs of its group.

Count and spread
----------------

No row site may lie more than 20 um (Manhattan) from the nearest complete group, where the distance to a group is the
largest distance from the site to any of its cells, so that every kind of gate in that group is within the bound. The
rows are split by the macros into the west band, the north and south bands, the column channels, the metadata
channel, the 16-row street between the banks and the south-east corner, so a grid over the core would put most of its
points on macros and leave the channels and the street out. The groups are placed by a cover of the rows instead.

``scripts/spares.py cover`` samples every row at 1.08 um and takes candidate centres on every fourth row at 2.16 um,
at least 1.5 um from a row's end. It picks centres greedily, the candidate that reaches most of the points still
open first, until every point lies within 16.5 um of a centre, and then drops centres whose points all lie within
reach of others. The 16.5 um leave 1.3 um for the group's own size about its centre, 0.5 um for the spacing of the
points and 1.7 um for legalization. A cover to exactly 20 um would need 76 groups. On the floorplan of both grades,
whose rows are equal, the cover gives 111 groups:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Groups
     - 111
   * - Cells
     - 1,665
   * - Area
     - 216.9 um2, 0.56% of the core
   * - Share of the placed cells
     - 2.7%

.. figure:: images/spares.svg

   Spare groups (red) of the 1.0 GHz grade over the macros (dark), with the 20 um reach of each group's centre.
   ``make spare-map`` draws it with ``scripts/spare_map.py`` from the level's final DEF and spare list.

How they are placed
-------------------

The place stage creates the groups after global placement and scan stitching and before the design repair, at the
cover's centres in three rows, and they are legalized with the rest. The spare gates, the ties and the tie nets are
set do-not-touch, so that the repair can neither size, buffer nor remove them. The spare flops are left free, because
a do-not-touch flop stops the clock tree builder. Once legalized, every spare is FIRM, so the clock tree, routing and
repair stages, which legalize only PLACED cells, place their buffers around them. The place stage writes the spare
list ``build/LEVEL/4_place.spares.csv``, and each level's views carry it as ``heron_dir.spares.csv`` (instance,
master, location and orientation), written from the signed-off database for the next fix.

Every script that collects scan flops, clock sinks or leaves passes over the spares by name, because they are on no
chain and no tree: the place stage's flop sort, the floorplan and scan check, the scan shift simulation, the clock
report and the ECO stage. Each still fails on a functional flop off a chain. The outline is fixed, so the floorplan
utilization is still computed from the synthesized netlist, and the spares show only in the placed and routed
utilization and in the cell counts. The SLVT share counts them among all cells and is also given without them.

Checks
------

The spare check, in ``flow/spares.tcl``, runs at the end of the place, clock tree, route, repair and eco1 stages and
on every level's final database in ``make signoff-scripts``. It counts the spares by group and master, compares each
with the place stage's list, and fails on a spare that is missing, moved, resized, connected to anything but its
group's tie, or no longer FIRM and, for gates and ties, do-not-touch. ``scripts/spares.py distance`` then measures
every row site against the complete groups and fails on a site beyond 20 um. Sign-off plants a moved spare and a
spare input on a functional net as faults of every level, and the check must fail on each.

Equivalence, structure and the other sign-off checks were run with the spares in place and raised no objection to the
dangling gates or the unclocked flops, so the configurations carry no entry for them.


Metal-only ECO eco2
===================

Software that handles UNCORRECTABLE and the eco1 log cannot test its handler, because no double error can be made on
demand. The eco1 levels therefore gain an injection register. Software arms it, the next read return is counted and
logged as a double error, and the register disarms itself. The new levels are ``heron_dir_eco2``, made on
``heron_dir_eco1``, and ``heron_dir_1250_eco2``, made on ``heron_dir_1250_eco1``. *Heron-DIR interface*, section
Registers of the ECO levels, gives ERROR_INJECT at 0x024, the new ID 0x48445233 ("HDR3") and every rule in cycles.

The injection is report-only. The injected return's data, response, ``rsp_dir_error``, directory update and rewrite
are as without it, so you can run the test on a live system without losing any line's directory state. Corrupting the
field of a rewrite instead was rejected. The block never rewrites a line whose field has a double error, so the
corrupted line would keep its error on the DIMM, and the home agent would lose the directory state of whichever line
happened to change next.

The change is made in the metal and via layers alone, with the spare cells in the grades' bases. The eco1 levels' base
layers are taken as made.

Logic
-----

The patch adds one flop, 30 gates and three repeaters to the eco1 logic, 34 spare cells in all (``eco/eco2/inject_patch.v``).

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Part
     - Logic
     - Place
   * - Decode
     - Word offsets 9 (ERROR_INJECT) and 0 (ID) from the crossed offset ``request_offset``
     - Beside the control registers in the south-east corner
   * - Write strobe
     - ``access``, ``request_write`` and offset 9
     - South-east corner
   * - Armed flop ``u_ahb_regs.u_control.inject_armed``
     - In order of priority: cleared by the synchronous core reset, loaded with ``request_wdata`` by the strobe,
       cleared by the intake's ``return2_valid``
     - South-east corner
   * - Inject term
     - Armed and ``return2_valid``, ORed into the D input of ``u_intake.uncorrectable_event``
     - At the event register, which is placed in the south-east corner beside the event counters
   * - Return-stage valid
     - ``return2_valid`` carried from the intake's return stage through three spare BUFx4 repeaters
     - About 240 um, from the west band to the south-east corner
   * - Read data bit 0
     - Armed at offset 9, and 1 at offset 0, ORed into the D input of ``read_data[0]``
     - South-east corner

The OR sits at the event register's D input and not where the counter and the log take the event. The counter and the
log take it on two nets (the released net and eco1's tap), no register by the south-east corner holds the return in
cycle 3, and the counter paths were a tight class at 1.25 GHz. The OR follows the synchronous reset that the event
register's D cone already holds, so the inject term is gated by the core reset too. The term into ``read_data[0]`` is
gated by ``access``, which the link reset holds low, as the register's load is.

eco1 inverts ID bits 1 and 0 when ID is read, which turns "HDR1" into "HDR2". For "HDR3" bit 1 keeps that inversion and
bit 0 returns to its released value, so the offset 0 term sets bit 0 of the read data again.

How the ECO is made
-------------------

The grades' RTL, testbench, reference model and scripts do not carry the change, and neither does ``eco/eco1/``, so
that make rebuilds the grades and the eco1 levels as they alone make them. ``eco/eco2/`` holds the change:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``rtl.patch``
     - The RTL change of the eco1-patched sources: the armed register, decode and read term in ``control_regs.sv``,
       the inject term in ``intake.sv``, and the wiring in ``ahb_regs.sv`` and ``heron_dir.sv``
   * - ``bench.patch``
     - The matching change of the testbench and the reference model
   * - ``reset_bench.patch``
     - The new ID in the four-state reset bench
   * - ``inject_patch.v``
     - The patch logic as a gate-level netlist of the spare masters alone (SDFHx1, NAND2x1, NOR2x1, AOI22x1, OAI22x1,
       XOR2x1, INVx2, BUFx4, TIELOx1, TIEHIx1)

``make eco2-source`` applies eco1's three patches and then eco2's three to a copy under ``build/eco2/src``. The design
descriptions ``designs/heron_dir_eco2.json`` and ``designs/heron_dir_1250_eco2.json`` name that copy, and the copy is
synthesized for each level into ``build/LEVEL/1_synth.v``, which the final netlist must equal.

The ECO stage, ``flow/eco2.tcl``, runs on the eco1 level's ``6_final.odb`` as make rebuilds it:

#. Every cell, the fill included, is a start cell, and its master, place, orientation and status are written to
   ``build/LEVEL/eco2_start_cells.txt``.
#. Each patch cell is mapped onto the unused spare of its master that is nearest to the pins that the cell connects.
   The used spare keeps its name (``spare_gN_KIND``), because sign-off's frozen check counts a renamed cell as one
   removed and one added. The stage writes the used spares to ``build/LEVEL/eco2_used_spares.txt``.
#. Do-not-touch is cleared on the used spares and on their tie nets, because the database refuses to reconnect either
   while it is marked. The used spares' inputs are taken off their tie nets and connected, the D pins of
   ``u_intake.uncorrectable_event`` and ``read_data[0]`` move to the patch's outputs, and the tie nets are marked
   again. Every other spare stays tied, FIRM and protected.
#. The armed flop gets its clock and its place on a chain, as the next section gives.
#. The changed nets lose their wires and are routed incrementally, globally and in detail, with the fill in place.
#. The edit is extracted and timed. A hold or slew problem is fixed with a spare buffer or a pair of spare inverters,
   or by the route, never with a new cell.

No tap buffer can be added, so the patch reads the resets, ``scan_mode`` and the held request from the outputs of
eco1's tap buffers in the south-east corner, and no released register or reset synchronizer gains a load from them.
Only ``request_wdata`` and ``return2_valid`` are read at their registers' outputs.

The floorplan and scan check, the scan shift simulation, the clock report and the spare check pass over the spares by
name. On an eco2 level they read the stage's list through ``USED_SPARES`` and pass over unused spares only, so that
the used flop counts as a functional scan flop and clock sink. The spare list in each eco2 level's views marks the
used spares and the groups that are no longer complete, so that the next fix maps onto neither.

Clock and scan of the armed flop
--------------------------------

The armed flop is clocked from a free leaf of the ``clk_core`` tree. The leaf must not be behind a clock gate, and it
must not clock a port register, because a new sink delays the leaf's edge and would move that port's timing. The
stage also passes over every leaf that took an eco1 flop, because the eco1 levels' worst clock slew is at a flop of
the log, so the leaf takes one new sink in all. The stage reports the leaf and its slew at SS, and the clock
report counts the armed flop among the sinks.

In both eco1 levels 14 core chains hold 788 flops and chains 0 and 1 hold 789, and chains 0 to 3 pass the south-east
corner. The armed flop joins the nearest of the chains that hold 788 flops, so that the core chains stay within one
flop of each other. Joining chain 0 or 1 would make it 790 long, which the floorplan and scan check fails. The armed flop
never follows a chain's last flop, because its D input comes from the fabric clock's held write data and no chain may
end on a flop fed from the other clock. The leaf and the link are chosen together: the two flops of the link must sit
on one free leaf, and the armed flop takes that leaf and the first flop's scan enable, so neither scan hop crosses a
skew. On a first run the armed flop joined the link nearest to it, across two leaves, and its scan input missed hold
at FF by 2.0 ps (``runs/2026-12-24-eco2.rst``).

What may change
---------------

The eco1 level's base layers are kept as made. Every cell and every fill cell keeps its master, place, orientation
and status, and no cell is added, removed, moved or resized. M8 and M9, with the vias between them, stay as they are.
Only the wires and vias on M1 to M7 of the nets that the stage changes, and of the neighbours that the router moves
around them, may differ from the eco1 level.

Timing
------

The logic has two register-to-register hops, and each must fit one core cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - Hop
     - From
     - To
     - Path
   * - Long
     - ``u_intake.return2_valid`` in the west band
     - D of ``u_intake.uncorrectable_event`` and of the armed flop, in the south-east corner
     - About 240 um through three spare BUFx4, then the inject term and the OR, or the clear term of the armed flop
   * - Local
     - The armed flop, and the handshake registers that give ``access``
     - D of the armed flop, the event register and ``read_data[0]``
     - A few gates within the corner

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Budget
     - 1.0 GHz
     - 1.25 GHz
   * - ``clk_core`` period
     - 1,000 ps
     - 800 ps
   * - Setup uncertainty
     - 30 ps
     - 30 ps
   * - Left for clock to output, repeaters, wire, gates and setup, all derated by 5%
     - 970 ps
     - 770 ps

eco1's staging hop covers the same distance, from the intake's return registers to the staging flops beside the
control registers, and met in one cycle at both grades with repair buffers placed where the tool chose
(``runs/2026-12-24-eco1.rst``). Here the repeaters can only be spares. Every row site lies within 20 um of a complete
group, so each of the three repeaters can sit within about 20 um of its point on an even split of the route, and no
segment is much longer than 100 um. The inject term and the OR add a few gate levels in front of the event register.

The paths from the held fabric data (``request_offset``, ``request_write``, ``request_wdata``) into the armed flop
and ``read_data[0]`` cross from ``clk_fab``. They are bounded by the 1.0 ns maximum delay from ``clk_fab`` to
``clk_core``, as for the other control registers, at both grades. The armed flop becomes one more endpoint of that
exception, and no exception is added.

Levels and targets
------------------

Each eco2 level is configured in its own ``signoff/LEVEL.toml``, which includes the locked
``signoff/heron_dir_eco2.limits.toml`` or ``signoff/heron_dir_1250_eco2.limits.toml``. These hold the grade's limits
unchanged, so every target of the grade stands. The level's ``[frozen]`` table starts from the eco1 level's routed DEF
and keeps the base layers, pins, pin order and outline, and the layers M8, V8 and M9. Equivalence is proved between
the final netlist and the synthesized eco2-patched RTL. ``make signoff`` builds and signs off every level, the eco2
levels among them.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target of an eco2 level
     - Bound
   * - Cells added, removed, moved and resized
     - 0 each
   * - M8, V8 and M9
     - Unchanged
   * - Nets rerouted
     - 2 E, as derived below

The nets that the stage edits are counted as E = P + T + D + C + S + G:

.. list-table::
   :header-rows: 1
   :widths: 10 70 20

   * - Term
     - Nets
     - Count
   * - P
     - Nets driven by the used spares, the repeaters included, which had no net before
     - one per used spare
   * - T
     - Existing nets that the patch reads and that gain a load (the eco1 tap buffers' outputs, and the outputs of
       ``request_wdata`` and ``return2_valid``)
     - from the patch
   * - D
     - Old D nets of ``u_intake.uncorrectable_event`` and ``read_data[0]``, which lose their D pin and feed the OR
     - 2
   * - C
     - The clock leaf that gains the armed flop
     - 1
   * - S
     - The chain link that now enters the armed flop, and the scan-enable net that it joins
     - 2
   * - G
     - Tie nets of the groups that gave a spare, which lose the used spares' inputs
     - one per group used

A repair that uses a spare buffer or inverter adds its nets to the count. The margin lets the router move one neighbour
for every net that the stage edits, so the bound is twice the count. The stage reports E as the nets that it routes.
The bound in each level's configuration is 136, twice the 68 nets that both levels routed in the first eco2 runs
(``runs/2026-12-24-eco2.rst``). In the release 1.7 run the stage routed 68 nets in each level, so 2 E is 136
there. Sign-off counts every net whose wiring differs from the start, the new nets included.

The spare check on an eco2 level knows the used spares from the stage's list. It fails on any other spare that moved
or lost its tie or protection, and on a used spare that moved. It reports the groups left complete and the largest
distance from a row site to a complete group, which the ECO may raise above 20 um.

Results
-------

The figures come from sign-off and the eco2 stage's reports in the release 1.7 run
(``runs/2026-12-26-release-1.7.rst``), in which both eco2 levels passed sign-off.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``heron_dir_eco2``
     - ``heron_dir_1250_eco2``
   * - Spares used, by master
     - NAND2x1 12, NOR2x1 8, INVx2 4, XOR2x1 3, BUFx4 3, AOI22x1 2, OAI22x1 1, SDFHx1 1, from 10 groups
     - the same, from 10 groups
   * - Nets edited by the stage (E)
     - 68
     - 68
   * - Bound on nets rerouted (sign-off configuration), and 2 E
     - 136, and 136
     - 136, and 136
   * - Nets rerouted
     - 83 (34 new, 49 existing)
     - 86 (34 new, 52 existing)
   * - Cells added, removed, moved and resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Long hop, setup slack at SS
     - +589.4 ps
     - +411.4 ps
   * - Level, worst setup at SS and hold at FF and SS
     - +60.1, +3.2 and +14.1 ps
     - +34.9, +3.6 and +15.0 ps
   * - Armed flop, its clock leaf, and the leaf's worst clock slew at SS
     - ``spare_g21_flop_0``, ``clknet_leaf_358_clk_core``, 43.6 ps
     - ``spare_g30_flop_0``, ``clknet_leaf_179_clk_core``, 34.1 ps
   * - Core chain lengths
     - 789 on chains 0, 1 and 2, 788 on the rest
     - the same
   * - Spare groups left complete
     - 101 of 111
     - 101 of 111
   * - Largest distance from a row site to a complete group
     - 73.7 um
     - 65.3 um


Floorplan
=========

The figures in this section come from the trial synthesis and the placement at the SS corner of the block with 56 CAM
entries.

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

The synthesized netlist has 7,012.8 um\ :sup:`2` of cells, so the core is (7,012.8 + 13,352.6) / 0.53 = 38,425.2
um\ :sup:`2`. The width is the square root of 1.6 times the area, rounded to the 0.054 um site, and the height is the
width over 1.6, rounded to the 0.27 um row.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Core
     - 247.968 by 154.980 um, 1.600 to 1
   * - Margin around the core
     - 1.08 um (four rows) above and below, 1.728 um on each side
   * - Die
     - 251.424 by 157.140 um, 1.600 to 1
   * - Utilization at the floorplan
     - 53.38% (20,512.3 um\ :sup:`2` of cells, taps and macros over 38,430.1 um\ :sup:`2`)
   * - Utilization after placement
     - 56.86%

Columns
-------

Data enters at the west edge and leaves at the north and south, so the line buffer is placed as bit-sliced columns
across the block. There are nine columns, one metadata column and eight data slices. Each column is a bank 0 macro
above a bank 1 macro, with a street of 16 rows (4.32 um) between them, 88.32 um tall in all. The macros have their pins
on one long edge, on M4.

The metadata column is the westmost, with a channel of its own on its west side. Slices 0 to 7 follow from west to east
in four pairs, (0, 1) to (6, 7). In each pair the left macro is mirrored (MY) and the right one is not (R0), so that
both pin edges face a shared channel. The channels hold the slice write registers, the bank mux and the slice read
registers, so that a slice's bits travel only vertically after the west fan-out.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Width (um)
   * - Metadata channel and column, 12.096 + 16.72
     - 28.82
   * - Four data pairs, each a 1.08 gap, 16.72 + 12.096 + 16.72
     - 186.46
   * - Columns in total, on the site grid
     - 215.30
   * - West band, the rest of the core width
     - 32.67

The columns end flush with the east edge, so there is no east band. With the plan's band widths an east band would be
narrower than the 14 um that rows need to get taps. The fabric logic takes the south-east corner instead, and all spare
width goes to the west band. The south band is 33.21 um and the north band 33.45 um tall.

Macros outside the columns
--------------------------

The read-context macro sits in the north-west corner, mirrored (MY) so that its pins face east towards the intake,
which leaves the west edge below it free for the ``rr_`` pins. The snoop-queue macro sits in the north-east corner
(R0) under the snoop pins, with its pins facing west towards the CAM. Both are set one site below the top edge of the
core.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Band
     - Contents
   * - West
     - Input registers, tag table, intake and the read-context macro. The 512-bit fan-out from the west input registers
       to the slice registers is the one long horizontal path, and runs over the macros.
   * - North
     - Response launch, bypass, skid and output registers, the CAM and the snoop-queue macro near the snoop pins.
   * - South
     - Slice-to-edge write pipeline, the request, grant and done logic at its west end, and the credit counter and
       rewrite control with the AHB slave and the crossing at its east end.

Pins
----

Pins follow the columns. Pins on the west and east edges are on M4 and pins on the north and south edges on M5, at
least two tracks apart. ``clk_core`` and ``rst_core_n`` enter at the middle of the south edge, so that the clock tree
and the reset tree start from the centre of a long edge.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Edge
     - Pins
     - Placement
   * - West
     - 617
     - ``rr_``, below the read-context macro.
   * - North
     - 582
     - ``rsp_data`` slice k above column k, and the other ``rsp_`` pins over the metadata column and 7.5 um to each
       side. ``sn_`` and ``sr_`` over the snoop-queue macro, from the middle of slice 7 to the east end, which leaves
       slice 7 of ``rsp_data`` the west half of its column.
   * - South
     - 659
     - ``wr_data`` slice k below column k, and ``wr_meta`` below the metadata column and 7.5 um to each side. ``rq_``
       and ``tg_`` under the west band. ``wr_valid``, ``wr_by_tag``, ``wr_tag``, ``wr_addr`` and ``wc_credit`` under
       the last column pair. ``clk_core`` and ``rst_core_n`` at the middle.
   * - East
     - 124
     - ``ahb_``, ``clk_fab`` and ``rst_fab_n`` beside the south band. ``scan_`` between the columns and the snoop-queue
       macro.

The write control and credit pins sit at the east end because a grant updates the CAM and the snoop pool count in the
cycle in which ``wr_valid`` is presented. With those pins at the west end, the path from ``wr_valid`` to the snoop
pool count missed by 26 to 91 ps after placement on all five seeds tried. At the east end all of them met.

Keep-outs and taps
------------------

Every macro has a halo of 1.08 um, in which no row or cell is placed. Tap cells are placed every 25 um, and the tap
cell also serves as the endcap, so that the rows of about 10 um in the column channels still get a tap at each end.
The 56-entry floorplan has 3,780 endcaps and 1,257 taps.

Global placement is timing driven without cell padding, at a target density of 0.62. With one site of padding, one of
five seeds missed timing by 106 ps. Fencing the CAM and changing the split between the north and south bands did not
help.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 56

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - Rails along the cell rows
   * - M5
     - 0.12
     - 5.4
     - Straps over the core and the macros, where they meet the macros' M4 supply pins
   * - M6
     - 0.288
     - 5.4
     - Straps
   * - M7
     - 0.544
     - 10.8
     - Straps that join M6 to M8, because M6 and M8 both run horizontally
   * - M8
     - 1.6
     - 10.8
     - Mesh to the die edge, which carries supply pins
   * - M9
     - 1.6
     - 21.6
     - Mesh to the die edge, which carries supply pins

The default via arrays from M6 upwards put cuts closer than the cut spacing rules allow, so those connections have an
explicit cut pitch of 0.34 by 0.08 um from M6 to M7, 0.08 um from M7 to M8 and 0.114 um from M8 to M9. The kit gives M8
and M9 no resistance, so the flow sets one for the drop analysis. Signals stay on M1 to M7.

The static drop must stay at or under 3% per rail. The analysis assumes every macro active, with 1.5 mW for each 256x64
macro and 1.0 mW for the others, which is 29 mW for the 20 macros. The cell power comes from the activity of the workload
run. With twice the pitches of M5 to M8 the cells in the macro band dropped 3.4%, so the pitches were halved. The
closure run's layout drops 0.95% on VDD and 0.97% on VSS (6.6 and 6.8 mV of 0.7 V at the typical corner, with 114.9 mW
of workload power). The SRAM models give typical power only, so the figure is an estimate.

Clock tree
----------

The clock tree is built from the register sinks. The tree builder would put the macros on a tree of their own, balanced
apart from the registers. Their clock pins are therefore taken off the tree, and each macro gets a leaf of its own,
driven by a copy of the buffer that drives the nearest register leaf, on the same input net and beside the macro's clock
pin. Each macro is so clocked with the registers in its own channel, which launch into its inputs and capture its
outputs. The skew bound keeps the port registers well inside the port skew that the port budgets allow around the mean
arrival. On the signed-off layout of the release 1.7 run the mean insertion delay of ``clk_core`` is 240.5 ps at SS,
the skew over its registers 28 ps, the port registers lie within 15 ps of the mean arrival, and the clock slew is
24 ps.

Placed timing
-------------

After placement at the SS corner, with ideal clocks and the 5% derate, the worst setup slack is +10.6 ps and the total
negative slack is 0. This figure is an estimate, because the macro paths rest on the typical-only timing model of the
SRAM macros, derated by 10%.


Compact derivative heron_dir_compact
====================================

The next chip that carries the block runs its channels at the 1.0 GHz grade's clock and gives the block a slot of the
released width with 15% less area. ``heron_dir_compact`` is that derivative. It is a new base, laid out from synthesis,
with the function of ``heron_dir_eco2``: the error log and the error injection, ID 0x48445233 ("HDR3"). The ECOs roll
into its netlist, which is synthesized from the eco1- and eco2-patched copy with the 1.0 GHz grade's settings and
constraints. Its register map and every port's cycle behaviour are the eco2 levels' (*Heron-DIR interface*, section
Registers of the ECO levels), and its bench is the eco2-patched bench at the 1.0 GHz grade's clocks.

Area is the target because power has little left to give. On the full-rate workload the 1.0 GHz grade takes 115.4 mW
at the typical corner, and 86.6 mW of it is the macros, 57.6 mW from their timing views, which charge every clock edge
whatever the enable, and 29 mW that the drop analysis adds. The standard cells take 28.8 mW, nearly all of it dynamic
(scan flops 11.7, clock tree 6.3, other buffers 7.7, logic 2.7 and clock gates 0.4 mW), with 0.09 mW of leakage among
them, so a change of threshold voltage could recover no more than that. The released outline, by contrast, was sized at
53% and routes at 60%, and its north and south bands are mostly empty.

The derivative keeps the clocks, modes, both SDC files, the port budgets, the scan structure, the macros and their
orientation rules, the line-buffer columns with their channels and street, the spare-group cover rule, the layer rules,
the power grid and every other target of the 1.0 GHz grade. Its locked limits are that grade's with the die area
changed. The outline targets of the requirements, 1.6 to 1 and 53% starting utilization, stay with the six released
levels, and the derivative's outline is its own target.

Outline
-------

The width stays at the released 251.424 um, so that the line-data pins (``rsp_data``, ``wr_data`` and ``wr_meta``),
which sit over their columns, keep their x positions and layers. The core height is cut to 486 rows, with the released
margins of four rows above and below and 32 sites on each side.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - ``heron_dir`` (released)
     - ``heron_dir_compact``
   * - Core, in sites and rows
     - 4,592 by 574
     - 4,592 by 486
   * - Core
     - 247.968 by 154.980 um, 1.600 to 1
     - 247.968 by 131.220 um, 1.890 to 1
   * - Die
     - 251.424 by 157.140 um, 39,508.8 um\ :sup:`2`
     - 251.424 by 133.380 um, 33,534.9 um\ :sup:`2` (84.9%)
   * - Synthesized cells and macros over the core
     - 53.3%
     - 62.6% (20,371.9 um\ :sup:`2` over 32,538.4 um\ :sup:`2`)

The die is within the goal of 33,582 um\ :sup:`2`, 85.0% of the released die. The floorplan check holds the derivative
to a die 251.424 um wide, a core of at most 486 rows and that area, and reports its aspect ratio and utilization at
the floorplan, after placement and after routing.

Bands
-----

The line-buffer stack keeps its 88.32 um (two 42 um banks and the 16-row street) and the columns their 215.30 um, so
the west band keeps 32.67 um and the columns meet the east core edge, as released. The north and south bands share the
42.90 um of height left. The snoop-queue macro (16.72 by 21.6 um) stays in the north-east corner over column 7, so the
north band must hold it with a halo on each side, at least 21.6 + 0.054 + 2 x 1.08 = 23.81 um. The south band takes
the whole rows below that, 70 rows (18.90 um), and the north band the remaining 24.00 um. The macros' halos then meet
no other halo: bank 0 of column 7 ends 2.35 um below the snoop-queue macro.

The macro stays where it is because no other place is better. Wherever it sits in the north band it overlaps a column
in x, so it sets the north band's height in any position, and one column pitch west would take it away from the snoop
pins and the CAM without freeing a row. The west band would put it about 200 um from the snoop pins and the CAM, and
under the read-context macro it would cut the ``rr_`` window below the 59.2 um that 617 pins need at two tracks.

No rows are left above the snoop-queue macro, so the registers of the pins over it sit beside it, as on the released
outline: the snoop response registers in the north band just west of the macro, and slice 7's response registers in
the channel of the last pair.

The budget below was computed before the first placement. It sets the released 1.0 GHz grade's routed cells, by unit
and band, against the rows that each band keeps in the derivative, which ``make band-budget`` reads from the floorplan
DEFs. Rows are cut around every macro and its halo, so the row areas have the halos taken off. A gate is counted with
the unit of the nearest register or macro that it drives.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Released cells (um\ :sup:`2`)
     - West
     - South
     - North
     - Channels
   * - Intake
     - 2,009.0
     - 26.8
     - 164.6
     - 238.2
   * - Snoop queue and CAM
     - 0.0
     - 7.0
     - 2,386.9
     - 150.0
   * - Line buffer
     - 429.8
     - 323.9
     - 22.9
     - 1,161.6
   * - Mesh port
     - 19.6
     - 0.3
     - 109.0
     - 1,098.3
   * - Write port
     - 0.1
     - 418.7
     - 201.9
     - 167.0
   * - AHB registers, checker, resets
     - 39.2
     - 162.1
     - 0.3
     - 5.9
   * - Clock tree, spares, taps
     - 85.7
     - 95.1
     - 145.9
     - 204.0
   * - Total
     - 2,583.4
     - 1,033.9
     - 3,032.9
     - 3,025.0
   * - Rows, released
     - 4,655.0
     - 6,972.1
     - 6,576.8
     - 4,773.9
   * - Fill, released
     - 55.5%
     - 14.8%
     - 46.1%
     - 63.4%
   * - Rows, derivative
     - 3,878.7
     - 3,891.2
     - 4,547.0
     - 4,773.9
   * - Fill at the released share
     - 66.6%
     - 26.6%
     - 66.7%
     - 63.4%

The cut falls on the north and south bands and, by 23.76 um of height, on the west band. No band passes 70% at the
released share, so no logic has to be moved into the channels or the west band. The channels keep all their rows and
their released fill. The north band, with the CAM and the mesh port's registers, comes nearest the ceiling at 66.7%,
and the south band, with the write port's edge path and the fabric side, keeps most of its room.

Pins
----

North and south pins keep the 1.0 GHz grade's x, layer and shape, since the width is the released one, and the north
pins move down with the top edge by 23.76 um. West and east pins keep their edge, layer, shape and order from the
1.0 GHz grade and are spread evenly over the window of each edge, on M4 tracks (0.048 um pitch) at least two apart.

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 40

   * - Edge
     - Pins
     - Window
     - Tracks
   * - West
     - 617
     - ``rr_``, from the core's bottom edge to two halos below the read-context macro, 1.116 to 88.044 um
     - 2.94 tracks a pin on M4, against 1,811 tracks
   * - North
     - 582
     - The released x positions, over the columns and the snoop-queue macro
     - Unchanged on M5
   * - South
     - 659
     - The released x positions
     - Unchanged on M5
   * - East
     - 124
     - ``ahb_``, ``clk_fab``, ``rst_fab_n`` and ``scan_``, beside the south band, 1.116 to 18.876 um
     - 3.01 tracks a pin on M4, against 370 tracks

The columns meet the east edge and the snoop-queue macro fills the north band's end, so the east pins have only the
17.82 um beside the south band. They need 11.9 um at two tracks. The scan pins, which sat beside the north band in the
released floorplan, join the fabric pins there, above them, so the east edge keeps its order. The south-east corner
holds the fabric side (AHB slave, control registers, event counters, the eco1 log and the eco2 injection), the write
port's credit and rewrite control under the last column pair, and the chain ends. The floorplan check compares every
pin with the 1.0 GHz grade's floorplan DEF: the line-data pins at its x and layer, every pin on its edge in its order,
and the east pins at least two M4 tracks apart.

Placement, grid and spares
--------------------------

The stages after the floorplan are the 1.0 GHz grade's scripts, unchanged. Global placement runs at the same target
density of 0.62.

The power grid keeps the released layers, widths and pitches. The same cell and macro power sits on 85% of the core,
about 1.5 times the released cell power per row area in the bands, so the drop was read by band on the first routed
layout (``make drop-regions``), and the pitches would have been tightened only if it had neared 3%. It stayed under
1% on both rails in every band.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Largest drop
     - West
     - South
     - North
     - Channels
   * - VDD
     - 0.65%
     - 0.49%
     - 0.85%
     - 0.96%
   * - VSS
     - 0.65%
     - 0.50%
     - 0.92%
     - 0.98%

The peak of both rails is in the channel of slices 2 and 3, at the leaf buffer ``clkbuf_leaf_2_clk_core``, and the
north band's at the snoop-queue macro.

The spare cover places 94 groups of the released 15 cells, against 111 on the released outline, with every row site
within 18.09 um of a complete group.

Abstract
--------

The derivative's abstract differs from the grade's in its height (133.380 um instead of 157.140 um) and in the pins
that moved, which *Heron-DIR integration guide*, section Compact derivative, lists by bus. The LEF, timing models,
netlist and spare list are written by the same views stage.

Results
-------

The figures come from the derivative's whole sign-off in the release 1.7 run (``runs/2026-12-26-release-1.7.rst``),
which passed, beside the 1.0 GHz eco2 level's, which has the same function on the released outline. The eco2 level's
routed utilization is the eco1 level's, whose cells it keeps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``heron_dir_eco2``
     - ``heron_dir_compact``
   * - Die area
     - 39,508.8 um\ :sup:`2`
     - 33,534.9 um\ :sup:`2` (goal at most 33,582)
   * - Utilization at the floorplan and routed
     - 53.25% and 60.14%
     - 63.01% and 70.85%
   * - Worst setup at SS, hold at FF and SS
     - +60.1, +3.2 and +14.1 ps
     - +75.7, +3.6 and +4.9 ps
   * - Wire length
     - 669,052 um
     - 646,039 um
   * - Power at TT on the workload
     - 115.3 mW
     - 114.7 mW
   * - Static drop, VDD and VSS (limit 3%)
     - 1.04% and 0.99%
     - 0.93% and 0.92%
   * - Spare groups, largest distance to a complete one
     - 101 complete of 111, 73.7 um
     - 94, 18.09 um


Size
====

The planned size is about 50,000 cells, as the synthesized count. Hold buffers that layout adds on the
zero-minimum-delay inputs and at the macro pins, the port buffers and the scan-enable tree come on top of it. The locked
ceiling on synthesized cells is 100,000.

The CAM moves the size most, and throughput does not depend on it while returns and rewrites together stay within the
channel's peak (0.8 lines per cycle at 1.0 GHz, 0.88 at 1.25 GHz). Above that load the response rate falls, and it
falls more with fewer entries. ``PENDING_ENTRIES`` may be set from 32 to 56, and it was chosen from trial synthesis at
the SS corner with LVT cells only.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``PENDING_ENTRIES``
     - Cells
     - Registers
     - Area with macros (um\ :sup:`2`)
   * - 32
     - 40,385
     - 11,090
     - 19,177
   * - 56
     - 45,854
     - 12,582
     - 20,084

One entry costs about 228 cells and 62 registers. Even the largest setting stays below the planned 50,000 cells, so
``PENDING_ENTRIES`` is 56, the setting that comes nearest. The registers of the 56-entry netlist fall to the units as
follows.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Module
     - Main groups
     - Registers
   * - ``intake``
     - Tag table (1,536), tag state (1,024), request queue, candidates
     - 2,933
   * - ``line_buffer``
     - West data, slice write and slice read registers (512 each), slot state (512)
     - 2,211
   * - ``mesh_port``
     - Bypass (512), skid (1,054), response register (527)
     - 2,100
   * - ``pending_cam``
     - 56 entries of address, slot, head, tail and state, ring pointers
     - 3,479
   * - ``snoop_queue`` outside the CAM
     - Lookup stage, append stage, walker, pool bitmap, answers
     - 344
   * - ``write_port``
     - By-tag queue (512), read pipeline, south output registers
     - 1,278
   * - ``ahb_regs`` with ``control_regs``
     - Bus side, handshake, counters
     - 219
   * - ``dir_check``
     - Check result
     - 14
   * - ``reset_sync`` at the top
     - Core and fabric reset synchronizers
     - 4
   * - Total
     -
     - 12,582


Protocol models
===============

Two small Murphi models in ``model/murphi/`` check the block's protocol. They were written before the RTL of the units
they cover. ``make model`` runs both outside CI, and ``model/murphi/run.sh --variants`` also runs the variants in which
one rule is switched off. Each verifier is compiled with ``-O2 -mcx16``, runs on 4 threads and is stopped after 300 s.
The results come from one run with the variants, which took 3 min 30 s in total.

Messages model
--------------

The messages model follows the home agent, the scheduler and the block as an exchange of messages at the smallest size
at which requests collide. It covers read requests and grants, returns with their done reports, rewrites by address and
by tag under credits, and snoops with their answers. A message that a state does not expect is an error. The model
checks that a line has at most one PENDING entry, that a return never reads a stale field, that a quiet line holds the
last field computed for it, that a waited snoop is answered only after its line's write is granted and in arrival order,
that no snoop is answered as not waited while its line's rewrite is pending, and that every state can reach the fully
drained state.

It has 3 lines, 2 tags, 2 CAM entries, 2 snoop IDs and 1 credit. It leaves out the slots, the banks and the snoop-queue
words. The south outputs are one ordered channel of depth 1, and the directory field is one bit, which a return inverts
or leaves.

Pipeline model
--------------

The pipeline model follows the directory pipeline cycle by cycle, with the tag table, the slots, the CAM with its three
states, the snoop lists, the lookup skid, the walker and the ``sr_`` output. It has only the stalls and bypasses that
this document states, and it makes the same checks as the messages model, except that deadlock is checked in a drain
mode. From any state the environment stops sending, keeps every ready high and gives credits, and a drain cycle that
changes nothing before the block is quiet is a deadlock.

It has 3 lines, 2 tags (4 slots), 2 CAM entries, 4 snoop-queue words, 2 snoop IDs and 1 credit. It leaves out these
parts of the block.

* The mesh always takes responses, so there is no response skid and no waiting-line read.
* Every return changes its field.
* Requests always wait, and one grant per cycle prefers bank 0, without bank alternation or context-macro scheduling.
* The credit input register is merged into the counter.
* A rewrite is presented 2 cycles after it is taken, where the RTL takes 3.
* The walker's macro read latency is merged into one cycle.
* With 2 tags, at most 2 returns arrive in 3 cycles, so three allocations in back-to-back cycles are not reached.
* ``sn_ready`` is high only while every entry is free, in place of the rule of fewer than three free entries.
* A loop through several states without progress would not be found as a deadlock.

The rule of fewer than three free entries was run once by hand, with 3 entries and 4 lines. It found no error in
8,840,425 states in 243 s, which is too close to the five-minute limit for the regular run.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 36 14 10

   * - Run
     - Result
     - States
     - Time (s)
   * - Messages model
     - No error, 3 cover points reached
     - 4,324,854
     - 108
   * - Pipeline model
     - No error, 7 cover points reached
     - 1,002,149
     - 18
   * - Messages, no same-line rule
     - A return reads a stale directory field
     - 7,725
     - 0
   * - Messages, tag released at the response launch
     - A rewrite by tag names a tag that was granted again
     - 1,035,155
     - 7
   * - Messages, no lookup hold
     - A snoop is answered not waited while its line's rewrite is pending
     - 156,050
     - 1
   * - Pipeline, no same-line rule
     - A return reads a stale directory field
     - 2,383
     - 0
   * - Pipeline, no DRAINING state
     - An entry is allocated again while its old list is walked
     - 182,847
     - 3
   * - Pipeline, no lookup hold, third snoop ID
     - A snoop misses a line whose rewrite is pending
     - 16,938
     - 0
   * - Pipeline, no lookup hold while a walk runs
     - No error
     - 1,002,149
     - 19

Each failing variant shows that its rule is needed. The pipeline variant without the lookup hold needs a third snoop ID
and a fifth queue word, so that a snoop can stay in the skid while the CAM fills. The one variant that passes shows
that the model cannot prove the hold on lookups during a walk necessary, because walker priority alone keeps the order
of one line's answers. The RTL keeps that hold, which costs snoop latency during a walk but not correctness.

Decisions from the models
-------------------------

Writing and running the models fixed these rules, which the RTL follows.

* The walker starts in the grant cycle, and lookups hold from then while the granted entry holds snoops.
* The walker has priority on the 128x64 macro and on ``sr_``.
* A snoop that reaches the append stage for a DRAINING entry is answered as waited, after that entry's list, and the
  walker does not release an entry while the append stage holds a hit on it.
* One line can have one PENDING and one DRAINING entry. Lookups match only the PENDING entry, and STATUS counts both.
* ``tg_done`` is presented in cycle 3, so that the scheduler learns of a changed line before it can issue the next read
  of it.
* The models keep rewrites by entry and by tag in one order. The RTL presents rewrites by tag first, which is allowed,
  because the order between the two kinds is free.

Directed cases
--------------

Each counterexample is kept as a directed case in ``tests/cases/``, written as a sequence that a testbench can replay,
with the outcome that must follow. The testbench's ``model_cases`` run plays each case at the ports, with a reset
between cases, and checks each outcome.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - What must happen
   * - ``murphi_skid_lookup_after_overflow.txt``
     - A snoop held in the skid while the last entries are allocated and the snooped line overflows is looked up only
       after that line's rewrite by tag has been presented, and is answered only then.
   * - ``murphi_entry_reuse_while_walking.txt``
     - An entry whose list the walker cannot answer while ``sr_ready`` is low stays in use, so the next changed line
       overflows instead of taking it, and the waiting snoop is answered exactly once.
   * - ``murphi_pending_and_draining_same_line.txt``
     - A line read again after its rewrite gets a second entry while the first drains. The old list is answered first,
       and the new field is computed from the one written.
   * - ``murphi_same_line_read_order.txt``
     - A second read of a changed line waits until the first rewrite has been presented, and its update is computed
       from that rewrite's field.
   * - ``murphi_bytag_tag_not_regranted.txt``
     - The tag of a line rewritten by tag is not granted again until that rewrite has been presented.
