================================
Adularia-MPA integration notes
================================

The chip places the pool as a hard macro, ``mpa_pool``, 64 times. Each pool is built from its own
netlist and eight placements of the hardened slice ``mpa_slice``. These notes give what you need to
place, time, supply and test the pool in the chip, and what the pool's own layout assumes of the
slice. The ports themselves are described in the Interface, and the rules behind them in the
Specification.

Figures in these notes come from the final layouts of both levels. The slice is the one of the run
record Slice 62% floorplan, section Strap vias, with 0.12 um supply straps, and the top is the one
of the run record Top routed ECO. The release run of Release 1.0 (commit ``5b92571``) rebuilt both
from a clean checkout byte for byte and signed both off again. Each figure names the target or
sign-off run that gave it on these layouts. A figure marked *estimate* rests on the slice's abstract
or on the block macros' typical-only timing view, and is not a flat or sign-off figure.

Views
=====

``make`` (or ``make handoff``) writes the hand-off views of both levels under
``build/handoff/mpa_pool`` and ``build/handoff/mpa_slice``. A view is copied only when its content
has changed, so an unchanged view keeps its date.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Contents
   * - ``final.gds``
     - The routed layout, merged with the cells' layouts. The block macros are abstracts only, so
       their cells are empty. The pool's GDS holds the slice's. Every date in the file is zero, so
       the same routed layout always gives the same bytes.
   * - ``11_final.v``
     - The routed netlist without taps and fill.
   * - ``11_final.spef``
     - The extracted parasitics. ASAP7 has one set of extraction rules, so one file serves every
       corner.
   * - ``*.func.sdc``, ``*.shift.sdc``
     - The constraints of the two modes.
   * - ``mpa_pool.lef``, ``mpa_slice.lef``
     - The abstract, with the outline, signal pins with their layers and shapes, supply pins and
       obstructions.
   * - ``*_SS.lib``, ``*_TT.lib``, ``*_FF.lib``
     - The timing views. Each is written from the routed block and its parasitics in a session with
       that corner alone, from the functional constraints without driving cells, so that no arc
       counts an input driver and the fast view keeps the fast clock-to-output. The pool's views
       time the slices by the slice's own view at the same corner.

.. list-table:: The two abstracts
   :header-rows: 1
   :widths: 16 22 30 32

   * - Block
     - Outline (um)
     - Signal pins
     - Supply pins and obstructions
   * - ``mpa_pool``
     - 479.52 by 527.04
     - 856, on M5, on the south and north edges
     - ``VDD`` and ``VSS`` on the M9 straps (88 and 89 straps, 1.6 um wide, 5.4 um apart for
       each rail). M1 to M9 are obstructed over the whole die.
   * - ``mpa_slice``
     - 194.832 by 120.96
     - 692, on M4, on the spine-facing west edge
     - ``VDD`` and ``VSS`` on 40 M5 straps each (0.12 um wide, in pairs every 4.944 um from
       1.02 um), with the M1 and M2 rails. M1 to M5 are obstructed over the whole die.

``make check-abstract`` compares each LEF with its routed DEF. It checks the size against the die,
every signal pin against the DEF's pin on the same layer and with the same shapes, the supply pins
against the DEF's shapes on the layers that the chip joins, and an obstruction on every metal below
the highest one. ``make check-abstract-selftest`` damages copies of both LEFs seven ways (size, a
moved pin, a pin on another layer, a missing pin, supply shapes on another layer, no obstructions,
a cut-off file) and expects each to fail. Both LEFs of the final layouts pass the check, and the
table above gives what it read.

Note that no check of the sign-off command judges a block's abstract. Its ``lef`` check serves only
cell libraries and analog blocks. At the pool's own sign-off the ``macros`` check compares the
slice's LEF, Liberty and model on their pins, but nothing there reads the pool's LEF or Liberty.
The chip's own run is the first to use them.

The pool's timing views leave out the path exceptions that name an end (the one-period bounds
between ``clk`` and ``cfg_clk`` and their dropped hold checks), so on paths between the two clocks
a view can be tighter than the pool. The slow view of the final top gives ``clk`` a minimum period
of 733 ps against the 740 ps of the constraints, and the slice's slow view gives 736 ps (both
*estimate*, from the views that each level's abstract stage wrote, ``make pool-abstract`` and
``make slice-abstract``).

Pin orders
==========

Every signal pin of the pool stands on M5, two tracks (0.096 um) apart or more, clear of the supply
straps. Requests, writes, the register port, clocks, resets and scan enter on the south edge within
about 40 um of its centre, and results leave from the centre of the north edge. Every pin of the
slice stands on its west edge on M4, in data-flow order from south to north. The west slice of each
pair is mirrored, so all eight face the spine. ``clk`` stands on the track nearest the slice's
mid-height, so the order reads the same from the south in both orientations.

The tables below are generated from the routed DEFs by ``make pin-order`` (``scripts/pin_order.py``)
and must be generated again after a floorplan change. ``make check-pin-order`` fails while they
differ from the DEFs. A group that another group splits along an edge has a row for each part.
Ranges give the pins' centres along the edge, in the block's own coordinates.

.. include:: pin_order.rst

Neighbours' assumptions
=======================

The pool's port budgets, drivers and loads are the specification's. A budget is the delay outside
the pool, counted from the mean clock arrival at the pool's port registers. Each input is driven by
a ``BUFx4_ASAP7_75t_R`` and each output carries 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 16 24

   * - Ports
     - Clock
     - Input budget
     - Output budget
     - Neighbour
   * - ``lookup*``
     - ``clk``
     - 330 ps
     - --
     - Hash unit
   * - ``write_*`` (``write_ready`` out)
     - ``clk``
     - 370 ps
     - 370 ps
     - Update engine
   * - ``result*``
     - ``clk``
     - --
     - 300 ps
     - Action unit
   * - ``reg_*``
     - ``cfg_clk``
     - 2.5 ns
     - 2.5 ns
     - Register host
   * - ``scan_*``, functional mode
     - ``clk``, chain 23 ``cfg_clk``
     - 100 ps
     - 100 ps
     - Test controller
   * - Every port, shift mode
     - both at 10 ns
     - 3 ns
     - 3 ns
     - Test controller
   * - ``rst_n``, ``cfg_rst_n``
     - none
     - one ``clk`` period to the first synchroniser stage
     - --
     - Reset controller

The neighbours must also keep the obligations of the Interface, section Obligations of the
neighbouring units. These are one table to one port in a cycle, a free cycle for writes, and the
reset lengths below.

Budgets at the slice boundary
=============================

The slice was signed off with these budgets outside it, counted from the mean clock arrival at the
slice's registers. They follow from the top's floorplan, where each slice's neighbours are its
pair's station in the spine.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Pins
     - Outside
     - Derivation
   * - ``lookup*``, ``write_*``, ``reset``
     - 200 ps
     - A station flop (about 60 ps from clock to output at SS) drives both slices of its pair over
       up to 70 um with one repeater (about 80 ps), with 60 ps for the skew between the levels.
       The slice keeps 515 ps for its input buffers and the decode into its PI registers.
   * - ``clock_enable``
     - 150 ps
     - The entry gate stands at the root of the slice's tree, about 300 ps ahead of the
       registers, and wants its enable about 120 ps before the edge at SS.
   * - ``result*``
     - 300 ps
     - The station merges the pair's two slices and registers the result at RM, about 150 ps
       from the pin. The slice keeps 415 ps after its PS registers.
   * - ``scan_*``
     - 100 ps in func, 3 ns in shift
     - The chains carry no data outside shift. In shift the clock is 10 ns.

``make budget-figures`` measures what the routed top takes outside each slice pin, in a session for
each corner that times the top with its parasitics and the slices by their own view at that corner.
For an input, the time outside runs from the slice registers' clock to the pin's late arrival. For
an output it runs from the pin to the station register, with that register's setup and clock. The
shortest time outside is taken from the pin's shortest path. For an input it runs from the slice
registers' clock to the pin's early arrival, and for an output it is how far ahead of the slice
registers' clock the output may change and still keep the station register's hold. The output
figures leave out the setup and hold uncertainty, which the slice's own run counts. The slice's
registers are taken as clocked at its clock pin's arrival plus its view's insertion delay, midway
between early and late. The target fails when a timed pin takes more time outside than its maximum
budget, or less than its minimum, at either corner. The table gives the target's figures on the
final layouts (``build/mpa_pool/budgets/summary.txt``). Every figure of it is an *estimate*, because
it times the slices by their view, and the target must be run again after a change to either layout.

.. list-table:: Time outside the slices at SS (ps, um)
   :header-rows: 1
   :widths: 14 9 9 10 11 11 12 12 12

   * - Pins
     - Pins timed
     - Budget
     - Worst outside
     - Pins over budget
     - Longest distance
     - Longest clock to output
     - Longest path outside
     - Most repeaters
   * - ``lookup*``
     - 3,200
     - 200
     - 374
     - 2,967
     - 88.9
     - 162
     - 197
     - 3
   * - ``write_*``
     - 1,120
     - 200
     - 363
     - 1,041
     - 98.9
     - 154
     - 201
     - 3
   * - ``clock_enable``
     - 8
     - 150
     - 187
     - 7
     - 4.8
     - 130
     - 31
     - 1
   * - ``reset``
     - 8
     - 200
     - 278
     - 6
     - 88.0
     - 142
     - 140
     - 2
   * - ``result*``
     - 1,120
     - 300
     - 387
     - 189
     - 245.4
     - --
     - 288
     - 2, and 2 merge gates
   * - ``scan_in*``
     - 64
     - 100
     - 196
     - 46
     - 26.0
     - 130
     - 118
     - 4

At FF every pin lies within its budget, with at most 180 ps outside a lookup pin, 182 ps outside a
write pin and 190 ps outside a result pin. Every timed pin keeps its minimum budget of 0 at both
corners. The shortest time outside is 1.2 ps at SS and 1.7 ps at FF, both at a ``scan_out`` pin
beside a station's scan input, and at least 6.9 ps on the other pins. ``scan_en`` is held by case
analysis in the functional mode and is not timed.

At SS the layout does not keep the slice's budgets on most of its request pins. The station flops
take up to 162 ps from clock to output where the derivation assumed 60. The lookup wires run up to
89 um from a station to the farther slice's pins, the write wires up to 99 um, and a result crosses
up to 245 um to its station's RM registers. The top still meets the slice boundary, because the
slice keeps slack behind its pins. The top's own run times these paths against the slice's view,
which holds that slack, and flat timing with the slices' netlists keeps +56.1 ps of setup at SS
across the boundary (section Timing of the final layouts). The slice's budgets are therefore the
terms of its own sign-off, not a margin that the top keeps, and ``make budget-figures`` fails on
these layouts at SS. Note that the sign-off command does not compare the budgets of the two levels.
A change inside the slice that spends its input or output slack must be judged by flat timing
(``make flat-timing``).

Clock
=====

``clk`` enters on the south edge at x = 239.8 um on M5, and ``cfg_clk`` at x = 203.5 um (section
Pin orders). The pool's insertion delay is the delay from its clock pin to its registers. The chip
must clock each pool's ``clk`` pin that much ahead of the registers that exchange data with it.

Flat timing of both levels with the slices' netlists (``make clock-skew``) gives the clock arrival
at every register and macro clock pin of the pool, midway between early and late.

.. list-table:: Clock arrival from the pool's pins, flat (ps)
   :header-rows: 1
   :widths: 52 24 24

   * - Clock and sinks
     - SS
     - FF
   * - ``clk``, the top's 9,862 registers
     - 793.3 to 834.5
     - 436.1 to 456.8
   * - ``clk``, the 3,881 registers of each slice, over all eight
     - 795.6 to 865.8
     - 439.5 to 474.2
   * - ``clk``, the 16 macros of each slice, over all eight
     - 790.2 to 848.7
     - 429.6 to 461.5
   * - ``cfg_clk``, the top's 73 registers
     - 109.7 to 114.1
     - 56.9 to 59.1

The skew across both levels is held to 120 ps. Over the 40,910 ``clk`` registers of both levels the
spread is 72.5 ps at SS and 38.1 ps at FF, and over the 73 ``cfg_clk`` registers it is 4.4 ps and
2.2 ps (``make clock-skew``).

The timing views give the insertion delay as an early and a late table by the pin's slew. ``make
budget-figures`` reads the pool's from its views, and the slice's row comes from the slice's views
by the same reading.

.. list-table:: Insertion delay of the views at the sharpest slew, early to late (ps, *estimate*)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock pin
     - SS
     - TT
     - FF
   * - ``mpa_pool`` ``clk``
     - 739 to 833
     - 529 to 599
     - 410 to 466
   * - ``mpa_pool`` ``cfg_clk``
     - 85 to 93
     - 60 to 66
     - 46 to 51
   * - ``mpa_slice`` ``clk``
     - 287 to 353
     - 198 to 250
     - 148 to 193

Inside the pool, the top's tree balances each slice's clock pin by the slice's insertion delay
against its pair's station registers. Against the mean clock of its station's 746 registers, each
slice's registers are clocked 6.1 to 17.5 ps later at SS and 4.2 to 11.5 ps later at FF
(*estimate*, ``make budget-figures``).

Timing of the final layouts
===========================

Both levels meet setup at SS and hold at FF in the functional mode. The slice's figures come from
its full sign-off run, which ends SIGNOFF PASS. The top's come from its full sign-off run
(``signoff run signoff/mpa_pool.toml --record``), which times the slices by their view. Flat
timing reads both levels as netlists and confirms the top's figures.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Run
     - Setup at SS
     - Hold at FF
   * - Slice, sign-off run (``signoff run signoff/mpa_slice.toml --record``)
     - +16.1 ps
     - +13.6 ps
   * - Top, sign-off run (``signoff run signoff/mpa_pool.toml --record``)
     - +7.4 ps
     - +6.5 ps
   * - Both levels flat, worst path (``make flat-timing``)
     - +3.5 ps
     - +6.8 ps
   * - Both levels flat, worst path across the slice boundary
     - +56.1 ps
     - +38.9 ps

The top's worst paths in its own run go from the write port's pins to their port registers
(``write_row[9]`` for setup, ``write_row[11]`` for hold). The flat run's worst setup path lies
inside a slice. In the shift mode flat
timing keeps +380.0 ps of setup at SS and +6.8 ps of hold at FF. Sign-off and flat timing time the
block macros by their typical-only view at every corner, so a path through a macro is an
*estimate*. No worst path of this table passes through a macro.

Resets
======

``rst_n`` resets the core and ``cfg_rst_n`` the register port's ``cfg_clk`` side. Each is sampled
like data by a two-flop synchroniser in its own clock, so either may be driven without relation to
the clocks, and their order is free. The minimum lengths are derived in the Specification, section
Resets.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Pin
     - Minimum low time
     - After the release (edge R is the first sampled high)
   * - ``rst_n``
     - 4 ``clk`` cycles (2.96 ns)
     - The first lookup and write are taken at edge R+2, and the first register transfer is
       performed at edge R+37 at the earliest.
   * - ``cfg_rst_n``
     - 3 ``cfg_clk`` cycles (15 ns)
     - A transfer cut by the reset has taken effect once or not at all. Read ``COMMAND_STATUS``
       and ``FREE_COUNT`` to learn which.

Inside the pool, each slice's ``reset`` comes from a flop in its station, and the station holds the
slice's ``clock_enable`` high during the reset and for 3 cycles after, so that the slice's own
reset flop both rises and falls.

Scan chains
===========

Every register except the reset and crossing synchronisers is a mux-D scan flop. The pool has 24
chains on ``scan_in[23:0]`` and ``scan_out[23:0]``, shifted with ``scan_en`` high and both clocks
at 10 ns. The ``clk`` chains pass through the slices' 32 chains (4 a slice, of 970, 970, 970 and 971
flops). No chain ends on a synchroniser's first stage.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Chains
     - Clock
     - Flops a chain
     - Chains
   * - 0, 1, 6, 7, 12, 13, 18, 19, 20
     - ``clk``
     - 1,946
     - 9
   * - 2, 3, 4, 8, 9, 10, 11, 14, 15, 17, 21, 22
     - ``clk``
     - 1,671
     - 12
   * - 5, 16
     - ``clk``
     - 1,670
     - 2
   * - 23
     - ``cfg_clk``
     - 67
     - 1

The lengths come from the stitch stage of the final layouts (``make pool-stitch``, which writes
``build/mpa_pool/6_stitch.chains.txt``, and the slice's file beside its own stage). ``make
scan-shift`` flushes every chain of both routed netlists in simulation, and it passes on the final
netlists.

Supply
======

The static drop limit of 2.5% of the typical 0.7 V is shared between the levels, because their
drops add. The top may drop 2.0% (14 mV) and a slice 0.5% (3.5 mV). The chip's own grid and bumps
come on top of these.

The pool is fed from its M9 straps, 1.6 um wide and 5.4 um apart for each rail. Its drop analysis
takes the chip's bump sites on a 50 um grid for each rail under 16 um pads, and each bump feeds its
rail at the middle of every M9 strap of that rail under its pad. This gives 290 feed points a rail
on the 479.52 by 527.04 um outline, which ``make feed-points`` writes to
``signoff/mpa_pool.bumps.toml``. A chip that puts its bumps elsewhere must run the pool's drop again
at its own sites.

The top lands on each slice's M5 straps through M6 straps every 10.8 um, at 440 points a rail, and
the slice's own drop run is fed at exactly those landing points
(``signoff/mpa_slice.landing.toml``). ``make check-feed`` fails when the top's grid has moved away
from either file, and it passes on the final layouts.

.. list-table::
   :header-rows: 1
   :widths: 30 12 34 24

   * - Drop run
     - Limit
     - Figure
     - Run
   * - Top at the workload, fed at the bumps
     - 2.0%
     - 0.92% on ``VDD`` and 0.84% on ``VSS``
     - The sign-off run of ``mpa_pool`` (``ir``)
   * - Slice, fed at the landing points (*estimate*)
     - 0.5%
     - 0.18%
     - The sign-off run of ``mpa_slice`` (``ir``)
   * - Slice with its busiest macros clustered
     - 0.5%
     - 0.497% on ``VSS`` and 0.334% on ``VDD``
     - ``make macro-drop``
   * - Top with one slice at its worst state, each slice in turn (*estimate*)
     - 2.0%
     - 1.66% on ``VDD`` and 1.45% on ``VSS`` at the hot slice's landing points, and at most 0.95%
       at the top's own cells
     - ``make slice-hot-drop``

Every run of this table that was made on these layouts passes its limit. The clustered run keeps
0.003 points of its limit, at a macro of lane 4. The slice's sign-off run takes the macros' power
from their typical-only view, and the hot-slice run draws each slice's current at its landing points
through the slice's abstract, so both are estimates. The hot-slice run is worst with
``upper_pairs.u_slice6`` or ``upper_pairs.u_slice7`` hot, at their landing points in the die's
northern corners, beyond the last row of bumps at y = 475 um.
