======================
Adularia-MPA interface
======================

``mpa_pool`` is seen through four lookup ports and four result ports in ``clk``, one entry write
port in ``clk``, a register port in ``cfg_clk``, two reset pins and the scan ports. The hardened
slice ``mpa_slice`` is seen by the top only. The rules behind the behaviour described here, and the
register map, are in the Specification.

Pool ports
==========

.. list-table::
   :header-rows: 1
   :widths: 32 7 9 10 10 32

   * - Port
     - Dir
     - Bits
     - Clock
     - Budget
     - Function
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, 740 ps
   * - ``cfg_clk``
     - in
     - 1
     -
     -
     - Register port clock, 5 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - none
     -
     - Core reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - none
     -
     - Register port reset, active low
   * - ``lookupP_valid`` (P = 0 to 3)
     - in
     - 1
     - ``clk``
     - 330 ps in
     - Request valid
   * - ``lookupP_table``
     - in
     - 6
     - ``clk``
     - 330 ps in
     - Table
   * - ``lookupP_row``
     - in
     - 14
     - ``clk``
     - 330 ps in
     - Row in the table, ordinal in [13:8]
   * - ``lookupP_key``
     - in
     - 88
     - ``clk``
     - 330 ps in
     - Key to compare
   * - ``resultP_valid``
     - out
     - 1
     - ``clk``
     - 300 ps out
     - Result valid
   * - ``resultP_hit``
     - out
     - 1
     - ``clk``
     - 300 ps out
     - Hit
   * - ``resultP_action``
     - out
     - 32
     - ``clk``
     - 300 ps out
     - Action pointer, 0 unless hit
   * - ``resultP_ecc_error``
     - out
     - 1
     - ``clk``
     - 300 ps out
     - Uncorrectable row
   * - ``write_valid``
     - in
     - 1
     - ``clk``
     - 370 ps in
     - Write valid
   * - ``write_ready``
     - out
     - 1
     - ``clk``
     - 370 ps out
     - Write buffer can take a write
   * - ``write_table``
     - in
     - 6
     - ``clk``
     - 370 ps in
     - Table
   * - ``write_row``
     - in
     - 14
     - ``clk``
     - 370 ps in
     - Row in the table
   * - ``write_key``
     - in
     - 88
     - ``clk``
     - 370 ps in
     - Key
   * - ``write_action``
     - in
     - 32
     - ``clk``
     - 370 ps in
     - Action pointer, 0 deletes the entry
   * - ``write_inject``
     - in
     - 2
     - ``clk``
     - 370 ps in
     - Error injection (0 none, 1 one bit, 2 two bits, 3 none)
   * - ``reg_req``
     - in
     - 1
     - ``cfg_clk``
     - 2.5 ns in
     - Transfer request
   * - ``reg_write``
     - in
     - 1
     - ``cfg_clk``
     - 2.5 ns in
     - 1 write, 0 read
   * - ``reg_addr``
     - in
     - 16
     - ``cfg_clk``
     - 2.5 ns in
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - 2.5 ns in
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``cfg_clk``
     - 2.5 ns out
     - Transfer done, one cycle
   * - ``reg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - 2.5 ns out
     - Read data, valid with ``reg_ack``
   * - ``scan_en``
     - in
     - 1
     - both
     - 3 ns in
     - Shift mode, and test enable of every clock gate
   * - ``scan_in``
     - in
     - 24
     - both
     - 3 ns in
     - Chain inputs, chain 23 in ``cfg_clk``
   * - ``scan_out``
     - out
     - 24
     - both
     - 3 ns out
     - Chain outputs, chain 23 in ``cfg_clk``

Every port in a clock is sampled or launched at that clock's rising edge. A budget is the external
delay counted from the mean arrival of the clock at the port registers, with a
``BUFx4_ASAP7_75t_R`` driving each input and 10 fF on each output. The scan budgets apply in shift
mode, with both clocks at 10 ns. ``write_ready`` returns to the update engine across the stage, so it
has the same budget as the write inputs.

Lookups and results
===================

A lookup is sampled at rising edge n of ``clk`` when its valid is high. Its result is driven after
edge n+11 and is sampled by the neighbouring unit at edge n+12, whatever the outcome. A result with
valid high appears only 12 edges after a lookup, and the other result fields carry no meaning while
valid is low.

.. list-table::
   :header-rows: 1
   :widths: 44 8 8 16 12 12

   * - Case
     - valid
     - hit
     - action
     - ecc_error
     - Counted in
   * - Row clean or corrected, key equal, action not 0
     - 1
     - 1
     - action
     - 0
     - ``CORRECTED_COUNT`` when corrected
   * - Row clean or corrected, key differs or action 0
     - 1
     - 0
     - 0
     - 0
     - ``CORRECTED_COUNT`` when corrected
   * - Row uncorrectable
     - 1
     - 0
     - 0
     - 1
     - ``UNCORRECTABLE_COUNT``, ``LAST_UNCORRECTABLE``
   * - No LIVE block matches (empty table, past the length, filling)
     - 1
     - 0
     - 0
     - 0
     -
   * - Lost a collision
     - 1
     - 0
     - 0
     - 0
     - ``COLLISION_COUNT``

Entry writes
============

A write is accepted at a rising edge of ``clk`` at which ``write_valid`` and ``write_ready`` are both
high, and the write taken is the one on the fields at that edge. ``write_valid`` may be raised at any
time and may fall before the write is accepted, and the fields must be valid whenever it is high.
Out of reset, ``write_ready`` is high in the cycle after edge e when fewer than four accepted writes
remain in the buffer after edge e. The count includes a write accepted at edge e and leaves out the
writes that issue or are dropped at edge e. The buffer holds four writes and never overflows, so
``write_ready`` falls at the edge that accepts the fourth and rises at the edge at which one of them
leaves. The injection positions are those in ``INJECT_POSITION`` when the write is accepted, and
when both are equal, inject value 2 leaves the row unchanged.

An accepted write reaches its block, or is dropped and counted in ``DROPPED_WRITE_COUNT`` when its
table has no LIVE block for its ordinal. A write accepted at edge k issues at edge k+2 at the
earliest, and later while the lane is taken by a zero-fill, while a lookup at TX reads its block, or
while an older write to its block waits (Specification, section Write lane). A write never produces
a result and never disturbs a lookup.

Register transfers
==================

You request a transfer by raising ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
stable, and holding all four until the cycle in which ``reg_ack`` is high, in which they may change.
``reg_ack`` is high for one cycle, and for a read ``reg_rdata`` is valid in that cycle. If ``reg_req``
is still high in the cycle after ``reg_ack``, it is a new transfer. Only one transfer is in progress
at a time.

The ``cfg_clk`` side takes ``reg_req`` at edge k and raises its request after it. When the transfer
is performed at once, the acknowledge reaches the ``cfg_clk`` side more than 4 and at most 5 ``clk``
periods after edge k, plus the wire delays of the request and the acknowledge. Where it falls in
that range depends on the phase of ``clk`` at edge k, which can change from one transfer to the
next. When it arrives within one ``cfg_clk`` period of edge k, ``reg_ack`` is high in the cycle
after edge k+3 and you sample it at edge k+4. When it arrives within two periods you sample it at
edge k+5, and within three at edge k+6. This holds for a command as well when the engine is idle.
The ``cfg_clk`` side then takes ``reg_req`` for the next transfer at edge k+6 at the earliest, once
it has seen the acknowledge fall.

The table gives the edges for a ``cfg_clk`` period P, a ``clk`` period T and the two wire delays
together D. At the design clocks P is 6.75 T, so the first row holds while D is below 1.3 ns.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - ``cfg_clk`` period
     - ``reg_ack`` sampled at
   * - P longer than 5T + D
     - Edge k+4
   * - P longer than 4T + D and at most 5T + D
     - Edge k+4 or k+5, by the phase of ``clk`` at edge k
   * - P at most 4T + D, 2P longer than 5T + D
     - Edge k+5
   * - 2P at most 5T + D
     - Edge k+6 at the latest, while 3P is longer than 5T + D

With the engine idle, a transfer completes within 12 ``cfg_clk`` cycles of ``reg_req`` or of the
rise of ``cfg_rst_n``, whichever is later. After a core reset, it completes within 36 ``clk`` cycles
and 8 ``cfg_clk`` cycles of the rise of ``rst_n``, or within 12 ``cfg_clk`` cycles of ``reg_req`` if
that is later. The 8 become 9 when you sample ``reg_ack`` at edge k+6, and 7 while you sample it at
edge k+4 and a ``cfg_clk`` period spans at most 12 ``clk`` periods, which gives 61.6 ns at the
design clocks (the 13th ``cfg_clk`` edge at the latest). These bounds are derived in the
Specification, section Core reset alone. A command that waits for the engine adds the rest of the
engine's fill or hold-off. You should rely on the handshake, not on these lengths. The two clocks
must keep the ratio given in the Specification, section Register port.

A register read or a write to a register other than ``COMMAND`` is performed at once. A write to
``COMMAND`` is performed when the engine accepts it, and the transfer is not acknowledged until then.
An append keeps the engine busy through its fill and a release through its hold-off (Specification,
section Allocation), so the acknowledge of a command means that the command has started. You see
that it has finished when ``COMMAND_STATUS`` bit 0 reads 0. The register map is given in the
Specification, section Register map.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Two or more lookups on one block, sampled at one edge
     - The lowest-numbered port is served. Every other port returns valid with hit, action and
       ecc_error low, and counts in ``COLLISION_COUNT``.
   * - Lookups on different blocks, or on the same table with different ordinals
     - Independent. Lookups to distinct tables never collide.
   * - A write and lookups on one block
     - A lookup sampled at edge n reads the block at TX at edge n+2 and sees every write that issued
       at an earlier TX edge. A lookup sampled at or before the edge that accepted the write never
       sees it. The write issues at the first TX edge at which no lookup reads the block (and the
       other lane rules allow), so while lookups read the block in every cycle, every lookup
       returns the old row and the write waits. No lookup is ever displaced.
   * - Two writes to one block
     - They land in the order in which they were accepted, so the later write to a row wins.
   * - Writes to different blocks
     - The order is free. A write to another block passes one that waits.
   * - A write and an append on its table
     - The new block matches only from the commit edge. A write accepted before the commit edge to
       the new ordinal is dropped and counted. A write accepted at the commit edge or later lands.
   * - A write and a release on its table
     - A buffered write to the released block can still issue one edge after the release and land
       in the freed block, which is harmless because a reissued block is zero-filled before it turns
       LIVE. A write to it that has not issued by then is dropped and counted.
   * - A write and a zero-fill
     - The zero-fill has the lane. No entry write issues during the 256 cycles of a fill, and the
       buffer fills after four waiting writes.
   * - A lookup and an append on its table
     - A lookup sampled at the commit edge or later sees the new block. An earlier one misses.
       Because the new block is zero-filled, it hits only on entries written after the commit.
   * - A lookup and a release on its table
     - A lookup sampled at the edge at which the release is accepted, or later, misses on the
       released ordinal. An earlier one reads the block and returns normally.
   * - A command while the engine is busy
     - The transfer is not acknowledged until the engine accepts the command. Meanwhile lookups and
       writes go on.
   * - A register write to ``INJECT_POSITION`` and an entry write
     - The write uses the value in the register when it is accepted. Which value that is, for
       transfers and writes close in time, is free.
   * - A clear of a counter and a count in one cycle
     - The clear acts first and the count is kept.

The engine's acceptance edge and the commit edge are not visible at the ports, because the request
crosses between clocks. A lookup or write between the start of the command's transfer and the end of
its busy period may meet either state.

Resets
======

Each reset pin is synchronised in its own clock on both assertion and release. Below, edge 1 is the
first rising edge of the pin's clock at which the synchroniser samples the new pin value. When the
pin changes inside an edge's setup and hold window, that edge or the next may be edge 1. The minimum
length of each pin is derived in the Specification, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - What the ports do
   * - ``rst_n`` falls
     - ``write_ready`` falls at edge 2. A write can be accepted at edge 2 at the latest, and is then
       discarded with every write still in the buffer at edge 3. Results sampled at edge 3 or
       earlier are delivered. Every other lookup in flight, and every lookup sampled while the reset
       lasts, gets no result, and the neighbour samples result valid low from edge 4. No command or
       register transfer is performed while the core is in reset.
   * - ``rst_n`` rises
     - The core's registers clear for the last time at edge 2. The first lookup is sampled at edge 3
       and its result at edge 15. ``write_ready`` is high after edge 2, so the first write is accepted
       at edge 3. Every table is empty, so lookups miss and writes are dropped until a block is
       appended. The core is blocked for 32 cycles after the reset and then until it sees the
       request low, so it takes a register transfer at edge 36 and performs it at edge 38 at the
       earliest.
   * - ``rst_n`` during a register transfer
     - The ``cfg_clk`` side drops its request and raises it again after the reset. You see only a
       longer wait and then a real ``reg_ack``. An acknowledged command was performed exactly once
       after the last core reset before the core acknowledged it. A core reset that strikes while
       the acknowledge crosses to ``cfg_clk`` clears the command's effect with the rest of the core,
       and ``reg_ack`` still reaches you.
   * - ``cfg_rst_n`` falls
     - A ``reg_ack`` that is already high is sampled normally at edge 3. From edge 3 the
       ``cfg_clk`` side is cleared, ``reg_ack`` is low and ``reg_req`` is ignored. Lookups, writes
       and results are not affected.
   * - ``cfg_rst_n`` during a command that waits for the engine
     - The command is cancelled. It has no effect and is not acknowledged.
   * - ``cfg_rst_n`` during a command already accepted, or a read or write already performed
     - It completes with its effect and without acknowledge, once and never after the next
       transfer has been performed. ``COMMAND_STATUS`` and ``FREE_COUNT`` show the outcome.
   * - ``cfg_rst_n`` rises
     - The ``cfg_clk`` side clears for the last time at edge 2. ``reg_req`` is sampled at edge 3, or
       at edge 4 when the reset was sampled low at only three edges and the core had acknowledged a
       transfer as it struck. When the transfer is performed at once, you sample ``reg_ack`` four to
       six edges later, as in section Register transfers.
   * - Both resets
     - Each has the effect above, and the order of assertion and release is free. The first
       transfer follows the later of the two rules.

Obligations of the neighbouring units
=====================================

* The hash unit never sends one table to two ports in one cycle. Two lookups to one block collide,
  and the losing port returns what looks like a miss.
* The update engine leaves a block a free cycle. A write to a block that lookups read in every cycle
  waits without limit, and up to four such writes fill the buffer, so ``write_ready`` falls and every
  write stops.
* The update engine allows for ``write_ready`` to stay low through a whole fill once four writes
  wait.
* The host waits for ``COMMAND_STATUS`` busy to read 0 after an append before it writes entries into
  the new block, because writes to a block that is still filling are dropped.
* Both reset pins are held low for at least their minimum lengths.
* Software treats every core reset as the loss of all tables, including a command whose
  ``reg_ack`` arrives after the reset.
* After ``cfg_rst_n`` the host reads ``COMMAND_STATUS`` and ``FREE_COUNT`` to learn whether a
  command cut by the reset took effect.

Slice ports
===========

``mpa_slice`` has these ports, all on its spine-facing edge. ``LOCAL_BITS`` is 3, because a slice
holds eight blocks at either pool size.

.. list-table::
   :header-rows: 1
   :widths: 34 8 12 46

   * - Port
     - Dir
     - Bits
     - Function
   * - ``clk``
     - in
     - 1
     - Clock, gated at the slice's entry
   * - ``clock_enable``
     - in
     - 1
     - Enable of the entry gate
   * - ``reset``
     - in
     - 1
     - Synchronous reset, active high
   * - ``lookupP_valid`` (P = 0 to 3)
     - in
     - 1
     - Lookup valid, raised only in the slice that owns the block
   * - ``lookupP_block``
     - in
     - ``LOCAL_BITS``
     - Local block
   * - ``lookupP_row``
     - in
     - 8
     - Row in the block
   * - ``lookupP_key``
     - in
     - 88
     - Key to compare
   * - ``write_valid``
     - in
     - 1
     - Write valid
   * - ``write_block``
     - in
     - ``LOCAL_BITS``
     - Local block
   * - ``write_row``
     - in
     - 8
     - Row in the block
   * - ``write_data``
     - in
     - 128
     - Encoded row, written as given
   * - ``resultP_hit``
     - out
     - 1
     - Hit
   * - ``resultP_action``
     - out
     - 32
     - Corrected action pointer, 0 unless hit
   * - ``resultP_ecc_error``
     - out
     - 1
     - Uncorrectable row
   * - ``resultP_corrected``
     - out
     - 1
     - Single error corrected in the row read
   * - ``scan_en``
     - in
     - 1
     - Shift mode, and test enable of every clock gate
   * - ``scan_in``
     - in
     - 4
     - Chain inputs
   * - ``scan_out``
     - out
     - 4
     - Chain outputs

The slice's registers load at a rising edge of ``clk`` only when ``clock_enable`` was high in the
cycle before it. The inputs are sampled by the PI registers at edge p (pool edge n+4 of a lookup).
A write is performed in its macros at edge p+1. A lookup's result is in the PS registers after edge
p+5 (pool edge n+9). A port with no lookup at PI returns hit, action, ecc_error and corrected all
low. A gated slice holds its outputs, so they are meaningful only in the cycle that the top's record
selects.

``reset`` is registered once inside the slice, so a ``reset`` sampled high at edge p clears the
slice's valids and port tags at edge p+1. The data registers and the macros are not reset. The top
holds ``clock_enable`` high while it drives ``reset`` high and for 3 cycles after.

The top never sends two lookups, or a lookup and the write, to one block in one cycle. If it did,
the write would be performed, and the results of the lookups on that block are not defined.
