==========================
Adularia-MPA design review
==========================

The plan was reviewed against the requirements by working concrete cases through it: ordinary
operation, limits and mode changes, and the budgets. Each finding below has its failing case, and the
plan was fixed. The rules that the fixes changed (the write lane, the register port and the resets)
were then reviewed in the same way, which gave the cases S1 to S5. The protocol models of the register
port and the allocation pipeline found the case M1. Bench runs are named by their ``+test`` name, and
layout runs by what they check.

Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 26 14 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - Table 3 has one block, which port 0 looks up in every cycle. A write to table 3 meets a
       lookup of that block at TX in every cycle and never issues, and the writes queued behind it
       hold ``write_ready`` low for the whole pool.
     - Serious
     - A write that had waited 8 cycles took the block, and the displaced lookup returned valid with
       hit and ECC flag low.
     - ``hot_table``
     - The 8-cycle limit is replaced by the rule of S1.
   * - R2
     - Inject value 2 with both flipped bits in the action pointer leaves the key intact and the
       action pointer non-zero, so the old hit rule returned a hit with a wrong action pointer.
     - Serious
     - A hit needs a row without an uncorrectable error. Such a row returns hit low, action pointer
       zero and the ECC flag high.
     - ``ecc``
     - Fixed
   * - R3
     - A request is raised at 0 ns and ``rst_n`` is low from 0.3 to 6.0 ns. The core leaves reset
       at about 7.4 ns with the synchronised request still high, performs it, and the ``cfg_clk``
       side then completes the transfer as having no effect.
     - Serious
     - After its reset, the core performs no request until it has seen the request low.
     - ``core_reset``, ``reset_min``
     - Fixed, and the rule is now carried by the ``blocked`` flag of S2.
   * - R4
     - At four slices, block 4 went to slice 4 mod 8, which does not exist, and so did half of the
       blocks.
     - Serious
     - Block b lives in slice b mod ``NUM_SLICES`` as local block b div ``NUM_SLICES``.
     - ``slices4``
     - Fixed
   * - R5
     - The macro's Liberty charges its clock energy on every edge whatever the enable, so with only
       the slice's entry gate all 16 macros of a busy slice toggle. The pool drew about 570 mW of
       macro power against the 27 mW of the specification's figures, and the top's drop passed its
       share.
     - Serious
     - A clock gate on each block's macros, enabled only when the block is addressed, and the idle
       0.1 mW charged to every macro.
     - Slice power and drop sign-off (Slice first route: 9.28 mW at the workload, 0.18% drop)
     - Fixed
   * - R6
     - Merging all eight slices at the north end brought every slice's 140 result bits up the spine,
       about 1,424 wires between pairs 2 and 3 against about 1,200 tracks. Routed over the slices
       instead, the result from ``u_slice0`` runs 450 um without repeaters, with a far-end slew of
       about 336 ps against the 320 ps limit.
     - Serious
     - A merge chain through the stations, re-driven in each, so 140 wires run north.
     - Top global-route congestion and electrical check on the result nets (Pool first route:
       no router violation, electrical check passed)
     - Fixed. The RM registers now stand at the stations, so the chain carries registered
       results (Specification, section Lookup pipeline)
   * - R7
     - Four lookups and a write on five blocks of one row put eight active macros in that row, 54%
       more current than the even spread of 0.975 mW a macro that the slice's drop was judged on.
     - Serious
     - The project's own drop check puts 10 active macros at 1.5 mW, in every choice of five
       blocks, and holds the slice to 0.5% at SS.
     - ``make macro-drop`` (Power checks)
     - Fixed. Strap pairs every 4.944 um put two pairs over every lane channel, the top lands on
       the slice every 5.4 um, and the check bounds the activity that it propagates. At SS it
       reads 0.234% on VSS (Power at SS in ``runs/``)
   * - R8
     - The slice's run was fed along every M5 strap while the top saw the slice's current enter at
       the same pins, so the drop along the straps between the top's landing points counted in
       neither level.
     - Serious
     - The top's grid lands on the slice's straps at a fixed pitch, and the slice's run is fed at
       exactly those points.
     - Slice drop with the top's landing points as sources (sign-off ir, 0.18%), and
       ``make check-feed``
     - Fixed
   * - L1
     - ``write_ready`` and ``reg_ack`` with a synchronous reset stayed high until the first edge
       after the reset, so a port could accept a transfer while the logic behind it was in reset.
     - Lesser
     - Both were forced low by the reset synchroniser's output.
     - ``core_reset``, ``reset_min``
     - Superseded by S3
   * - L2
     - A slice whose reset register sits behind its clock gate kept its reset high when its clock
       stopped after the reset.
     - Lesser
     - The top holds the slice's ``clock_enable`` high during reset and until the slice's reset
       registers have cleared.
     - ``core_reset``, ``both_resets``
     - Fixed
   * - L3
     - A command written during a zero-fill had no defined outcome.
     - Lesser
     - The transfer is acknowledged only when the engine accepts the command.
     - ``churn``, ``cfg_reset``
     - Fixed
   * - L4
     - A lookup that loses a collision returns a result that looks like a real miss.
     - Lesser
     - None in the logic, because the single-port macros cannot serve both. The neighbours' rule
       never to send one table to two ports in a cycle is stated, losses are counted, and the row
       for the error log now travels in the record.
     - ``collisions``, ``ecc``
     - Fixed
   * - L5
     - The band between the slice's macro rows carries about 820 wires on M2 and M4, near 80% of its
       capacity, and a block lane is over 75% dense.
     - Lesser
     - The band's height is derived from its wire count (Specification, section Floorplan).
     - Slice global-route congestion
     - Fixed
   * - L6
     - A clock gate whose test enable is held high passes no edge in the timer, so the shift paths
       at the slice boundaries would go unrepaired.
     - Lesser
     - The flow's constraints leave ``scan_en`` free.
     - Shift-mode timing at both levels
     - Fixed

Review of the changed rules
===========================

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 26 14 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - S1
     - With the fix of R1, a table looked up in every cycle loses one lookup to each write that
       has waited 8 cycles. The displaced lookup returns a miss for an entry that exists, and the
       stage applies its miss action to that packet. A waiting write also still held back writes
       to every other block for up to 8 cycles.
     - Serious
     - A write never displaces a lookup and waits, without limit, for a cycle in which its block is
       not read. Order is kept within a block, writes to other blocks pass, buffered writes are
       translated again every cycle, and the update engine must leave a block a free cycle.
     - ``hot_table``
     - Fixed
   * - S2
     - A core reset strikes during an append's register transfer. The plan's ``cfg_clk`` side
       completes the transfer with read data zero and no effect, so the host receives ``reg_ack``
       for a command that was never performed and takes the table to have grown.
     - Serious
     - The core's reset sets a ``blocked`` flag, which clears after a hold of 32 cycles once the core
       sees the request low (M1). The ``cfg_clk`` side drops its request, raises it again once
       ``blocked`` has cleared, and acknowledges the host only on a real acknowledge.
     - ``core_reset``, ``reset_min``
     - Fixed
   * - S3
     - The plan forced ``write_ready`` and ``reg_ack`` low straight from the reset synchroniser's
       output, which follows the pin at once. ``rst_n`` falling 100 ps before a ``clk`` edge moves
       ``write_ready`` inside the update engine's input window, so the engine can count a write as
       accepted that the core never stores. ``reg_ack``, forced by a reset of the other clock,
       changes at any point of the ``cfg_clk`` cycle.
     - Serious
     - Both resets are synchronised on assertion and on release. ``write_ready`` is a flop ANDed with
       the reset synchroniser's output flop, so it changes only after a ``clk`` edge and falls at the
       edge at which the core's reset rises. ``reg_ack`` comes straight from a ``cfg_clk`` flop.
     - ``reset_min``, ``core_reset``, ``cfg_reset``
     - Fixed
   * - S4
     - ``cfg_rst_n`` strikes while an append waits for a running zero-fill. The ``cfg_clk`` side
       forgets the transfer, but the ``clk`` side performs the append when the fill ends and raises
       an acknowledge that a short reset lets the next transfer take as its own, with the old read
       data.
     - Serious
     - A waiting command is cancelled when its request falls. The minimum length of ``cfg_rst_n``
       is derived so that the ``clk`` side sees the request fall and the unreset synchronisers
       settle before a new request (Specification, section Resets).
     - ``cfg_reset``, ``reset_min``
     - Fixed
   * - S5
     - The top counts each slice at its own run's power, which spreads the workload over all
       slices. Four lookups and a write into one slice put its worst state under one part of the
       top's grid, a peak that the averaged run does not show.
     - Serious
     - The top's drop is run with one slice at its worst-state power and the others idle, once for
       each slice position, and each run is held to the top's 2.0% (Specification, section Power).
     - ``make slice-hot-drop`` (Top drop with a hot slice)
     - Met on the final routed top: 1.66% (VDD) and 1.45% (VSS) at worst, with each slice fed at
       its landing points and propagated activity held to one transition a cycle. The method
       agreed with the sign-off drop run at the workload on Pool second route (1.18% against
       1.25%). The top's sign-off run at the workload reads 0.92% (VDD) on the final layout

Findings of the protocol models
===============================

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 26 14 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - M1
     - The host raises an append while the core is in reset. At the first edge after the reset the
       request synchroniser still shows the old low, so ``blocked`` clears, and one edge later the
       core performs a request that was raised before the reset ended. With ``blocked`` held for 8
       edges after the reset, the ``blocked`` pulse is still crossing to ``cfg_clk`` when the hold
       ends. The core performs the raised request, the ``cfg_clk`` side then sees ``blocked``,
       withdraws the request and raises it again, and the command is performed twice. A hold of 14
       edges fails in the same way.
     - Serious
     - ``blocked`` is held for 32 cycles after the core reset and then clears at the first edge at
       which the synchronised request is low. The message model passes with a hold of 15 or more.
     - ``reset_min``
     - Fixed. ``reset_min`` appends to an empty table across a minimum-length core reset started at
       every ``clk`` cycle from three ``cfg_clk`` cycles before the request to six after it, at the
       run's clock and again with ``clk`` at 1.2 ns, and checks that the table never holds two
       blocks. With the hold at 0 or 1 it fails at 1.2 ns. At 740 ps the core accepts the first
       request before the ``cfg_clk`` side withdraws it, so the double does not arise there. Holds
       of 8 and 14 were not simulated.

Review of the 62% floorplan
===========================

The outline goals took the slice to 194.832 by 120.96 um (port region 16.848 um, lane channels
11.056 um) and the top to 479.52 by 527.04 um with all of its logic in an 89.856 um spine. The
specification with that change was reviewed in the same way, with the ASAP7 platform's layer
pitches and cell sizes. The cases that held are not listed: the port region's vertical tracks
(about 760 against at most 310 turning wires), the cut from the port region into the band (about
1,190 usable tracks for about 950 wires), the hold-buffer room along the macro inputs (88% of the
strips), the spine's tracks for the request bundle (15 to 20% of M5 and M7) and the outline's
arithmetic and aspect (1.099).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 26 14 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - F1
     - The result chain was said to run north on M6 and M7, but M6 is a horizontal layer in the
       ASAP7 technology, so the 470 um run has M7 alone. A model of the chain with three station
       multiplexers and a buffer every 70 um arrives at 621 ps at SS, and with the 5% derates on
       about 670 ps of clock that is not shared, the slack is about +6 ps. If each station's
       multiplexer stands in the spine while the chain runs over the slices, the detours make the
       path about 805 um and the slack about -160 ps.
     - Serious
     - The specification says M7. The chain is not changed: the layout's own timing decides it.
     - Sign-off slack at SS on the routed top (Pool spine floorplan)
     - Closed. The top's full sign-off run meets setup at SS on the routed top, result chain
       included, and so does flat timing with the slices' netlists (Top routed ECO).
   * - F2
     - The band carries about 950 through-wires on about 1,190 usable horizontal tracks, and the
       narrower channels move about 1,000 um\ :sup:`2` of lane logic into the band, which leaves
       about 240 tracks for the lanes' own wiring.
     - Moderate
     - Judge the floorplan at global route and by a trial detailed route before timing.
     - Slice 62% floorplan: 8.3% of the die over capacity, peak 136% at the first channel's mouth
     - Closed. The slice routes with no router violation.
   * - F3
     - The specification gave the spine "some 52,000 um\ :sup:`2` of rows", more than the whole
       spine (47,358 um\ :sup:`2`), and the BUFx2 area as 0.0875 um\ :sup:`2` where the library
       gives 0.0729 um\ :sup:`2`.
     - Minor
     - The figure counts the southern strip beside the spine too, which the specification now
       says. The hold strips' sizing keeps the larger area, which leaves margin.
     - ``make check-floorplan-pool`` (51,566 um\ :sup:`2` of rows beside the slices)
     - Closed

Review of the split stations and the slice budgets
==================================================

Before the change to the stations and the slice budgets was committed, the specification and the
change (RTL, placement script, slice constraints and budgets) were reviewed by working through hold
at the boundary at FF, the scan chains, the reset of the copies, idle power, spine room and the
result chain, with the budget figures of a trial layout. The trial was routed against the slice's
earlier view. The first two findings are serious.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 26 14 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - B1
     - With every RM register at its slice's pins, the chain from pair 0's RM to OUT misses setup
       at SS by 21 ps on the trial top, and 1,244 hold buffers stand between the slices' outputs
       and RM.
     - Serious
     - No RM register stands more than 300 um from the north edge, and each stands halfway between
       its pin and the middle of the spine, so the wire absorbs hold. Each slice is balanced 15 ps
       after its station's registers.
     - Setup at SS of the routed top (``make pool``, sign-off timing)
     - Closed. The sign-off command's timing check of the routed top passes, with +15.9 ps of
       setup at SS and +9.5 ps of hold at FF (Slice budgets in ``runs/``).
   * - B2
     - The budget check matched the new rows (``lookup*_key``) against bit names
       (``lookup0_key[69]``) and stopped, and its selftest edited a row that no longer exists.
     - Serious
     - A pin takes the row that matches its own or its bus's name, as the sign-off configuration
       does, and the selftest narrows ``lookup*_key``.
     - ``make budget-figures budget-figures-selftest``
     - Closed
   * - B3
     - The hold margin at the slice inputs was not measured, and the station flops beside the pins
       have almost no wire after them.
     - Minor
     - The check measures the shortest path outside at both corners. The minimum budgets let an
       input change 10 ps and an output 20 ps before the slice registers' clock.
     - ``make budget-figures`` at FF, the slice's hold at its budgets
     - Closed (Integration notes, section Budgets at the slice boundary)
   * - B4
     - The slices lag their stations by up to 30 ps, and the tree builder can only add delay to a
       slice that is early.
     - Minor
     - Each slice is aimed 15 ps after its station's registers, and the budgets are derived from
       the routed clocks.
     - ``make budget-figures`` clock lines, ``make clock-skew``
     - Closed
   * - B5
     - The valid pins took 241 ps outside against 240, since each valid flop also fed the station's
       select delay through two buffers.
     - Minor
     - Twins of the SP valids start the select delay, and the valid budget is 245 ps.
     - ``make budget-figures``, bench run ``workload``
     - Closed
   * - B6
     - Idle power rises with the new gates' copies and the stronger flops, and the specification's
       clock-gating totals are stale.
     - Minor
     - The power ratio is measured again, and the specification's totals are brought up to date
       (11,991 of the top's 12,687 flip-flops not clocked when idle).
     - ``make power-ratio``
     - Closed. The pool's idle power at SS is 9.0% of full load, within 15% (Power at SS in
       ``runs/``).
   * - B7
     - The stronger drive of the RM registers is not held, and some comments of the placement script
       are stale.
     - Minor
     - Scan flip-flops are excluded from the resizer's choice, so the drive stays. The comments are
       brought up to date.
     - Cell names in ``11_final.v``
     - Closed
   * - B8
     - No probe checks the station's two new merge flags.
     - Minor
     - The station probe checks that both clear on a reset edge and never rise together.
     - Every bench run (``mpa_station_probe``)
     - Closed. A copy of the station that raises both flags made the ``workload`` run fail on
       the check (``merge_west 1000 and merge_east 1000 select both slices``), and the bench's
       twelve RTL runs pass on the RTL.
   * - B9
     - The integration notes and the specification no longer match the change.
     - Minor
     - Both are brought up to date.
     - Reading
     - Closed

Scan chains and reset gave no finding. The 2,752 new flip-flops join the top's 23 ``clk`` chains,
whose longest stays at 1,946 of the 3,000 allowed, and every station gate takes ``scan_en`` as its
test enable (``make scan-shift``). The copies need no reset, because a slice loads its PI fields only
with its valid, and the valids, the reset flops and both merge flags clear on reset, so the
specification's reset minimum stands (bench run ``reset_min``).
