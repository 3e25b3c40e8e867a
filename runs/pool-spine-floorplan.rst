=====================
Pool spine floorplan
=====================

The locked outline goals ask for a slice of at most 23,610 um\ :sup:`2` and a top of at most
253,000 um\ :sup:`2`. With the slice at 194.832 by 120.96 um (section Floorplan of the
specification), the top's height stays 527.04 um and the aspect limit of 1.1 sets its width: the
spine widens from 44.064 to 89.856 um, the southern band of 32.4 um shrinks to a strip of 10.8 um,
and the die is 479.52 by 527.04 um (252,726 um\ :sup:`2`). All of the top's logic now stands in the
spine. These trials were run on the new floorplan before the slice was rebuilt, with the routed
slice's abstract cut to the new width (its pins, on the west edge, do not move) and its timing
views unchanged. Each was judged at global route with the flow's timer at SS, eight threads.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Trial
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold (ps)
   * - Density 0.55, stock clock tree
     - not finished
     - --
     - --
   * - Density 0.35, placer's routability mode, stock clock tree
     - -96.8
     - -14.2
     - +5.2
   * - Taps, trunk built by the tree builder
     - -85.4
     - -6.3
     - +0.5
   * - Taps, port registers at their pins
     - -84.1
     - -7.3
     - +0.9
   * - Taps balanced against a moving target (dropped)
     - -124.5
     - -46.6
     - +0.8
   * - Taps balanced against a fixed target
     - -102.8
     - -7.4
     - +0.8
   * - Trunk of buffers up the spine, separate taps for the slices
     - -41.4
     - -1.3
     - +2.2
   * - The same with the RTL changes, taps for the port registers, a trunk step of 45 um
     - -42.1
     - -7.0
     - +13.9
   * - Tree builder's own tree, port registers at their pins, RTL changes (kept)
     - -54.9
     - -1.1
     - +15.0
   * - The same, port registers left to the placer
     - -71.4
     - -4.8
     - +1.5

Spreading the logic
-------------------

At the old density of 0.55 the placer packed translation, the descriptors and the write path into
about 140 um of the spine beside pairs 0 and 1 (some 700 to 900 cells in each 10 by 20 um bin).
Global routing overfilled 1,043 horizontal gcell edges at x 200 to 280 um, y 120 to 200 um, and the
repair's incremental route grew the overflow to 7,119 tracks, so the run was stopped. At 0.35 with
the placer's routability mode the logic spreads along the spine and every overfilled edge keeps
free tracks (1,017 edges over the adjusted capacity, by 1,041 tracks).

Clock tree
----------

With the tree builder's own tree the worst paths ran between registers a few tens of um apart in
translation and the write path (``u_translate.lookup_valid`` to ``u_write_path.lane_data``, -81 ps,
43 um). Their clock paths parted at the tree's second level, 226 ps from the pin, and ran another
620 ps apart, up and down the spine, before their registers. The report put the clock skew with
derates of such paths at -99 to -123 ps. The tree's upper levels climb the spine and come back,
because they balance every sink of the die together, so even a slice's clock pin 70 um from the
clock pin was reached after 435 ps.

The taps gather the sinks by the data flow. Their first form left the trunk to the tree builder,
which again climbed the spine and took 360 ps to reach the taps, and the slices' pins hung from
their pair's tap through three levels. The second form ran a trunk of six buffers straight up the
spine, fed each tap from the trunk buffer below it, and gave each pair's slices a tap of their
own. The flow's timer then read the skew with derates of the translation to write path paths as -39 to -46 ps.

Port registers
--------------

The placer put the request and write registers up to 290 um from their south pins, next to the
logic that they feed, and their inputs missed by up to 61 ps. Each flip-flop that a port drives or
that drives a port is now placed level with its pin, 4 um inside the edge. The input paths then
became short, but hold repair gives each of them about 220 ps of buffers, since the capture clock
runs some 860 ps from the pin and the derates open a window of about 90 ps between the mean arrival
that the port budgets count from and the register's early and late clock. The input paths still
miss by up to 32 ps (``write_valid`` to its gate copies).

Balancing the taps
------------------

A delay cell adds about 34 ps. Balancing each round against the latest tap of that round let the
taps overtake each other, and the tree grew to 1,218 ps. The second balancing fixed the target before
any cell was added and stopped within half a cell of it.

Sign-off's reading
------------------

The sign-off command's slack check (``--only slack``) was run on routed trials, each on the cut
slice abstract:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Trial
     - Setup SS (ps), endpoints
     - Hold (ps), corner
     - Endpoints missing hold
   * - Taps with their own trunk, port registers at their pins
     - -149, 335
     - -46, SS
     - 294
   * - Taps with the RTL changes, edge taps, 45 um trunk step
     - -117, 436
     - -51, SS
     - 725
   * - Tree builder's own tree, port registers at their pins, RTL changes
     - -15, 7
     - +10
     - 0

Sign-off did not agree with the flow's timer on the taps. In its hold report the port
registers' tap was clocked some 110 ps after the register that it takes as the mean arrival,
where the flow's timer put them within 25 ps of each other, on the same parasitics. The flow
balanced the taps by chains of delay cells, which both timers read alike (30 to 34 ps a cell),
against the trees below the taps, which are mostly wire and which sign-off reads about a third
faster than the flow's timer does. The balance therefore holds only in the flow, and the taps were
dropped for the tree builder's own tree, which both timers read alike. Keeping the port registers
at their pins is worth 17 ps and 3.7 ns of TNS at global route.

Routed top on the rebuilt slice
-------------------------------

The slice was then built at its new outline (Slice 62% floorplan) and signed off, and the top was
built on its abstract with the kept trial's settings. The flow's routed repair at high effort, and
with 20% of area allowed for each 1% of the period, was tried on a copy and left the final slack
where it was (-35.8 and -32.1 ps in the flow's timer), so neither was kept.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Check
     - Result on the routed top
   * - Sign-off setup at SS (``signoff run --record``)
     - -21.2 ps, 141 of 25,393 endpoints, TNS -1.0 ns, at ``u_translate.lookup_match`` from the
       per-pair request copies (pending)
   * - Sign-off hold
     - +12.7 ps
   * - Flat timing, func at SS (``make flat-timing``)
     - -37.2 ps over 407 endpoints at the result ports, -13.4 ps across the slice boundary
       (pending); hold +19.3 ps at SS and +13.1 ps at FF; shift met
   * - Skew across both levels (``make clock-skew``)
     - 67.2 ps at SS, 45.4 ps at FF
   * - Router violations
     - 0
   * - Sign-off DRC
     - 8,240 markers of M4.W.3 in the northern macro row of ``u_slice2``, at the two-cut vias of the
       slice's 0.216 um M5 straps onto the macros' M4 supply pins (M4 96 nm tall, an even multiple
       of 24 nm). The slice's own run sampled 52 of its 260 windows and passed; the top's sampled
       509 of 2,544. Listed in ``signoff/pending``. The run ended SIGNOFF FAIL on it.
   * - Sign-off, other checks
     - 27 passed, among them levels, goals (die area), clocks, electrical, ir (1.01% VDD, 0.76%
       VSS) and mutants (3 survivors, the same as at the freeze)

Open
----

On the routed top the worst classes are the compares of translation fed by the per-pair request
copies, the request bundle to the northern station (438 um), the register port's read and the
allocation engine's predecessor update, each within 21 ps at sign-off. In the flow's timer the
top read -252 ps at global route and -213 ps on its first extracted routes, against -55 ps at
global route on the cut abstract, so the rebuilt slice's views are the next thing to read.

These classes no longer missed once the top was built on the slice with 0.12 um straps, and the
port paths that missed instead were closed by a routed ECO stage (Top routed ECO).
