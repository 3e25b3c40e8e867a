==========================
Bench coverage and mutants
==========================

The sign-off command measured the line and branch coverage of all bench runs together at both
levels, and the mutant check was run again after a twelfth run, ``ecc_sweep``, was added for the
mutants that had survived (First mutants). The bar is 90% of lines and of branches.

Coverage
========

You repeat the measurement with::

  signoff run signoff/mpa_slice.toml --only coverage -j 4 --out build/cov/slice
  signoff run signoff/mpa_pool.toml --only coverage -j 4 --out build/cov/pool

What stays unreached is listed in ``coverage/uncovered.txt`` of each output folder. Before, the
eleven runs on the RTL of commit ``d295ae8`` left only the code listed under Exclusions. After, the
twelve runs were measured on commit ``40804a8``, the RTL freeze, with those exclusions.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines before
     - Branches before
     - Lines after
     - Branches after
   * - ``mpa_slice``
     - 93.1% (121 of 130)
     - 93.0% (40 of 43)
     - 100% (121 of 121)
     - 100% (40 of 40)
   * - ``mpa_pool``
     - 97.6% (774 of 793)
     - 97.2% (277 of 285)
     - 100% (772 of 772)
     - 100% (259 of 259)

Exclusions
==========

Each exclusion stands under ``[[coverage.exclude]]`` at the end of the level's sign-off
configuration, with its reason. The command matches an exclusion on the text of a source line.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Code
     - Reason
   * - ``mpa_pkg``, ``data_position``
     - It only sets the constant ``POSITION`` of ``mpa_secded_correct``, so it runs at elaboration
       and never in simulation. Both levels.
   * - ``mpa_alloc``, ``default`` of the engine state
     - The state is reset to ``IDLE`` and only loaded with its six named codes. Codes 6 and 7 can
       only be a power-up value before the first reset.
   * - ``mpa_reg_port``, ``default`` of both handshake states
     - The same holds for the fourth code of the two-bit states.
   * - ``mpa_reg_port``, line 106, acknowledge seen in ``HOST_RETRY``
     - Unreachable, see below. Line 97, the acknowledge seen in ``HOST_WAIT``, reads the same and
       leaves the count with it, although every run covers it.
   * - ``mpa_event_counter``, saturation
     - A counter saturates after 2\ :sup:`32` events. At four a cycle at most, that takes over
       10\ :sup:`9` cycles, more than a day of simulation.

The ``cfg_clk`` side enters ``HOST_RETRY`` when it sees ``blocked`` high with the acknowledge low,
and drops its request there. The request was raised while ``blocked`` still looked low, so the
``blocked`` pulse began at most two ``cfg_clk`` periods before it. ``blocked`` then holds for 32
``clk`` edges after the reset, longer than those two periods plus the request synchroniser while a
``cfg_clk`` period spans at most 14 ``clk`` periods, and after that until the core sees the request
low. The withdrawn request is therefore never performed, and no acknowledge reaches the
``cfg_clk`` side in ``HOST_RETRY``. The message model treats an acknowledge in this state as an
error. It passes with the design's hold of 32 and fails on it with a hold of 14::

  model: messages: PASS 9650062 states, 23815093 rules fired in 28s
  model: messages_hold14: FAIL (exit 1) 39186 states, 81366 rules fired in 0s
  model: messages_hold14:   acknowledge seen for a withdrawn request

The branch is kept in the RTL as it stands, and the Specification, section Register port, says
why.

The ecc_sweep run
=================

``ecc_sweep`` first releases a table that was never appended, which must report an error and
leave the free list as it was. It then appends one table to each of the 64 blocks, so every lane
of every slice is used, and reads each block back during its fill. For each row bit r from 0 to 127 it sets
``INJECT_POSITION`` and writes, into every block, row r with a single error at bit r. Rows 128 to
134 hold double errors that pair check bits c0 to c6 with c7, so each leaves a syndrome of one bit,
and row 255 holds a clean deleted entry. Every row is then looked up with its own key, on rotating
ports, and ``CORRECTED_COUNT`` and ``UNCORRECTABLE_COUNT`` must read 8,192 and 448.

The run then releases every table and reads back all 64 ``TABLE`` and ``BLOCK`` registers. A
free block must keep the table and ordinal of its release, and an emptied table its old head and
tail (Specification, section Allocation and section Register map). These two checks now apply to
every run. Block 0 is then given to another table before the table whose tail it was appends
again. Finally a core reset strikes with lookups in flight. ``write_ready`` and ``reg_ack`` are checked
in every cycle for 60 cycles after it, as they are for 40 cycles after the first reset.

The run takes 37 us of simulated time and about 5 s. Each new check was seen to fail on a copy of
the RTL in the build folder:

.. list-table::
   :header-rows: 1

   * - Change in the copy
     - Message
   * - Deleted entries hit
     - ``row 255 ... expected hit 0 action 00000000 ecc 0, got hit 1``
   * - ``error_mask[1]`` held at 0
     - ``row 1 ... expected hit 1 action ca61f987 ecc 0, got hit 0``
   * - ``write_ready`` low 30 cycles after reset
     - ``write_ready 0 before edge 75 with the buffer empty, core out of reset``
   * - Block 49 not clocked as a command is accepted
     - ``BLOCK 49: state 0, expected 1``
   * - New tail written after a release empties a table
     - ``TABLE 12: head 1 tail 0, expected head 1 tail 1``
   * - Block 36 loads its table on every enabled edge
     - ``BLOCK 36: table 49 ordinal 0, expected table 13 ordinal 0``
   * - Bit 5 of the free-list counter flipped at every accepted command
     - ``append of table 25: status block 32, expected 0``

Mutants
=======

You repeat the check with::

  signoff run signoff/mpa_slice.toml --only lock,design,bench,mutants -j 4 --out build/cov/slice_mut
  signoff run signoff/mpa_pool.toml --only lock,design,bench,mutants -j 4 --out build/cov/pool_mut

The bar is 26 of 30 over all modules and 14 of 20 in control logic. The draw follows the RTL, so
the pool was also checked with the new bench on the RTL of the before column.

.. list-table::
   :header-rows: 1

   * - Level
     - RTL
     - Before (11 runs)
     - After (12 runs)
   * - ``mpa_slice``
     - ``40804a8`` (slice RTL as at ``d295ae8``)
     - 26 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - ``mpa_pool``
     - ``d295ae8``
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - ``mpa_pool``
     - ``40804a8``
     - --
     - 28 of 30, 18 of 20

The slice's four survivors (First mutants) are all caught by ``ecc_sweep``. The register clock
gates of ``3fd54cc`` changed the top's draw, and four new survivors showed on the way to
``40804a8``: block 49's clock enable inverted at command acceptance, ``predecessor_found`` stuck at
1, block 36's table loaded on every enabled edge, and bit 5 of the free-list counter inverted
whenever the engine is clocked without an append. The read-back after the releases catches the
first three. The fourth shows only after an odd number of engine edges, which an error command
gives, so ``ecc_sweep`` now starts with the release of an empty table, and the first append must
still take block 0.

The top's survivors at ``40804a8`` are these::

  survivor 16 (all): rtl/mpa_event_counter.sv:24: u_reg_bank.u_dropped.sum[32] stuck at 0 as the
    condition of 'sum[32] ? '1 : sum[31:0]'
  survivor 24 (all): rtl/mpa_spine_station.sv:88: bit 3 of a constant inverted in 'if (reset) begin',
    in the logic of g_station[1].u_station.east_valid
  survivor 99 (control): rtl/mpa_block_lane.sv:160: u_slice1.lane[2].u_lane.valid_ec stuck at 1 as
    the condition of 'if (valid_ec) begin'
  survivor 104 (control): rtl/mpa_block_lane.sv:119: bit 0 of a constant inverted in
    'valid_ec <= 1'b0;', in the logic of upper_pairs.u_slice7.lane[2].u_lane.valid_ec

The first wraps the dropped-write counter instead of saturating it (see Exclusions). The other
three change no output in any cycle, so no test can catch them:

* Station 1's ``east_valid`` for port 3 reads 1 only after the last reset edge. The slice ignores
  it, because its own reset flop is high one and two edges later. The select that it sets loads the
  station's RM register for a record slot that the reset has emptied, and the result registers load
  only for a served lookup of that slot.
* A lane's CK register that loads on every edge, or once more after a reset, loads from the EC
  registers. These hold the last row read in the lane, and the slice passes a lane's CK register to
  a port only after a lookup of that port has reloaded it.

The bench's own RTL runs (``bash tb/run_bench.sh``) now catch all four. Their build adds probes that
bind into every block lane, spine station and event counter. The ``ecc`` run presets
``DROPPED_WRITE_COUNT`` through its probe to 0xFFFF_FFFD and reads it after each of four dropped
writes, and a copy with survivor 16 reads 0 after the third (Specification, section Register map).
The station probe requires the lookup and write valids to be clear after every reset edge, and the
lane probe requires the same of the port tags and the EC valid (Specification, section Minimum
length of rst_n, and Interface, section Slice ports). A copy with survivor 24 or 104 therefore fails
every run at its first reset. The lane probe also requires the CK register to change only at an edge
after the EC valid was set. ``ecc_sweep`` now ends with a core reset while blocks 16 to 19, which
are lane 2 of slices 0 to 3, are read on all four ports with a new row in every cycle. The slices'
reset then clears the EC valids at the edge at which EC takes a row unlike the one in CK, and with
survivor 99 block 17's CK register changes five edges after the reset is sampled. Each check was
seen to fail on a copy of the RTL in the build folder in which one named instance carries a
survivor's change, or a like one in a write valid or a port tag, and all twelve runs pass on the RTL
itself.

The sign-off command still counts these mutants as survivors. Its design check refuses a bench that
reaches inside the design, so the probes are not among the bench's files, and its mutants run on a
flattened netlist whose registers have lost their names. At ``5b92571`` its draw held three of
them, as survivors 16, 26 (station) and 110 (CK register). The stations' split registers of
``e2ef3d6`` changed the draw, which now catches 28 of 30 mutants and 20 of 20 control mutants. Its
two survivors are 16 (the dropped-write counter) and 25, which sets bit 3 of a station's
``east_valid`` on reset, the same change as survivor 24 above, which the station probe's reset
check was seen to catch. A build without the probes prints that
their checks did not run, and only a build that defines ``MPA_POOL_RTL``, as the RTL runs do, fails
when a probe is missing.

Unchecked
=========

The saturation of ``CORRECTED_COUNT``, ``UNCORRECTABLE_COUNT`` and ``COLLISION_COUNT`` is neither
reached nor checked, and that of ``DROPPED_WRITE_COUNT`` is checked only from a preset in the RTL
runs. The three mutants above change no output, but the check could not prove that within its time
limit on the full pool, so they stay as survivors rather than proved equivalents.
