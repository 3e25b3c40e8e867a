================
RTL setup copies
================

The top's RTL was changed after the freeze (RTL freeze) to mend the setup miss at SS on the routed
top of Pool second route: -97 ps over 915 of 24,081 endpoints, TNS -27.8 ns. Each change below
answers a class of failing paths in the sign-off timing report of that layout (commit ``dddbeac``,
``signoff run signoff/mpa_pool.toml --record``). The slice, its lanes and the package are unchanged,
and every port keeps its behaviour to the cycle, the 12-cycle latency included. The top has not
been laid out again, so the figures after the change are synthesis figures.

Cause
-----

The sign-off report's worst path and the classes read from its list of failing endpoints:

.. code-block:: text

   fail setup/func/SS: -0.097075 ns, u_translate.lookup_valid[1]$_DFF_P_/QN to
     u_write_path.lane_data[64]$_DFFE_PP_/D; 915 of 24081 endpoints miss, by 27.76 ns in all

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - Class (start to end)
     - Endpoints
     - Worst (ps)
     - Change
   * - Write lane from the lookup valids (``lookup_valid`` to ``lane_data``, ``lane_row``,
       ``lane_block``, ``lane_slice_valid``)
     - 146
     - -97.1
     - 1
   * - Block compares from the IN, slot and input registers (``slot_ordinal``, ``slot_table``,
       ``slot_valid``, ``request_table``, ``request_row``, ``input_row``, ``input_table`` to
       ``slot_match`` and ``lookup_match``)
     - 215
     - -83.3
     - 2
   * - Register port and engine into the descriptors (``release_command``, ``access_address``,
       ``u_request_sync.q`` to ``block_table``, ``block_ordinal``, ``block_state``)
     - 152
     - -51.6
     - 3
   * - Register read data (``access_address`` to ``access_read_data``)
     - 19
     - -64.8
     - 3, in part
   * - ``write_valid`` to the 14 copies of the input gate's enable
     - 14
     - -84.1
     - 4
   * - TX fields from the match vectors (``lookup_match`` to ``tx_key``, ``tx_row``, ``tx_block``)
     - 90
     - -26.8
     - 5
   * - Input ports to the IN and accepted-write registers and to the lookup gates' enables
     - 221
     - -93.2
     - none (layout)
   * - Engine search and fill (``engine_table`` to ``predecessor``, ``fill_row`` to ``fill_valid``),
       descriptor and slot gate enables, lookup valids to the TX valids, station selects to RM
     - 62
     - -78.5
     - none (listed)

Changes
-------

#. **Write lane.** The lane's wait for a lookup read its block from the TM match vectors ANDed with
   the TM valids, so a lookup valid passed a 64-bit AND-OR, the slot arbitration and the 139-bit
   lane select in one cycle. A lookup and a buffered write compare the same table and ordinal
   fields with the same descriptors, so they match one block exactly when those fields are equal and
   a block matches at all. Each slot now compares its table and ordinal with the valid requests at
   IN as they enter TM and keeps the outcome in a flag (``slot_read``). A write entering the buffer
   also records which slots hold its table and ordinal (``slot_same``), and each slot registers
   whether each pair's blocks hold its match (``slot_found``), so the drop and the choice at TX read
   flags rather than the match vectors. The rules of the Write lane section hold to the cycle, which
   the ``hot_table`` run checks.
#. **Copies by pair.** Every table and ordinal that the 64 compares read has a copy for each pair,
   feeding only the 16 blocks of that pair: the four IN ports (``pair_request_table``,
   ``pair_request_ordinal``), the incoming write (``pair_input_table``, ``pair_input_ordinal``) and
   the four slots (``pair_slot_table``, ``pair_slot_ordinal``), with copies of the input and slot
   valids that give each pair its own slot load select (``pair_slot_load``). The synthesis script
   keeps every register under its own name, and the netlist holds all 452 copies as registers of
   their own (``grep`` of ``1_synth.v``).
#. **Descriptor writes.** The engine gave one write flag, an index and values, so the acceptance of
   a command passed an index multiplexer and 64 decoders before the entries' loads. The engine now
   gives a write flag per entry (block, successor, table, and head), each decoded from registers and
   qualified by the acceptance last, and chooses the values by registers alone. A prepared command
   is still held by the register port with the same address and write flag, so the acceptance
   reads only the port's valid (``access_valid && prepared``), which keeps the address decode off
   these paths. The register bank decodes a written register in the access's first cycle, so the
   counters' clears and ``INJECT_POSITION`` no longer pass the address compare.
#. **Input gate.** The accepted write's registers, and their copies, now load whenever
   ``write_valid`` is high. They are read only at the edge after an accepted write, so a load without
   acceptance is harmless, and ``write_ready`` and the reset leave the gate's enable.
#. **TX fields.** The TX block, row and key load with every valid lookup. A lookup that is not served
   leaves no slice valid and no record, so its fields are never read, and the served flag left 408
   loads.

``write_ready`` is not driven straight from a flip-flop. It is ``buffer_ready`` ANDed with the
synchronised core reset, as the Write lane section states, and the sign-off report's miss at the port
(-12.8 ps) starts at ``buffer_ready``. A flop that gave the same value would have to read the first
stage of the reset synchroniser, which the crossing check forbids, or fall and rise one edge later
around a reset, which changes the edges that the Interface document states and the bench checks.
It was left as it is.

Figures at synthesis
--------------------

``make BUILD=build SYNTH_THREADS=3 build/mpa_pool/1_synth.v`` on the tree before (commit
``f48b8e3``, in a copy) and after. The classes come from the synthesis script's own path check
with all failing endpoints listed, read in a copy of the script outside the project. Synthesis
times with ideal clocks and fan-out wires before buffering, so its slacks are not those of the
layout. At synthesis the write lane's misses start at ``slot_match`` before the change and at
``slot_valid`` after it, never at the lookup valids, which came first on the layout through its
clock skew.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Before
     - After
   * - Cells
     - 38,389
     - 39,488
   * - Registers
     - 9,442
     - 9,935
   * - Worst slack (ps)
     - -127.7
     - -88.9
   * - TNS (ns)
     - -118.5
     - -42.7
   * - Failing endpoints
     - 3,239
     - 1,581
   * - Write lane capture: endpoints, worst (ps)
     - 69, -25.8
     - 74, -28.7
   * - Block compares
     - 487, -82.5
     - 2, -3.5
   * - Descriptor writes
     - 2,178, -96.6
     - 1,277, -88.9
   * - Register read data
     - 24, -51.5
     - 24, -77.1
   * - Event counters
     - 130, -127.7
     - 116, -83.4

Note that synthesis swings widely between runs with small changes to the RTL: the worst slack of
intermediate versions ranged from -88.9 to -135.8 ps, and the register read data, which no change
touches, moved from -51.5 to -77.1 ps. The descriptor writes at synthesis now start at the engine's
state and the free-list count rather than at the register port.

Checks
------

.. code-block:: text

   bash tb/run_bench.sh      12 of 12 runs pass, 4.0 lookups per cycle, latency 12
   signoff run signoff/mpa_pool.toml --only design,bench,coverage,mutants --out build/so_rtl -j 3
     PASS  design, bench, coverage
     PASS  mutants    28 of 30, 19 of 20 (the frozen RTL: 28 of 30, 18 of 20)
   signoff run signoff/mpa_pool.toml --only lock --out build/so_lock
     PASS  lock

The three survivors are those of the frozen RTL (Bench coverage and mutants): the dropped-write
counter's saturation, a constant in a station's reset and a slice lane's ``valid_ec``. The first
mutant run on this RTL, before the bench change below, gave 28 of 30 and 18 of 20, with one new
survivor in the
descriptor writes: ``tail == BLOCK_BITS'(block)`` stuck at 1 for block 62. A release then also
writes block 62 whenever its gate is open, which the engine opens for the next block to issue. That
block is FREE, so only its table and ordinal in the register map change. ``churn`` now releases a
table when 62 blocks are in use and reads block 62 back, and a copy of the RTL with this fault fails
with ``BLOCK 62: table 36 ordinal 0, expected table 0 ordinal 0``.

The acceptance from ``access_valid && prepared`` rests on the register port holding a prepared
command. An assertion bound into ``mpa_alloc`` in a copy outside the project, which compares
``command_valid`` with ``access_valid`` in every cycle with ``prepared`` set, held in all 12 runs
over 492 such cycles. It is not part of the bench, because the bench also runs on the netlists,
which do not keep these names. Without the ``prepared`` term it failed at the first register read.
A copy of the RTL whose slot flags never mark a read (``slot_read`` held at 0) fails ``hot_table``
with ``lookup port 0 sampled at edge 722 ... expected hit 1 action f50056ef ecc 0, got hit 0``.

The Murphi models are not affected. ``pipeline.m`` decides the lane's wait from the blocks that the
lookups in TM read, and the RTL gives the same decision from registers, and ``messages.m`` cancels a
waiting command when the request falls, as the acceptance still does.

Not checked
-----------

The top has not been placed and routed with this RTL, so its sign-off slack is unknown, and the
equivalence of a new routed netlist is left to the next layout. The input ports' paths (221
endpoints) are a matter of where the layout places the IN registers, the accepted write's registers
and the lookup gates, 100 to 270 ps of buffers from their pins, and no RTL change mends them. The
engine's predecessor search (``engine_table`` to ``predecessor``, -49 ps) and its last fill row
(``fill_row`` to ``fill_valid``, -78.5 ps), the descriptor and slot gates' enables (-59 ps) and the
lookup valids into the TX valids (-69 ps) are left for a later change.
