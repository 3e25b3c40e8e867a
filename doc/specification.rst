==========================
Adularia-MPA specification
==========================

Adularia-MPA is the table-memory pool of one match-action stage. It holds 64 blocks of 256 rows of
128 bits in eight pool slices. Each lookup's table and row are translated to a physical block through
a descriptor array, and each of the four result ports returns hit, action pointer and ECC flag exactly
12 cycles after its request. Tables grow and shrink one block at a time through commands on the
register port, and an update engine writes entries through a valid/ready write port.

The top level is ``mpa_pool``. The hardened partition is ``mpa_slice``, placed eight times from one
abstract. The design is built on ASAP7 for 1.35 GHz. The ports, their timing and the outcome of
every meeting of requests are given in the Interface document.

``u_slice0`` to ``u_slice3`` are instances of ``mpa_pool`` itself. ``u_slice4`` to ``u_slice7`` exist
only at eight slices and stand in the generate block ``upper_pairs``, because SystemVerilog gives a
conditional instance a scope of its own. Their paths are therefore ``upper_pairs.u_slice4`` to
``upper_pairs.u_slice7``, and scripts and constraints that name a slice must use these paths.

Rows and SEC-DED
================

A row holds the key in bits 87:0, the action pointer in bits 119:88 and the check byte in bits
127:120. Bits 63:0 are stored in the low macro of a block and bits 127:64 in the high macro.

The check byte is a Hamming code over the 120 data bits with an overall parity bit, so a single-bit
error is corrected and a double-bit error is detected. Row bit j (0 to 119) is data bit d\ :sub:`j`.
The codeword positions are numbered 1 to 127. Check bit c\ :sub:`i` (i = 0 to 6) stands at position
2\ :sup:`i`, and the data bits fill the other positions in increasing order (d0 at 3, d1 at 5, d2 at
6, d3 at 7, d4 at 9, and so on to d119 at 127).

* c\ :sub:`i` is the XOR of every data bit whose position has bit i set.
* c7 is the XOR of all 120 data bits and c0 to c6, so the 128 stored bits have even parity.
* Row bits 126:120 hold c6 to c0, and row bit 127 holds c7.

On a read, the syndrome s is the recomputed c0 to c6 XOR the stored ones, and the overall parity is
the XOR of all 128 stored bits.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Syndrome and parity
     - Outcome
   * - s = 0, parity even
     - Clean.
   * - parity odd
     - Single error, corrected. When s is a data position, that data bit is flipped back. When s is
       0 (c7 itself) or a power of two (a check bit), the data are already clean.
   * - s not 0, parity even
     - Uncorrectable.

A lookup hits when the row has no uncorrectable error, the corrected key equals the request key and
the corrected action pointer is not zero. A hit returns the corrected action pointer. A miss returns
action pointer zero, and an uncorrectable row returns hit low, action pointer zero and the ECC flag
high. The all-zero row is a valid codeword with action pointer zero, so a zero-filled row never hits
and a write with action pointer zero deletes an entry.

Block mapping
=============

Each slice holds eight blocks, so capacity follows ``NUM_SLICES``: 64 blocks at eight slices and
32 at four. Physical block b lives in slice b mod ``NUM_SLICES`` as local block b div
``NUM_SLICES``, so consecutive allocations spread over the slices. ``NUM_SLICES`` is 8, and the RTL
also maps correctly at 4 (set only by the four-slice simulation). Only the eight-slice floorplan is
laid out. For example, block 9 is local block 1 of slice 1 at eight slices, and block 29 is local
block 7 of slice 1 at four. At four slices an ordinal of 32 or more matches no block.

Translation
===========

A 14-bit lookup row is split into the block's ordinal in its table (bits 13:8) and the row in the
block (bits 7:0). A lookup matches block b when b is LIVE, its table is the lookup's table and its
ordinal is the lookup's ordinal. At most one block can match. Only LIVE blocks take part, so a lookup
past the table's length, or into a block that is still filling, matches nothing and returns a miss at
the fixed latency.

Each pair of slices has its own copy of every table and ordinal that the 64 compares read (the four
lookups at IN, the incoming write and the four buffer slots), and each copy feeds only the 16 blocks
that its pair holds. A single register drove all 64 compares through 300 to 480 ps of buffers on the
routed top (Pool second route). The copies are registers of the RTL, loaded with the original, and
synthesis keeps every register under its own name, so they are not joined again.

Lookup pipeline
===============

A request sampled at rising edge n is driven on the result port after edge n+11 and sampled by the
neighbouring unit at edge n+12. Each stage below is one register stage, and stage k loads at edge
n+k-1.

.. list-table::
   :header-rows: 1
   :widths: 12 12 24 52

   * - Stage
     - Loads at
     - Place
     - Work
   * - 1 IN
     - n
     - top, mid-south
     - Request registers
   * - 2 TM
     - n+1
     - top, south spine
     - Compare of table and ordinal with the 64 descriptors, one-hot match per lookup and per
       buffered write, and the buffered writes whose block a lookup will read at TX
   * - 3 TX
     - n+2
     - top, south spine
     - Block encode, collisions, write-lane arbitration, per-slice valids and clock enables
   * - 4 SP
     - n+3
     - station beside each pair
     - Copy of the bundle for the pair
   * - 5 PI
     - n+4
     - slice, spine edge
     - Slice input port registers
   * - 6 MA
     - n+5
     - slice, block lane
     - The macros latch address, enable and write data (the steering from PI is combinational)
   * - 7 MR
     - n+6
     - slice, block lane
     - Read data captured beside the macros
   * - 8 EC
     - n+7
     - slice, block lane
     - Syndrome
   * - 9 CK
     - n+8
     - slice, block lane
     - Correction, key compare, block result
   * - 10 PS
     - n+9
     - slice, spine edge
     - Per-port select of the block results, slice output registers
   * - 11 RM
     - n+10
     - station beside each pair
     - Per-port merge of the pair's two slices
   * - 12 OUT
     - n+11
     - top, mid-north
     - Merge chain through the stations, masked by the record into the result registers

Entry writes and zero-fill writes use the same TX, SP, PI and MA stages as lookups, so their order
at the macros is their order at TX.

The key travels beside its lookup from PI to CK. The result's valid comes from the top's record,
which runs from TX to OUT with the slice, block and row of each lookup. Every lookup sampled with
valid high while the core is out of reset therefore returns one result, whether it hits,
misses, loses a collision or matches no block.

Each station keeps a copy of the SP registers for each slice of its pair, beside that slice's
pins. A copy loads a port's fields only when the port's lookup goes to its slice, and a slice reads
its fields only with its valid. The station also registers each slice's results at RM, in registers
of that slice's own beside its pins. For each port, the station delays the pair's valids from SP to
PS, and the west or the east RM registers load the slice's result at the edge after that slice's
PS registers took the port's lookup. A flag per port and side records that the station holds the
port's result from that side.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Station register at RM
     - Bits
     - Loads
   * - ``west_merge_*`` (hit, action, ECC flag, corrected)
     - 4 x 35
     - On a gated clock of its own for each port, when the port's lookup was served by the west
       slice
   * - ``east_merge_*``
     - 4 x 35
     - The same for the east slice
   * - ``merge_west``, ``merge_east``
     - 2 x 4
     - Every cycle, cleared by reset

The four stations' RM registers then merge on their way north. For each port, every station passes
its west or east RM registers when that side's flag is set and the merge arriving from the south
otherwise (a port's lookup is served by one slice at most, so the two flags never rise together), and
pair 0 takes zero from the south. The chain is re-driven in each station, so only 140 wires run
between stations, and the north end loads it straight into the OUT registers, masked by the
record's valid and served bits. The selects come from the delayed valids rather than an OR, because
a gated slice and an RM register that is not loaded both hold their last values.

RM takes 1,152 flip-flops in the four stations (4 x 288), which is 1,012 more than one set of 140
at the north end, and the SP copies take 2,140 more than one set for each pair. In exchange, a slice
pin's path outside the slice runs only a few microns to or from a register of its own, so the top
keeps the slice's budgets (Integration notes, section Budgets at the slice boundary), and the
cycle from RM to OUT carries the chain's length instead.

Collisions
==========

Two or more lookups sampled at the same edge that match the same block cannot all be served,
because the macros are single-port. The lowest-numbered port is served. Every other port returns
valid with hit, action pointer and ECC flag low, and each counts once in ``COLLISION_COUNT``.
Lookups to distinct tables never collide, so the neighbouring units must never send one table to two
ports in one cycle.

Allocation
==========

A block is FREE, FILLING or LIVE. For each block the descriptors hold its state, table, ordinal and
successor, and for each table its head, tail and length (0 to 64).

The free list is first in, first out. After reset it holds every block in order (0 to 63 at eight
slices), and a released block joins its tail. Blocks that were never used are therefore issued
first, in order, and released blocks follow in the order of their release. The engine counts the
never-used blocks and links the released ones through their successor fields, which gives the same
order.

You start a command by writing ``COMMAND`` (see Register map). The engine runs one command at a
time. When it is idle and a command waits, it reads the commanded table's descriptors for one cycle
and accepts the command at the next edge. Let a be the edge at which the engine accepts it.

Append on table t pops the head of the free list at edge a and marks that block FILLING with ordinal
length(t). Zero write i (row i, all 128 bits zero) is at TX at edge a+1+i, so the last one is at TX
at edge a+256. The block is committed at edge a+257, as the last zero write leaves TX. At the commit
the block is linked after the tail (or becomes the head), the tail and length move and the block
turns LIVE. A lookup sampled or a write accepted at edge a+257 or later sees the block. Because
writes and lookups take the same stages from TX to the macros, such a lookup reaches the macros
after the last zero write.

Release on table t turns the tail block FREE and lowers the length at edge a, so a lookup sampled at
edge a or later misses. The released block keeps its table and ordinal. The engine finds the LIVE
block of table t with ordinal length(t)-2 (counted before the release) and writes it as the new tail
at edge a+2. A table that the release empties keeps its old head and tail. The engine then holds
the block and pushes it on the tail of the free list at edge a+16.

The hold-off must exceed the 10 edges from TM to OUT. The last lookup that translated to the block
was sampled at edge a-1, reads the macros at edge a+4 and loads OUT at edge a+10, and the block can
be reissued at edge a+18 at the earliest. The pipeline model fails with a hold-off equal to its own
TM to OUT time (Protocol models, section Checks seen to fail), so the 16 cycles leave 6 cycles of
margin.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Command
     - Busy after edge a until
     - Next command accepted at
   * - Append
     - edge a+257 (commit)
     - a+259 at the earliest
   * - Release
     - edge a+16 (push)
     - a+18 at the earliest
   * - Either, with an error
     - not busy
     - a+2 at the earliest

Append with an empty free list (result 1) and release of an empty table (result 2) change no
descriptor.

Write lane
==========

The write port carries table, row, key, action pointer and inject, 142 bits in all. An accepted write
is encoded on entry. Inject value 1 then flips the row bit at ``INJECT_POSITION`` [6:0], value 2
flips that bit and the bit at ``INJECT_POSITION`` [14:8], and value 3 acts as 0. The position is
taken when the write is accepted. The write joins a buffer of four entries.

Each buffered write is translated again against the LIVE descriptors at every edge, and the lane
uses the translation of the previous edge. A write accepted at edge k is first translated at edge
k+1 and can first issue at TX at edge k+2. At each TX edge the following apply:

#. A zero-fill write takes the lane whenever the engine is filling, so no entry write issues during
   the 256 cycles of a fill.
#. A buffered write whose translation found no LIVE block leaves the buffer and counts once in
   ``DROPPED_WRITE_COUNT``. Any number can be dropped in one cycle, whether or not the lane is free.
#. Otherwise a buffered write may issue when no lookup at TX in that cycle reads its block and no
   older buffered write targets the same block. The oldest such write issues, and at most one
   issues per cycle.

Whether a lookup at TX reads a buffered write's block is decided one edge earlier, as the lookup
enters TM. A lookup and a buffered write compare the same fields with the same descriptors, so they
match one block exactly when their tables and ordinals are equal and a block matches at all, and a
write that matches none is dropped anyway. Each slot therefore compares its table and ordinal with
those of the valid requests at IN and keeps the outcome in a register. In the same way, a write
that enters the buffer records which other slots hold its table and ordinal. The rules above hold
to the cycle as before.

A write never displaces a lookup and has no wait limit. A write whose block is read in every cycle
waits until a cycle without such a lookup, while writes to other blocks pass it. Order is kept
within a block, so two writes to one row land in the order in which they were accepted. Writes to
different blocks can land out of order.

``write_ready`` is a register ANDed with the output of the core's reset synchroniser. At every edge
the register is loaded with 1 when fewer than four writes remain in the buffer after that edge. The
count includes the write accepted at that edge and leaves out the writes that issue or are dropped
at it. The buffer therefore holds four writes at most. ``write_ready`` falls at the edge that
accepts the fourth and rises at the edge at which one of the four leaves, so four writes to a busy
block hold it low. Its edges around a reset are given in the Interface document, section Resets.

A write translated just before its block is released can still issue at TX at edge a+1 and land in
the released block. A buffered write to that block that has not issued by then is dropped at edge
a+2. The landing is harmless, because the block returns to the free list only after the hold-off and
a reissued block is zero-filled before it turns LIVE again.

Register port
=============

The register port runs on ``cfg_clk``. Its ``cfg_clk`` side registers a host transfer and raises a
level request toward ``clk``. The ``clk`` side samples the request through a two-flop synchroniser,
performs the transfer, and raises a level acknowledge with the read data held. The acknowledge
returns through a two-flop synchroniser in ``cfg_clk``. Each side holds its level until it has seen
the other's (four-phase). Address, write flag, write data and read data cross as held data qualified
by the synchronised levels, and none of them is reset.

* The ``cfg_clk`` side starts a transfer only when it sees acknowledge low and ``blocked`` low. On
  seeing acknowledge high it raises ``reg_ack`` for one cycle with ``reg_rdata``, both straight from
  ``cfg_clk`` flops, and drops the request.
* Let s be the first ``clk`` edge after which the request synchroniser shows the request high. The
  ``clk`` side takes the held transfer at edge s+1. A read returns the registers as they are after
  edge s+1, a register write takes effect at edge s+3, and the acknowledge rises at edge s+3.
* A write to ``COMMAND`` is performed only when the engine accepts it, at edge s+3 when the engine
  is idle, and the acknowledge rises at that edge. If the synchronised request falls before that,
  the waiting command is cancelled with no effect and no acknowledge. A command once accepted runs
  to its end.

The ``clk`` side has a ``blocked`` flag, which the core reset sets. Every reset cycle also loads a
counter with 32, which counts down after the reset. ``blocked`` clears at the first ``clk`` edge at
which the counter is zero and the synchronised request is low. While blocked the ``clk`` side
performs nothing and keeps acknowledge low. The flag reaches the ``cfg_clk`` side through a two-flop
synchroniser.

The counter is needed because the request synchroniser can still show a low taken before the
``cfg_clk`` side raised a request during the reset. Clearing ``blocked`` on that stale low lets the
request be performed, and the ``cfg_clk`` side, which has seen ``blocked``, then raises it again, so
the command is performed twice. The wait must exceed the time for the ``cfg_clk`` side to see
``blocked`` and drop its request: two ``cfg_clk`` periods plus the synchronisers, 15 ``clk`` cycles at
the design clocks (the message model fails below 15). The RTL uses 32.

The register port is correct while a ``cfg_clk`` period spans 3 to 14 ``clk`` periods, which is 6.75
at the design clocks. The message model passes with a period of 3 to 4, 6 to 7, 10 to 11 and 14 to
15 ``clk`` edges, and fails with 1 to 2 and with 15 to 16. It leaves out the crossings' wire delays
and a host that presents a transfer at the first ``cfg_clk`` edge out of reset. Below 5 ``clk``
periods these two set the minimum length of ``cfg_rst_n`` (section Minimum length of cfg_rst_n).

A transfer in progress whose request is up while the ``cfg_clk`` side sees ``blocked`` high and
acknowledge low drops its request. It raises it again once it sees ``blocked`` and acknowledge both
low. If it sees acknowledge high before that, the transfer is complete and is acknowledged to the
host as usual. This last rule guards against a ``blocked`` that the ``cfg_clk`` side still sees after
the ``clk`` side has cleared it and performed the request, where raising the request again would
perform the transfer twice. Note that with ``blocked`` held for 32 ``clk`` edges after the reset, this
case cannot arise while a ``cfg_clk`` period spans at most 14 ``clk`` periods: the request dropped on
seeing ``blocked`` is never performed, and the message model treats an acknowledge in that state as an
error. The rule is kept for slower ``cfg_clk`` rates, and its branch is excluded from coverage.

The host's transfer is therefore acknowledged only on a real acknowledge. An acknowledged command
was performed exactly once after the last core reset that came before the core raised its
acknowledge. A core reset that strikes later, while the acknowledge crosses to ``cfg_clk``, clears
the command's effect with the rest of the core, and the host still sees ``reg_ack``. Software must
therefore treat every core reset as the loss of all tables.

Register map
============

Addresses are word addresses of 32-bit registers. Unmapped addresses read 0, and writes to them and
to read-only registers are ignored. Fields not listed read 0. A counter marked WC is cleared by a
write of any value. The clear acts before the counts of its own cycle, which are kept. Counters
saturate at 0xFFFF_FFFF. A lookup sampled at edge n is counted in ``CORRECTED_COUNT`` or
``UNCORRECTABLE_COUNT``, and recorded in ``LAST_UNCORRECTABLE``, at edge n+13, and in
``COLLISION_COUNT`` at edge n+4. A dropped write is counted at the edge after the TX edge that drops
it.

.. list-table::
   :header-rows: 1
   :widths: 15 22 9 14 40

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4D50_4101
     -
   * - 0x0001
     - ``CONFIG``
     - RO
     - 0x0040_4008
     - [7:0] ``NUM_SLICES``, [15:8] blocks (``BLOCKS``), [23:16] tables (64)
   * - 0x0002
     - ``COMMAND``
     - RW
     - 0
     - [5:0] table, [8] operation (0 append, 1 release). A write starts the command. A read returns
       the last accepted command.
   * - 0x0003
     - ``COMMAND_STATUS``
     - RO
     - 0
     - [0] busy, [9:8] result (0 done, 1 no free block, 2 table empty) and [21:16] block (0 after
       an error) of the last accepted command, set when it is accepted
   * - 0x0004
     - ``FREE_COUNT``
     - RO
     - ``BLOCKS``
     - [6:0] blocks on the free list
   * - 0x0006
     - ``INJECT_POSITION``
     - RW
     - 0x0000_0100
     - [6:0] first flipped row bit, [14:8] second flipped row bit
   * - 0x0010
     - ``CORRECTED_COUNT``
     - WC
     - 0
     - Served lookups that read a row with a corrected single error
   * - 0x0011
     - ``UNCORRECTABLE_COUNT``
     - WC
     - 0
     - Served lookups that read an uncorrectable row
   * - 0x0012
     - ``LAST_UNCORRECTABLE``
     - RO
     - 0
     - [31] valid, [21:16] block, [7:0] row of the latest uncorrectable read (the lowest port's when
       several fall in one cycle)
   * - 0x0013
     - ``COLLISION_COUNT``
     - WC
     - 0
     - Lookups that lost a collision
   * - 0x0014
     - ``DROPPED_WRITE_COUNT``
     - WC
     - 0
     - Buffered writes dropped because they matched no LIVE block
   * - 0x0100 + t
     - ``TABLE`` t (0 to 63)
     - RO
     - 0
     - [5:0] head, [13:8] tail, [22:16] length
   * - 0x0200 + b
     - ``BLOCK`` b (0 to 63)
     - RO
     - 0
     - [1:0] state (0 FREE, 1 FILLING, 2 LIVE), [13:8] table, [21:16] ordinal, [29:24] successor

``BLOCKS`` is 64 at eight slices and 32 at four. At four slices ``CONFIG`` reads 0x0040_2004 and
``BLOCK`` b reads 0 for b of 32 or more.

When a table is empty, its head and tail may read any value (the RTL keeps those that it had before
the release that emptied it). A FREE block keeps the table and ordinal that it had when it was
released, or 0 if it was never used. A block's successor has meaning only while the block is LIVE
and not the tail of its table. A FREE block that is in its hold-off is not counted in
``FREE_COUNT``.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Clock
     - Period, func
     - Period, shift
     - Registers
   * - ``clk``
     - 740 ps
     - 10 ns
     - Everything but the register port's ``cfg_clk`` side
   * - ``cfg_clk``
     - 5 ns
     - 10 ns
     - The register port's ``cfg_clk`` side, asynchronous to ``clk``

The modes are func (``scan_en`` low) and shift (``scan_en`` high, both clocks at 100 MHz). The
constraints use 740 ps, slightly faster than 1.35 GHz. The setup uncertainty is 25 ps and the hold
uncertainty 10 ps. On-chip variation is 5% on cells and nets and 10% on the macros, which have only a
typical view. Paths between the clocks pass only through the synchronisers and the held data of the
register port, and are bounded in the constraints rather than timed as synchronous paths.

Resets
======

``rst_n`` resets the core (everything in ``clk``) and ``cfg_rst_n`` the register port's ``cfg_clk``
side. Each is sampled like data by a two-flop synchroniser in its own clock, without an asynchronous
clear, so both its assertion and its release take effect on a clock edge. No register has an
asynchronous reset, because ASAP7's scan flops have none. The slices get ``reset`` through a flop in
their station and register it once more before use.

Core reset alone
----------------

Let edge A be the first ``clk`` edge at which the synchroniser samples ``rst_n`` low. The core's
reset is asserted after edge A+1, and the core's registers load their reset values at edge A+2 and
at every later edge while it lasts. The descriptors and the register bank take the reset through one
more flop, to share the load of the reset net, so they clear from edge A+3 and one edge longer after
the release. Nothing reads or writes them in that extra edge, so the ports do not show it.

* The descriptors, the free list (blocks 0 to 63 in order), the engine, the write buffer, the
  pipeline valids and the record, the counters, ``LAST_UNCORRECTABLE``, ``COMMAND``,
  ``COMMAND_STATUS`` and ``INJECT_POSITION`` return to their reset values. Every table is empty.
* ``write_ready`` falls at edge A+1, so no write is accepted while the reset is asserted. A write
  accepted at edge A+1 is discarded at edge A+2 with the rest of the buffer.
* Lookups are ignored, and lookups and writes in flight are discarded (see the Interface document,
  section Resets).
* ``blocked`` is set, its counter is loaded and the acknowledge is cleared. A command waiting for
  the engine is dropped with the rest of the ``clk`` side, and the ``cfg_clk`` side raises its
  request again after the reset.
* The macros are not reset. Their stale contents are harmless, because every block is zero-filled
  before it turns LIVE.
* The top holds every slice's ``clock_enable`` high during the reset and after it (see Clock
  gating), so each slice's own reset flop can both rise and fall.

The ``cfg_clk`` side keeps running. Let edge R be the first edge at which the synchroniser samples
``rst_n`` high again. The core's registers clear for the last time at edge R+1, so the first lookup
and the first write are taken at edge R+2. ``blocked`` clears at edge R+34 at the earliest, so the
``clk`` side takes its first register transfer at edge R+35 and performs it at edge R+37 at the
earliest.

A transfer held back by the reset waits for ``blocked`` and three crossings. Edge R follows the rise
of ``rst_n`` within one ``clk`` cycle, and ``blocked`` clears at edge R+34 when the ``clk`` side
sees the request low by then. The ``cfg_clk`` side takes the fall at its next edge and raises the
request two edges later, at edge k of the Interface, section Register transfers, and ``reg_ack`` is
sampled at edge k+4, k+5 or k+6 as given there. The transfer therefore completes within 35 ``clk``
cycles, 7, 8 or 9 ``cfg_clk`` cycles and the wire delays of ``rst_n`` and ``blocked`` after the
rise. The Interface's bound of 36 ``clk`` cycles holds while those two delays together take less
than one ``clk`` period. Above 12 ``clk`` periods per ``cfg_clk`` period the bound needs at least 8
``cfg_clk`` cycles, because a request that the ``cfg_clk`` side raised before it saw ``blocked`` can
hold ``blocked`` past edge R+34. A change that meets a synchroniser's setup and hold window is taken
at the next edge at the latest, which each step already allows, so the windows add only their setup
time.

Register port reset alone
-------------------------

Let edge C be the first ``cfg_clk`` edge at which the synchroniser samples ``cfg_rst_n`` low. The
``cfg_clk`` side's registers load their reset values at edge C+2 and at every later edge while the
reset lasts, so the request falls and ``reg_ack`` is low. The core keeps running lookups, writes and
any accepted command undisturbed.

* A command waiting for the engine is cancelled when the ``clk`` side sees the request fall. It has
  no effect and no acknowledge.
* A command already accepted completes, and its acknowledge is lost.
* A register read or write that the ``clk`` side has already performed keeps its effect, and its
  acknowledge is lost.

A transfer cut by ``cfg_rst_n`` therefore takes effect once or not at all, and never after the next
transfer has been performed. The message model checks both, and the host learns the outcome from
the registers (Interface, section Obligations of the neighbouring units).

Both resets together
--------------------

Each reset has its own effect as above, and the order in which they are asserted or released is
free. The ``clk`` side clears ``blocked`` once it is out of reset, its counter has run out and it sees
the request low, which the ``cfg_clk`` reset ensures. The first transfer after both follows the later
of the two rules in the Interface document, section Resets.

Minimum length of rst_n
-----------------------

The minimum is derived from the synchroniser, the slices' reset path, the clock enables, the
pipeline and the register port's handshake.

#. Each edge at which the synchroniser samples ``rst_n`` low gives one edge of core reset, two edges
   later. A pin that changes inside an edge's setup and hold window may be taken at that edge or at
   the next.
#. The top's registers clear from edge A+2. The station's reset flops (one for each slice) follow at edge A+2, the
   slice's own reset flop at A+3, and the slice's registers clear from edge A+4.
#. The pool counts as reset only when the slices' registers have cleared while the top is still
   held, so that no slice clears after the top has started new work. The core reset must therefore
   cover edges A+2, A+3 and A+4, which takes three consecutive low samples.
#. The slice's ``clock_enable`` is raised from the same core reset and held after it,
   so the slice's gate passes every edge from A+3 until the slice's reset flop has fallen. This adds
   nothing to the length.
#. Every valid register of the 12 stages and the record has a reset, and the result's valid comes
   from the top's record. The reset need not last the pipeline's depth.
#. ``blocked`` is set at the first reset edge and holds for 32 cycles after the reset and until the
   ``clk`` side sees the request low, so the ``cfg_clk`` side learns of the reset however short it
   is. The ``cfg_clk`` period does not enter the minimum.

Three sampled edges, plus one period for the edge that may fall inside the window, give a minimum of
**4** ``clk`` **cycles** (2.96 ns at 740 ps) for a pin driven without relation to ``clk``.

Minimum length of cfg_rst_n
---------------------------

#. The request falls after edge C+2. The ``clk`` side sees it low within three ``clk`` edges of its
   arrival (two synchroniser flops and the edge that acts), and at that edge it cancels a waiting
   command or drops an acknowledge, even one raised by a command accepted one edge before. With the
   request's and the acknowledge's wire delays at their bound of one ``clk`` period each, the
   acknowledge is low at its synchroniser within 5 ``clk`` periods of edge C+2 (3.7 ns). That is
   before edge C+4 at every ratio of section Register port, and the acknowledge stays low. Below 5
   ``clk`` periods per ``cfg_clk`` period it can still be high at edge C+3.
#. The acknowledge and ``blocked`` synchronisers on the ``cfg_clk`` side have no reset. At edge j
   the ``cfg_clk`` side acts on the value sampled at edge j-2. A new request must not be raised on a
   view that shows acknowledge low while an old acknowledge is still to be sampled, or the new
   transfer would take the old acknowledge and read data.
#. A view taken from edge C+3 or later is safe. If it shows the acknowledge high, the ``cfg_clk``
   side waits for it to fall. If it shows it low, no old acknowledge can be sampled later, by step 1.
   The first edge out of reset must therefore be C+5 or later, which takes three consecutive low
   samples (clearing edges C+2, C+3 and C+4).
#. The request is then low for at least three ``cfg_clk`` periods (15 ns at the design clocks), far
   longer than the ``clk`` side needs to see it fall.

Three sampled edges, plus one period for the edge that may fall inside the window, give a minimum of
**4** ``cfg_clk`` **cycles** (20 ns). With exactly three sampled edges, the view at the first edge
out of reset can still show an old acknowledge high, and the first transfer then starts one edge
later.

Clock gating
============

Each slice has a clock gate (``mpa_clock_gate``) at its clock entry, with its test enable on
``scan_en``. Its enable is the slice's ``clock_enable``, driven from a station flop. The top raises
it in every cycle in which a lookup or write is in or entering the slice's stages (PI to PS), until
the slice has drained, and during reset and for 3 cycles after. The gate stands at the root of the
slice's tree, about 300 ps ahead of the slice's registers, so the enable has less time outside the
slice than the requests (section Clock trees).

Inside the slice, each block lane has a second gate on its two macros, enabled only in the cycles in
which a lookup or the write at PI addresses that block. The macro's Liberty charges 1.345 pJ on each
rising and each falling clock edge whether or not the macro is enabled, which is 3.6 mW for a macro
clocked at 1.35 GHz, so an ungated macro costs nearly as much as a busy one.

Synthesis infers no clock gates. It keeps every register under its own name and builds a register's
enable as a multiplexer in front of it, so a register with an enable is still clocked in every cycle.
The top's registers that load only under an enable are therefore clocked through gates written in
its RTL, one gate for each group of registers that share an enable, such as a stage's fields or a
descriptor entry. The valid bits, the select and drain registers of the stations, the allocation
engine's state and the register port stay on the ungated clock. With no lookup, write or register
transfer, 11,991 of the top's 12,687 flip-flops are not clocked.

.. list-table::
   :header-rows: 1
   :widths: 20 32 34 14

   * - Unit
     - Group
     - Enable
     - Gates x flops
   * - ``mpa_lookup_input``
     - IN table, row and key of a port, and a copy of its table and ordinal for each pair
     - The port's ``lookup_valid``
     - 4 x 156
   * - ``mpa_translate``
     - TM match vector, row and key of a port
     - The port's IN valid
     - 4 x 160
   * - ``mpa_translate``
     - TM match vector of a buffer slot, and a flag for each pair's blocks
     - Slot loaded or valid
     - 4 x 68
   * - ``mpa_translate``
     - TX block, row and key of a port
     - The port's TM valid
     - 4 x 102
   * - ``mpa_descriptors``
     - Block entry: state, table, ordinal, successor
     - Reset, or entry marked by the engine
     - 64 x 20
   * - ``mpa_descriptors``
     - Table entry: head, tail, length
     - Reset, or entry marked by the engine
     - 64 x 19
   * - ``mpa_alloc``
     - Copy of the waiting command and its table
     - Command waiting and engine idle
     - 1 x 21
   * - ``mpa_alloc``
     - Engine block, table and fill row, free list, last result
     - Reset, a command being accepted, or engine busy
     - 1 x 82
   * - ``mpa_write_path``
     - Accepted write, and a copy of its table and ordinal for each pair
     - ``write_valid``
     - 1 x 204
   * - ``mpa_write_path``
     - Buffer slot
     - Slot loaded
     - 4 x 196
   * - ``mpa_write_path``
     - Slot ages, and the slots that share a block
     - Reset, or a write entering the buffer
     - 1 x 32
   * - ``mpa_write_path``
     - Write lane at TX
     - Zero-fill, or any slot valid
     - 1 x 139
   * - ``mpa_spine_station``
     - SP lookup fields of a port, for each slice
     - The port's valid to that slice
     - 32 x 99
   * - ``mpa_spine_station``
     - SP write fields, for each slice
     - Write to that slice
     - 8 x 139
   * - ``mpa_result_merge``
     - Record block and row of a stage (SP to RM)
     - Any port served in the stage before
     - 8 x 56
   * - ``mpa_spine_station``
     - RM results of a port, for each slice
     - The port's select of that slice at PS
     - 32 x 35
   * - ``mpa_result_merge``
     - OUT action pointers, event blocks and rows
     - Any port valid at RM
     - 1 x 184
   * - ``mpa_reg_bank``
     - Read data, last command, ``INJECT_POSITION``, decode of the written register
     - Reset, or a register access held
     - 1 x 58
   * - ``mpa_reg_bank``
     - Block and row of each port's uncorrectable error
     - Any uncorrectable error at OUT
     - 1 x 56
   * - ``mpa_reg_bank``
     - ``LAST_UNCORRECTABLE``
     - Reset, or an uncorrectable error seen
     - 1 x 15
   * - ``mpa_reg_bank``
     - Each event counter
     - Reset, a settled access, or an event of that counter
     - 4 x 32
   * - Total
     -
     -
     - 241 x 11,991

A gate's enable must settle before the clock edge reaches the gate, which stands ahead of its
registers in the tree. Every enable therefore comes from a register or through a few gates after one.
Where the exact load condition comes late, the gate opens on an earlier condition that includes it,
and the registers keep their own condition. The TX fields load with every TM valid, because a lookup
that is not served leaves no slice valid and no record, so its fields are never read. The accepted
write's registers load whenever ``write_valid`` is high, because they are read only at the edge
after an accepted write, and ``write_ready`` then stays out of the gate's enable. The write lane
opens while any slot is valid, because the issue
passes the arbitration. A counter opens on the settled access, because a clearing write also passes
the address decode. The allocation engine marks the descriptor entries that the next edge can write,
decoded from its own registers (the popped block, the commanded table and its tail, the engine's
block, tail and table, and the free list's tail). A group with a reset has the reset in its gate's
enable, so it takes its reset value at the same edges as before.

With no traffic, the top's ungated registers, its clock tree, the gates and leakage remain, and the
standard-cell power at SS must stay within 15% of its full-load figure.

Clock trees
===========

``clk`` enters at mid-south. The top's tree carries it to the stations, the top's registers and the
eight slice clock pins. Each slice's timing view gives the insertion delay from its clock pin to its
registers (up to 362 ps at SS), so a slice's pin must be clocked that much ahead of the top's registers
for the registers of both levels to be clocked together. The tree builder balances the slice pins
by that delay. Delay cells on a slice's clock pin then bring the slice's registers to within 10 ps
of 15 ps after the mean arrival of its pair's station registers, which launch its requests and take
its results. The lag gives the inputs, whose station flops are clocked later than that mean, the
time that the results can spare (Integration notes, section Budgets at the slice boundary).
The skew across both levels is held to 120 ps. A trunk up the spine with taps for each group of
registers that talk to each other was tried and dropped, because its taps were balanced by chains
of delay cells, whose balance against the wire-heavy trees below the taps sign-off's timer reads
85 to 110 ps otherwise than the layout's (Pool spine floorplan in runs/).

A gate of the top's RTL may clock registers that the placer spreads over 200 um of the spine. Before
the tree is built, each such gate is copied, with the same clock, enable and test enable, so that
each copy clocks at most 24 registers within 30 um and stands among them. Without the copies the
tree builder hangs a tree of several levels behind each gate: the gate is clocked up to 235 ps
before its registers, its enable loses that time, and the whole tree is padded to the deepest such
branch. The copies change no logic, and the sign-off command's comparisons of the routed netlist
with the RTL cover them. The top's clock wires are routed on M5 to M7, whose wire values the tree
is built with; on the crowded lower layers their detours spread the registers' clocks by 86 ps.

Inside the slice, the entry gate stands at the root and the tree fans out to the 3,881 registers
within 10 ps. Each block lane's macro gate is moved between the clock pins of its two macros and
sized for their 50 fF, and its clock input is moved up the slice's tree, one buffer at a time, to
the point that clocks its macros nearest the registers' mean arrival. Without that, the macros are
clocked 60 to 100 ps after the registers, and every macro input needs a chain of hold buffers.

The slice's ``clock_enable`` meets the entry gate at the root of the tree, about 300 ps ahead of the
registers, and the gate wants the enable about 100 ps before the edge at SS. The enable therefore has
less time outside the slice than the requests (Integration notes, section Budgets at the slice
boundary). The station flop that drives it stands beside the slice's pin.

``cfg_clk`` has its own small tree over the register port's ``cfg_clk`` side at the south end of the
spine.

Size
====

The sizes below come from synthesis, before scan insertion, buffering and repair. A slice's cells
include its 16 macros and 9 clock gates.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 22 22

   * - Level
     - Cells
     - Registers
     - Standard-cell area
     - Estimate
   * - ``mpa_slice``
     - 17,787
     - 3,881
     - 2,632 um\ :sup:`2`
     - 34,000 cells
   * - ``mpa_pool``, own logic
     - 44,299
     - 12,687
     - --
     - 30,000 cells
   * - Pool, eight slices
     - 186,595
     - 43,735
     - --
     - about 300,000 cells

The pool comes to about 187,000 cells against the planned 300,000. The top's own logic lost about
4,000 cells when its enables became clock gates, since a gated register needs no multiplexer, and
its area is not broken out by synthesis beside the slices' views. ``NUM_SLICES`` stays 8, because 8
is the largest accepted value and comes nearest the plan. Four slices would give at most about
115,000 cells (four slices and the top's logic at its eight-slice size). The gap is left as it is.
No logic is added to reach the planned size, and no function is cut.

The counts differ from the estimates for three reasons.

* The slice carries the request keys only as far as MR, in its port region. Each block lane takes
  the difference between the stored key and the request key into EC and compares it with the
  correction mask in CK, so no lane holds a key of its own. The slice has 3,881 registers where the
  estimate from the stage registers gave about 4,600.
* ASAP7 has many compound AND-OR cells, and much of the steering and of the descriptor updates
  maps to them (4,521 AO32 cells in a slice and 12,276 in the top), so a function takes few cells.
* The top's translation is larger than planned. It compares the table and ordinal (12 bits) of 4
  lookups, 4 buffered writes and the incoming write with each of the 64 descriptors, which takes
  576 comparators.

The top's own logic takes 6,090 um\ :sup:`2` of standard cells, and the spine that the outline
leaves beside the slices holds it at 15% of its rows (section Floorplan).

Floorplan
=========

The main sizes follow from the macro, the lane channel, the band's wire count and the top's logic.
The macro ``fakeram_256x64`` is 16.72 by 42 um with all its pins on one 42 um edge on M4.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Item
     - Size
     - Derivation
   * - Block
     - 44.496 by 42 um
     - Two macros with their pin edges facing across an 11.056 um channel that holds the lane's read
       registers and about five hold buffers per macro input (2 x 16.72 + 11.056). The western
       macro is mirrored. Every wire into the channel comes down from the band on M3 and M5, so
       the channel's width sets its vertical tracks. Channels of 8.896 um overfilled them at global
       route.
   * - Band between rows
     - 36.96 um
     - The macros block M1 to M4, so every horizontal wire east of the port region runs in the
       band: about 950 nets where it leaves the port region (four 88-bit keys and the write lane
       east, the block results west) and the wiring of the lane logic that stands in it. A band of
       24 um, sized on the wire count alone, overfilled 15% of the die at global route and did not
       route. At 36.96 um (the north macros on the M4 tracks at 78.96 um) the slice routes with no
       violation (Slice congestion study and Slice first route in runs/).
   * - Port region
     - 16.848 um
     - The width that remains at the spine edge (194.832 - 4 x 44.496). It holds the port registers,
       the key delay, the result select and the entry gate, and lets the 692 pins fan in to the
       band.
   * - Slice width
     - 194.832 um
     - The port region plus four blocks (16.848 + 4 x 44.496), 451 sites. With the height this gives
       23,566.9 um\ :sup:`2`, where the 16 macros (11,235.84 um\ :sup:`2`) and 3,401.75 um\ :sup:`2` of
       standard cells stand at 62%.
   * - Slice height
     - 120.96 um
     - Two macro rows and the band (2 x 42 + 36.96), 448 rows.
   * - Spine
     - 89.856 um
     - The aspect limit of 1.1 asks for a width of at least 479.13 um beside the height of 527.04
       um, and the east column starts on the 0.432 um step. The spine carries the 560-bit request
       bundle north on M5 and M7 and holds all of the top's own logic, which places at about
       7,800 um\ :sup:`2` with scan, taps and repair. With the southern strip beside it, the spine
       has some 51,600 um\ :sup:`2` of rows (15% used).
   * - Southern strip
     - 10.8 um
     - Five steps of 2.16 um below the southern pair, for the 716 south pins to fan in to the
       spine and for the port registers, which stand 4 um inside the edge.
   * - Channels between pairs
     - 10.8 um
     - The least height on the 2.16 um step above 9.72 um, within the 12 um limit for plain channels.
   * - Outline
     - 479.52 by 527.04 um
     - Two slices and the spine (2 x 194.832 + 89.856) by the strip, four slices and three
       channels (10.8 + 4 x 120.96 + 3 x 10.8). The aspect is 1.099, within 0.9 to 1.1, and the
       area 252,726 um\ :sup:`2`, within the outline goal of 253,000 um\ :sup:`2`.

The spine runs south to north through the centre. Pair j (0 in the south to 3 in the north)
holds ``u_slice(2j)`` on the west and ``u_slice(2j+1)`` on the east. The west slices are mirrored
(MY), so all eight put their pins on the spine. The channels between pairs hold no logic,
within the 12 um limit for plain channels. Requests, writes, the register port, clocks, resets and
scan pins enter on the south edge within about 60 um of its centre, and results leave from the
centre of the north edge.

In the spine, the port registers stand at their pins, translation, descriptors, allocation engine,
write path and register port fill the southern half, a station beside each pair has the SP and RM
registers of each slice at that slice's pins, and the result registers (OUT) stand at
the north end. The placer spreads the logic at a density of 0.35, since at 0.55 it packed
translation into 140 um of the spine, where global routing overfilled the horizontal layers (Pool
spine floorplan in runs/). The request bundle runs north in the spine on M5 and M7. The result
chain starts at the RM registers of pair 0 and runs north on M7 over the slices beside the
spine, 140 wires between stations, and is re-driven in each station. Its path from pair 0 to OUT is
about 470 um long and has the whole cycle from RM to OUT. The top routes signals up to M7, and its
grid runs on M8 and M9.

A slice holds two rows of four blocks, with the band between them and the port region (port
registers, key delay, result select and entry gate) at the spine edge. The slice starts at 62%
utilization, routes on M1 to M5, and has its supply pins on M5 straps that also cross the macros'
M4 supply pins.

Power
=====

The static drop limit of 2.5% is divided into 2.0% for the top and 0.5% for a slice, because the drops
of the two levels add. Drops and power are taken at SS, 0.63 V and 100 C, as every other target, where
these are 12.6 mV and 3.15 mV.

The top's grid is fed from M9. For the drop analysis, the feed points stand on the M9 straps at the
chip's bump sites, taken as a 50 um pitch for each rail under 16 um pads, and each rail's M9 straps
are placed so that one runs under every pad of that rail. The 479.52 by 527.04 um outline then has
about 100 bump sites per rail, and no point of the die is more than 35 um (half the diagonal of a 50 um
cell) from one. The top's grid lands on the slice's M5 straps through a pair of M6 straps every 5.4
um over the slices, and the slice's own run is fed at exactly those landing points. The drop along
the M5 straps between landing points therefore counts in the slice's share. The pitch is that short
because a macro's M4 supply pins run east to west only, so its current climbs the slice's narrow M5
straps to the nearest landing.

Every macro is charged its idle 0.1 mW, and an accessed macro also carries the Liberty's clock
energy of 3.6 mW. This is above the 1.5 mW active estimate, so the sign-off figure is conservative.
A slice can see at most four lookups and one write in a cycle, which is five blocks, so its worst
steady state has 10 of its 16 macros active.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Slice state
     - Macro power
     - Current at 0.63 V
   * - Worst state, Liberty clock energy
     - 10 x 3.6 + 16 x 0.1 = 37.6 mW
     - 60 mA
   * - Worst state, estimates
     - 10 x 1.5 + 6 x 0.1 = 15.6 mW
     - 25 mA

The project's own drop check puts the 10 active macros at 1.5 mW, in every choice of five blocks,
and holds the slice to 0.5%. The top counts each slice at its own run's power.

The top's drop is also run with one slice at its worst-state power and the other seven idle, once
for each of the eight slice positions, and each run is held to the top's 2.0%. A slice whose traffic
is concentrated draws far more than its average, and the averaged run cannot show that peak under
the top's grid. ``make slice-hot-drop`` makes these runs.

Scan
====

Every register except the reset and crossing synchronisers is a mux-D scan flop, swapped after the
floorplan and stitched by location after global placement. Each chain stays in one clock domain, no
chain ends on a synchroniser's first stage, and no chain reaches 3,000 flops.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Level
     - Chains
     - Derivation
   * - ``mpa_slice``
     - 4
     - 3,881 flops (see Size), so about 970 a chain. Two slice chains fit one top chain with room to
       spare (about 1,940).
   * - ``mpa_pool``
     - 24
     - Chains 0 to 22 are ``clk`` chains that pass through the slices' 32 chains and take the top's
       own ``clk`` flops, up to 1,946 flops each from the 43,242 registers of the pool. Chain 23
       holds the ``cfg_clk`` side of the register port.

A slice brings its chains out on ``scan_in[3:0]`` and ``scan_out[3:0]``, and the top stitches them
into its own chains on ``scan_in[23:0]`` and ``scan_out[23:0]``. In the RTL the scan outputs are tied
to 0 and the scan inputs are unused at both levels, because the flow stitches the chains.
``scan_en`` drives the test enable of every clock gate. The flow's constraints leave ``scan_en``
free, because a gate whose test enable is held high passes no edge in the timer, and the shift paths
at the slice boundaries would go unrepaired.
