================================
Adularia-MPA integration notes
================================

The chip places the pool as a hard macro, ``mpa_pool``, 64 times. Each pool is built from its own
netlist and eight placements of the hardened slice ``mpa_slice``. These notes give what you need to
place, time, supply and test the pool in the chip, and what the pool's own layout assumes of the
slice. The ports themselves are described in the Interface, and the rules behind them in the
Specification.

Figures in these notes come from the layouts of commit ``c7c5771``, on which both levels were
signed off again with the static drop and the idle power at SS (Power at SS in ``runs/``). The
slice's layout is that of release 1.1. Each figure names the target or sign-off run that gave it on
these layouts. A figure marked *estimate* rests on the slice's abstract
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
of 723 ps against the 740 ps of the constraints, and the slice's slow view gives 733 ps (both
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

The slice is signed off with a maximum and a minimum time outside each of its pins, counted from
the mean clock arrival at its registers. The top keeps both on every pin of every slice. Each slice
pin has a station register of its own beside it: the station holds a copy of the SP registers and
a reset flop for each slice of its pair at that slice's pins, and an RM register for each slice's
results between those pins and the middle of the spine (Specification, section Lookup pipeline).
An input's time outside is then the station flop's clock against the slice's registers, its clock
to output and an inverter. An output's is the wire to its RM register, that register's setup and
its clock against the slice's registers. No merge gate stands on either side.

The budgets below are derived from the final floorplan. For each pin group the table gives the
terms of the top's worst pin at SS, the budget, and the margin that each level keeps: the top's is
the budget less its worst pin, and the slice's is its own worst slack at that budget, which is its
share of the period after the uncertainty and setup. The figures come from ``make budget-figures``
and from the layout's timer on the routed slice with its functional constraints, on the layouts of
commit ``c7c5771``. The top's figures are
*estimates*, because the top times the slices by their view.

.. list-table:: Maximum budgets and their derivation at SS (ps)
   :header-rows: 1
   :widths: 20 11 11 11 11 9 10 9 8

   * - Pins
     - Launch clock against slice registers
     - Clock to output
     - Inverter and wire
     - Worst outside
     - Budget
     - Top's margin
     - Slice's slack
     - Pins
   * - ``lookup*_key``
     - +43.0
     - 147.8
     - 27.1
     - 217.9
     - 320
     - 102.1
     - 38.8
     - 2,816
   * - ``lookup*_row``
     - +38.2
     - 152.6
     - 20.9
     - 211.7
     - 320
     - 108.3
     - 28.7
     - 256
   * - ``write_data*``
     - +36.6
     - 146.6
     - 41.3
     - 224.5
     - 320
     - 95.5
     - 15.0
     - 1,024
   * - ``write_row*``
     - +34.8
     - 160.9
     - 49.1
     - 244.8
     - 320
     - 75.2
     - 67.0
     - 64
   * - ``reset``
     - +20.6
     - 172.3
     - 34.1
     - 227.0
     - 320
     - 93.0
     - 115.0
     - 8
   * - ``lookup*_valid``
     - +42.6
     - 142.9
     - 29.9
     - 215.4
     - 245
     - 29.6
     - 11.0
     - 32
   * - ``lookup*_block``
     - +40.2
     - 142.9
     - 19.0
     - 202.1
     - 245
     - 42.9
     - 11.5
     - 96
   * - ``write_valid``
     - +42.8
     - 155.3
     - 27.0
     - 225.1
     - 245
     - 19.9
     - 17.9
     - 8
   * - ``write_block*``
     - +37.8
     - 142.7
     - 20.5
     - 201.0
     - 245
     - 44.0
     - 49.4
     - 24
   * - ``clock_enable``
     - +43.1
     - 152.3
     - 31.6
     - 227.0
     - 235
     - 8.0
     - 21.0
     - 8
   * - ``result*``
     - 63.4 (setup and clock)
     - --
     - 284.5 (3 repeaters, 181 um)
     - 347.9
     - 380
     - 32.1
     - 79.5
     - 1,120
   * - ``scan_in*``
     - +42.9
     - 130.0
     - 1.2
     - 174.1
     - 340
     - 165.9
     - 76.4
     - 32
   * - ``scan_out*``
     - 59.1 (setup and clock)
     - --
     - 113.6 (3 repeaters)
     - 172.7
     - 340
     - 167.3
     - 75.4
     - 32

The key, row and write data go straight into the slice's PI registers, and so does the reset into
its reset flop, so they take the longest budget. The valids and block numbers feed the slice's grant
decode before PI, and the clock enable meets the entry gate at the root of the slice's tree, about
300 ps ahead of its registers, where the gate takes about 100 ps of setup. These get what the
slice's paths leave, and the top's margins there are the thinnest: 8.0 ps on ``clock_enable`` and
19.9 ps on ``write_valid``. The station flops that launch into a slice are clocked 21 to 44 ps after
its registers, although each slice is balanced 15 ps after the mean of its station's registers
(section Clock). The balance moves time from the outputs to the inputs: at 25 ps the inputs'
shortest paths fell 3.6 ps under the slice registers' clock at FF. The results
keep a long budget, since pair 0's RM registers stand up to 181 um north of its pins: the merge
chain from RM to OUT has one cycle for the height of the die, and no RM register stands more than
300 um from the north edge. ``scan_en`` is held low by case analysis in the functional mode and
is not timed. The chain ports carry no data outside shift, and their budget bounds their paths by
the period and keeps their hold checks.

The minimum budgets let an input change up to 10 ps, and an output up to 20 ps (``scan_out`` 25 ps),
before the slice registers' mean clock. The station flops beside the pins have almost no wire after
them, and the RM registers may be clocked after the slice's registers, so the hold side at the
boundary is not free. At FF the top's shortest times outside are 3.4 ps on a key pin, 4.3 ps on a
row pin, 6.5 ps on a write data pin, 0.8 ps on a ``scan_in`` pin, -8.1 ps on a result pin and
-12.5 ps on a ``scan_out`` pin, and at least 7.7 ps on the other groups, so the top keeps its
minimum budgets at FF by at least 10.8 ps (the ``scan_in`` pin). The shortest paths are measured at
SS too, where the least margin is 10.0 ps, on a ``scan_out`` pin at -15.0 ps against its -25 ps. The
slice keeps hold at these budgets with at least 16.4 ps at FF (``write_data``).

``make budget-figures`` measures what the routed top takes outside each slice pin, in a session for
each corner that times the top with its parasitics and the slices by their own view at that corner.
For an input, the time outside runs from the slice registers' clock to the pin's late arrival. For
an output it runs from the pin to the station register, with that register's setup and clock. The
shortest time outside is taken from the pin's shortest path. For an input it runs from the slice
registers' clock to the pin's early arrival, and for an output it is how far ahead of the slice
registers' clock the output may change and still keep the station register's hold. The output
figures leave out the setup and hold uncertainty, which the slice's own run counts. The slice's
registers are taken as clocked at its clock pin's arrival plus its view's insertion delay, midway
between early and late. A pin's budget is the slice's sign-off row that matches its name or its
bus's name. The target fails when a timed pin takes more time outside than its maximum budget, or
less than its minimum, at either corner, and its selftest sees it fail on a maximum made too small
and a minimum made too large. It runs in ``make own-checks`` and in CI after the pool's flow. Note
that the sign-off command does not compare the budgets of the two levels, so this target is the
project's own check that both levels hold the same terms.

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
   * - ``clk``, the top's 12,614 registers
     - 694.5 to 728.2
     - 381.8 to 402.2
   * - ``clk``, the 3,881 registers of each slice, over all eight
     - 698.0 to 772.1
     - 385.7 to 429.2
   * - ``clk``, the 16 macros of each slice, over all eight
     - 680.7 to 756.2
     - 369.9 to 416.9
   * - ``cfg_clk``, the top's 73 registers
     - 146.6 to 148.4
     - 75.5 to 77.2

The skew across both levels is held to 120 ps. Over the 43,662 ``clk`` registers of both levels the
spread is 77.6 ps at SS and 47.4 ps at FF, and over the 73 ``cfg_clk`` registers it is 1.8 ps and
1.7 ps (``make clock-skew``).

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
     - 661 to 771
     - 470 to 555
     - 360 to 431
   * - ``mpa_pool`` ``cfg_clk``
     - 118 to 124
     - 84 to 88
     - 64 to 68
   * - ``mpa_slice`` ``clk``
     - 268 to 341
     - 183 to 243
     - 136 to 188

Inside the pool, the top's tree balances each slice's clock pin by the slice's insertion delay
against its pair's station registers, aiming 15 ps late. Against the mean clock of its station's
1,434 registers, each slice's registers are clocked 7.8 to 32.0 ps later at SS, and 0.7 ps earlier
to 15.0 ps later at FF (*estimate*, ``make budget-figures``).

Timing of the final layouts
===========================

Both levels meet setup at SS and hold at FF in the functional mode. The figures come from the
layouts of commit ``c7c5771`` (Power at SS in ``runs/``). The slice's come from its full sign-off run,
which ends SIGNOFF PASS. The top's come from its full sign-off run
(``signoff run signoff/mpa_pool.toml --record``), which times the slices by their view. Flat
timing reads both levels as netlists and confirms the top's figures.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Run
     - Setup at SS
     - Hold at FF
   * - Slice, sign-off run (``signoff run signoff/mpa_slice.toml --record``)
     - +14.2 ps
     - +14.5 ps
   * - Top, sign-off run (``signoff run signoff/mpa_pool.toml --record``)
     - +17.1 ps
     - +11.7 ps
   * - Both levels flat, worst path (``make flat-timing``)
     - +6.6 ps
     - +12.1 ps
   * - Both levels flat, worst path across the slice boundary
     - +67.0 ps
     - +34.0 ps

The top's worst paths in its own run go from the write port's pins to their port registers
(``write_key[83]`` for setup, ``write_key[24]`` for hold). The slice's worst setup path in its own
run starts at ``lookup3_valid``, within its budget, and its worst hold path is a scan path. The flat
run's worst setup path lies inside a slice (ECC syndrome), its worst hold path is the top's
``write_table[0]`` input, and its worst path across the boundary is the clock enable into a slice's
entry gate. In the shift mode flat timing keeps +367.7 ps of setup at SS and +12.1 ps of hold at FF.
Sign-off and flat timing time the block macros by their typical-only view at every corner, so a
path through a macro is an *estimate*. No worst path of this table passes through a macro.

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
     - 4 ``cfg_clk`` cycles (20 ns)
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
   * - 3, 5, 9, 14, 16, 21
     - ``clk``
     - 1,868
     - 6
   * - 2, 4, 8, 10, 11, 15, 17, 22
     - ``clk``
     - 1,867
     - 8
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

The static drop limit of 2.5% is shared between the levels, because their drops add. Every drop run
below is made at SS, 0.63 V and 100 C, where the top may drop 2.0% (12.6 mV) and a slice 0.5%
(3.15 mV). The chip's own grid and bumps come on top of these.

The pool is fed from its M9 straps, 1.6 um wide and 5.4 um apart for each rail. Its drop analysis
takes the chip's bump sites on a 50 um grid for each rail under 16 um pads, and each bump feeds its
rail at the middle of every M9 strap of that rail under its pad. This gives 290 feed points a rail
on the 479.52 by 527.04 um outline, which ``make feed-points`` writes to
``signoff/mpa_pool.bumps.toml``. A chip that puts its bumps elsewhere must run the pool's drop again
at its own sites.

The top lands on each slice's M5 straps through a pair of M6 straps every 5.4 um, at 880 points a
rail, and the slice's own drop run is fed at exactly those landing points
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
     - 0.92% on ``VDD`` and 0.72% on ``VSS``
     - The sign-off run of ``mpa_pool`` (``ir``)
   * - Slice, fed at the landing points (*estimate*)
     - 0.5%
     - 0.14%
     - The sign-off run of ``mpa_slice`` (``ir``)
   * - Slice with its busiest macros clustered
     - 0.5%
     - 0.234% on ``VSS`` and 0.195% on ``VDD``
     - ``make macro-drop``
   * - Top with one slice at its worst state, each slice in turn (*estimate*)
     - 2.0%
     - 1.72% on ``VDD`` and 1.52% on ``VSS`` at the hot slice's landing points, and at most 1.18%
       at the top's own cells
     - ``make slice-hot-drop``

Every run of this table that was made on these layouts passes its limit. The clustered run is worst
at a key register of the port region, and its worst macro drops 0.158% on ``VSS``. The hot-slice
run keeps the Liberty's clock energy of 3.6 mW for each active macro, above the stated 1.5 mW. The
slice's sign-off run takes the macros' power
from their typical-only view, and the hot-slice run draws each slice's current at its landing points
through the slice's abstract, so both are estimates. The hot-slice run is worst with
``upper_pairs.u_slice6`` or ``upper_pairs.u_slice7`` hot, at their landing points in the die's
northern corners, beyond the last row of bumps at y = 475 um.
