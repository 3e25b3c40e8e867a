================================
Adularia-MPA integration notes
================================

The pool is integrated as one hard macro, ``mpa_pool``, built from its own netlist and eight
placements of the hardened slice ``mpa_slice``. This note gives what the top needs from the slice
and what the chip needs from the pool: the views, the slice's pin order, the budgets at the slice
boundary, the clock and the supply. The ports themselves are described in the Interface.

Views
=====

``make`` writes the hand-off views of both levels under ``build/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - ``final.gds``
     - The routed layout, merged with the cells' layouts. The block macros are abstracts only, so
       their cells are empty. The top's GDS holds the slice's.
   * - ``11_final.v``
     - The routed netlist without taps and fill.
   * - ``11_final.spef``
     - The extracted parasitics. ASAP7 has one set of extraction rules, so one file serves every
       corner.
   * - ``*.func.sdc``, ``*.shift.sdc``
     - The constraints of the two modes.
   * - ``mpa_slice.lef``
     - The slice's abstract, with its pins on the spine-facing edge and its M5 supply straps.
   * - ``mpa_slice_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - The slice's timing views. Each is written from the routed slice and its parasitics in a
       session with that corner alone, from the functional constraints without driving cells, so
       that no arc counts an input driver and the fast view keeps the fast clock-to-output.

Slice pins
==========

Every pin of the slice stands on its west edge (the spine-facing edge, since the west slices of
each pair are mirrored) on M4, two tracks (0.096 um) apart, in the order of the data flow from
south to north. ``clk`` stands on the M4 track nearest the edge's mid-height, so the order is the
same in both orientations, read from the south.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Order
     - Pins
     - Neighbour in the top
   * - 1
     - ``lookup0_*`` to ``lookup3_*``
     - The pair's station (its SP registers)
   * - 2
     - ``write_*``
     - The pair's station (its write registers)
   * - 3
     - ``clock_enable``, ``clk``
     - The station's enable flop, and the top's clock tree
   * - 4
     - ``result0_*`` to ``result3_*``
     - The pair's station (its RM registers)
   * - 5
     - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``, ``reset``
     - The top's scan chains and the station's reset flop

Budgets
=======

The budgets count from the mean clock arrival at the slice's registers, as the sign-off command
times port paths. They follow from the top's floorplan: each slice's neighbours are its pair's
station in the spine, within about 60 um of its pins.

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

Clock
=====

The slice's timing view gives the insertion delay from its ``clk`` pin to its registers (about
375 ps at SS). The top's tree clocks each slice's pin that much ahead of the station registers of
its pair, and delay cells on the pin bring the slice's registers within about 20 ps of them. The
skew across both levels is held to 120 ps (make clock-skew).

Supply
======

The slice's supply pins are its M5 straps, 0.216 um wide, in pairs every 4.944 um. The top lands on
them through M6 straps every 10.8 um, and the slice's own drop analysis is fed at exactly those
landing points (``signoff/mpa_slice.landing.toml``, written by ``make feed-points`` from the top's
grid stage). ``make check-feed`` fails when the top's grid has moved away from them. The top is
fed at its bump sites on M9 (``signoff/mpa_pool.bumps.toml``), 50 um apart for each rail under
16 um pads.
