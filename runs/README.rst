====
Runs
====

Each row is one run that decided something. Slack is at the slow corner (SS) with 5% OCV, 10% on
the macros and 25 ps of setup uncertainty; hold is at the fast corner (FF). Until the clock tree is
built, clocks are ideal and wires are estimated from placement. Overflow is the share of global
route cells over capacity. Area is the standard-cell area without macros. A dash means the stage
did not produce the figure.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 10 10 10 10 8 10

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `slice-first-placement`_
     - mpa_slice
     - detailed placement
     - +16.8
     - 0
     - +0.5
     - --
     - --
     - 3,130
   * - `slice-trial-route`_
     - mpa_slice
     - global route (trial)
     - --
     - --
     - --
     - 15%
     - --
     - --
   * - `slice-congestion-study`_
     - mpa_slice
     - global and trial detailed route
     - --
     - --
     - --
     - 14.9% to 9.4%
     - 50,715 to 104
     - --
   * - `pool-first-placement`_
     - mpa_pool
     - detailed placement
     - +8.4
     - 0
     - -1.4
     - --
     - --
     - 7,907
   * - `message-model-blocked`_
     - model
     - model check
     - --
     - --
     - --
     - --
     - --
     - --
   * - `first-mutants`_
     - both
     - bench mutants 23 of 30, then 28 of 30 (top)
     - --
     - --
     - --
     - --
     - --
     - --
   * - `slice-first-route`_
     - mpa_slice
     - GDS, sign-off PASS
     - +38.4
     - 0
     - +13.0
     - 1.2%
     - 0
     - 3,402
   * - `slice-62-floorplan`_
     - mpa_slice
     - GDS at 62%, sign-off fails only its record
     - +38.0
     - 0
     - +12.7
     - 10.6%
     - 0
     - 3,421
   * - `pool-first-route`_
     - mpa_pool
     - GDS, sign-off OPEN on setup (`pool-first-signoff`_)
     - -324
     - -123,100
     - +1.9
     - 2.7%
     - 0
     - see record
   * - `pool-second-route`_
     - mpa_pool
     - GDS, sign-off OPEN on setup
     - -97
     - -27,760
     - +6.8
     - 2.3%
     - 0
     - 8,467
   * - `flat-timing`_
     - both, flat
     - routed, extracted
     - -350
     - -145,653
     - +1.9
     - --
     - --
     - --
   * - `reset-and-scan-sims`_
     - both
     - routed netlists
     - --
     - --
     - --
     - --
     - --
     - --
   * - `power-checks`_
     - both
     - routed, TT
     - --
     - --
     - --
     - --
     - --
     - --
   * - `power-hot-slice`_
     - mpa_pool
     - routed, TT, hot-slice drop 1.77%
     - --
     - --
     - --
     - --
     - --
     - --
   * - `coverage`_
     - both
     - bench coverage and mutants
     - --
     - --
     - --
     - --
     - --
     - --
   * - `rtl-freeze`_
     - both
     - RTL frozen at 40804a8
     - --
     - --
     - --
     - --
     - --
     - --
   * - `handoff-views`_
     - both
     - hand-off views of the routed layouts
     - --
     - --
     - --
     - --
     - --
     - --
   * - `pool-equivalence`_
     - mpa_pool
     - routed netlist proven equal to the RTL
     - --
     - --
     - --
     - --
     - --
     - --
   * - `rtl-setup-copies`_
     - mpa_pool
     - synthesis (RTL changed after the freeze)
     - -88.9
     - -42,679
     - --
     - --
     - --
     - --
   * - `pool-spine-floorplan`_
     - mpa_pool
     - global route (trial, new outline)
     - -41.4
     - -1,315
     - +2.2 (flow)
     - 0
     - --
     - --
   * - `pool-spine-floorplan`_ (routed)
     - mpa_pool
     - sign-off
     - -21.2
     - -1,005
     - +12.7
     - --
     - 0
     - --
   * - `slice-62-floorplan`_ (0.12 um straps)
     - mpa_slice
     - sign-off, SIGNOFF PASS
     - +16.1
     - 0
     - +13.6
     - --
     - 0
     - 3,396
   * - `pool-routed-eco`_ (before)
     - mpa_pool
     - sign-off slack check
     - -30.7
     - -2,260
     - +14.3
     - --
     - 0
     - --
   * - `pool-routed-eco`_ (kept)
     - mpa_pool
     - sign-off slack check
     - +0.9
     - 0
     - +6.5
     - --
     - 0
     - --
   * - `release-1.0`_ (slice)
     - mpa_slice
     - clean build, sign-off and release bars, SIGNOFF PASS
     - +16.1
     - 0
     - +13.6
     - --
     - 0
     - 3,396
   * - `release-1.0`_ (top)
     - mpa_pool
     - clean build, sign-off and release bars, SIGNOFF PASS
     - +7.4
     - 0
     - +6.5
     - --
     - 0
     - 9,134
   * - `slice-budgets`_ (slice)
     - mpa_slice
     - sign-off at the derived budgets, SIGNOFF PASS
     - +14.2
     - 0
     - +14.5
     - --
     - 0
     - 3,499
   * - `slice-budgets`_ (top)
     - mpa_pool
     - sign-off at the derived budgets, SIGNOFF PASS
     - +15.9
     - 0
     - +9.5
     - --
     - 0
     - 10,464
   * - `release-1.1`_ (slice)
     - mpa_slice
     - clean build, sign-off and release bars, SIGNOFF PASS
     - +14.2
     - 0
     - +14.5
     - --
     - 0
     - 3,499
   * - `release-1.1`_ (top)
     - mpa_pool
     - clean build, sign-off and release bars, SIGNOFF PASS
     - +15.9
     - 0
     - +9.5
     - --
     - 0
     - 10,464
   * - `power-ss`_ (slice)
     - mpa_slice
     - sign-off with drop and power at SS, SIGNOFF PASS
     - +14.2
     - 0
     - +14.5
     - --
     - 0
     - 3,499
   * - `power-ss`_ (top)
     - mpa_pool
     - landing every 5.4 um, sign-off with drop and power at SS, SIGNOFF PASS
     - +17.1
     - 0
     - +11.7
     - --
     - 0
     - 10,547
   * - `register-ack-edges`_
     - mpa_pool
     - RTL simulation
     - --
     - --
     - --
     - --
     - --
     - --
.. _power-ss: power-ss.rst
.. _slice-budgets: slice-budgets.rst
.. _pool-routed-eco: pool-routed-eco.rst
.. _release-1.0: release-1.0.rst
.. _release-1.1: release-1.1.rst
.. _slice-first-placement: slice-first-placement.rst
.. _slice-trial-route: slice-trial-route.rst
.. _slice-congestion-study: slice-congestion-study.rst
.. _pool-first-placement: pool-first-placement.rst
.. _message-model-blocked: message-model-blocked.rst
.. _first-mutants: first-mutants.rst
.. _slice-first-route: slice-first-route.rst
.. _slice-62-floorplan: slice-62-floorplan.rst
.. _pool-first-route: pool-first-route.rst
.. _flat-timing: flat-timing.rst
.. _reset-and-scan-sims: reset-and-scan-sims.rst
.. _power-checks: power-checks.rst
.. _power-hot-slice: power-hot-slice.rst
.. _coverage: coverage.rst
.. _rtl-freeze: rtl-freeze.rst
.. _rtl-setup-copies: rtl-setup-copies.rst
.. _pool-first-signoff: pool-first-signoff.rst
.. _pool-second-route: pool-second-route.rst
.. _pool-equivalence: pool-equivalence.rst
.. _handoff-views: handoff-views.rst
.. _pool-spine-floorplan: pool-spine-floorplan.rst
.. _register-ack-edges: register-ack-edges.rst
