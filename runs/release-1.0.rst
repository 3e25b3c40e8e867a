=============
Release 1.0
=============

Release 1.0 is the tree at commit ``5b92571``. This record gives the release run made on that
commit: both levels built from a clean checkout, the sign-off command and the project's own checks
on the layouts that it built, and the sign-off command's release bars at both levels. Nothing was
open at either level, and ``signoff/pending`` is empty.

The run
-------

The commit was cloned into a new folder whose ``build`` folder started empty, and the following
were run there on 2026-12-24:

.. code-block:: text

   make signoff SIGNOFF_JOBS=14
   signoff run signoff/mpa_slice.toml --release -j 6 --out build/signoff_release/mpa_slice
   signoff run signoff/mpa_pool.toml --release -j 8 --out build/signoff_release/mpa_pool

``make signoff`` took 142 minutes in all:

* 20 minutes to build both levels from the RTL to GDS and write the hand-off views (the flow at
  eight threads);
* 24 minutes for the slice's sign-off run and 90 for the top's, each with ``--record``;
* 8 minutes for the project's own checks.

The slice's release run took 54 minutes and the top's 136. Each release run wrote to a folder of its
own, so that the recorded runs' reports stayed whole. The slice's release run went beside the top's
recorded run, and the top's release run beside the own checks, so these runs shared the machine's 15
cores. The top's release run read the slice's report of the recorded run, which judges the same
layout.

What the build gave
-------------------

The build repeated the layouts of the closure runs exactly. Every hand-off view (GDS, routed
netlist, SPEF, LEF and the three Liberty views of each level) was byte for byte equal to the one
built from commit ``6b74188``, on which the closure runs were made (Top routed ECO, and Slice 62%
floorplan, section Strap vias). The commits between the two changed the bench, documents, the
sign-off figures file and the sign-off target, none of which the layouts read. Both ``--record``
runs left ``runs/signoff.csv`` unchanged, and both release runs' ``record`` checks found every main
figure within its band of that file.

Verdicts
--------

.. code-block:: text

   make signoff:
   SIGNOFF PASS mpa_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mpa_pool: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   --release:
   SIGNOFF PASS mpa_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mpa_pool: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The checks that were not applicable and why, in the sign-off command's words:

* ``frozen``: the configuration freezes nothing.
* ``antenna``: the kit has no antenna rules.
* ``rebuilt``: no committed view is listed to compare with a rebuilt one.
* ``levels`` (slice): no macro of the slice is a hardened block.
* ``faults``: the project lists no fault of its own.
* ``record`` (runs with ``--record``): the figures were written, not compared.

The sign-off runs' notes say what they left out or estimated. Those that bear on the figures below:

* ``drc`` runs the kit's deck on a draw of windows: 52 of the slice's 260 and 509 of the top's
  2,544, the default draw (``--seed`` draws others). No marker was found in them.
* ``lvs``: ASAP7 has no LVS deck. The GDS's metal and vias were traced to the cells' pins and no
  device was extracted, and the top traced the slices to their pins only.
* ``equiv`` and ``rtl`` compare with ``scan_en`` low and leave the scan outputs out. The ``rtl``
  step rests 56 of the slice's 12,992 compare points and 10 of the top's 34,363 on 20,000 random
  cycles, so it is not a full proof there. The project's own equivalence check (below) proved both
  routed netlists equal to the RTL.
* Paths through the block macros, and the macros' power and drop, rest on their typical-only view
  and are estimates.
* The top timed the slices by their Liberty views, not flat. Flat timing is an own check (below).

The release runs' checks
------------------------

Each check's line from the two release runs, in the order in which they ended, with the seconds
from the run's start. The notes are left out; those that bear on the figures are listed above.

.. code-block:: text

   mpa_slice, --release
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 30 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    6 of 6 items passed, 40 s
   PASS  grid         7 of 7 items passed, 46 s
   PASS  design       14 of 14 items passed, 51 s
   PASS  equiv        6 of 6 items passed, 78 s
   PASS  macros       7 of 7 items passed, 179 s
   PASS  crossings    2 of 2 items passed, 180 s
   PASS  lvs          7 of 7 items passed, 209 s
   PASS  parasitics   3 of 3 items passed, 375 s
   PASS  electrical   13 of 13 items passed, 376 s
   PASS  corners      11 of 11 items passed, 376 s
   PASS  slack        36 of 36 items passed, 377 s
   PASS  rtl          7 of 7 items passed, 2288 s
   PASS  coverage     7 of 7 items passed, 2429 s
   PASS  routing      6 of 6 items passed, 2501 s
   PASS  power        3 of 3 items passed, 2557 s
   PASS  bench        15 of 15 items passed, 2562 s
   PASS  exceptions   3 of 3 items passed, 2658 s
   PASS  clocks       10 of 10 items passed, 2658 s
   PASS  constrained  19 of 19 items passed, 2658 s
   PASS  sdc          20 of 20 items passed, 2660 s
   PASS  gatesim      24 of 24 items passed, 2888 s
   PASS  ir           2 of 2 items passed, 3028 s
   PASS  drc          3 of 3 items passed, 3175 s
   PASS  mutants      2 of 2 items passed, 3250 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s

   mpa_pool, --release
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 44 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  structure    7 of 7 items passed, 72 s
   PASS  placement    4 of 4 items passed, 74 s
   PASS  crossings    7 of 7 items passed, 174 s
   PASS  equiv        6 of 6 items passed, 736 s
   PASS  grid         7 of 7 items passed, 1217 s
   PASS  lvs          7 of 7 items passed, 1643 s
   PASS  coverage     11 of 11 items passed, 1669 s
   PASS  bench        16 of 16 items passed, 2124 s
   PASS  electrical   13 of 13 items passed, 2149 s
   PASS  parasitics   3 of 3 items passed, 2153 s
   PASS  slack        36 of 36 items passed, 2158 s
   PASS  corners      11 of 11 items passed, 2159 s
   PASS  macros       7 of 7 items passed, 2451 s
   PASS  power        4 of 4 items passed, 2677 s
   PASS  rtl          7 of 7 items passed, 2805 s
   PASS  gatesim      24 of 24 items passed, 3429 s
   PASS  ir           2 of 2 items passed, 3978 s
   PASS  exceptions   3 of 3 items passed, 4277 s
   PASS  constrained  19 of 19 items passed, 4278 s
   PASS  clocks       16 of 16 items passed, 4278 s
   PASS  sdc          21 of 21 items passed, 4280 s
   PASS  routing      6 of 6 items passed, 4330 s
   PASS  mutants      2 of 2 items passed, 6251 s
   PASS  drc          3 of 3 items passed, 8127 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s

Own checks
----------

``make signoff`` ran the own checks that the release commit lists for it, on the same layouts. That
list left out the top's floorplan check and the selftests that sit beside the checks (the floorplan
and routed checks run theirs within the check). Those were run by hand in the same clone afterwards,
on the same layouts:

.. code-block:: text

   make check-floorplan-pool check-feed-selftest check-abstract-selftest check-pin-order-selftest \
     gds-dates-selftest equiv-selftest reset-check-selftest scan-shift-selftest flat-selftest \
     power-selftest

Commit ``aec55fc`` adds them to ``make own-checks``, which ``make signoff`` runs. Every check
passed, and every selftest saw its check fail on its damaged inputs.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Check
     - Result
   * - ``check-floorplan``, ``check-floorplan-pool``
     - Both levels' placed floorplans pass; each damaged case failed as it should
   * - ``check-feed``
     - Both feed-point files hold the grid's feed points
   * - ``check-routed``
     - No router violation at either level. Slice setup +3.5 ps at SS and hold +13.6 ps at FF;
       top setup +6.1 ps and hold +6.8 ps, by the flow's timer on the routed databases
   * - ``check-abstract``
     - Both LEFs match their routed DEFs
   * - ``check-pin-order``
     - The integration notes' pin order tables hold the DEFs' pin order
   * - ``equiv``
     - Slice, routed netlist: equivalent. Top, synthesized and routed netlists: equivalent
   * - ``reset-check``
     - No unknown control output after reset, in the RTL and in the routed netlists
   * - ``scan-shift``
     - Every chain of both routed netlists flushed
   * - ``flat-timing``
     - Setup +3.5 ps at SS (+56.1 ps across the boundary), hold +6.8 ps at FF, in the functional
       mode; shift setup +380.0 ps and hold +6.8 ps
   * - ``clock-skew``
     - ``clk`` 72.5 ps at SS and 38.1 ps at FF over 40,910 registers, ``cfg_clk`` 4.4 ps, against
       120 ps
   * - ``power-ratio``
     - Idle power 7.0% of full load for the pool (top 26.8%, slices 0.2%), against 15%
   * - ``slvt-share``
     - 0% SLVT, against 35%
   * - ``macro-drop``
     - 0.497% on VSS and 0.334% on VDD, against 0.5%
   * - ``slice-hot-drop``
     - 1.66% on VDD and 1.45% on VSS at worst, against 2.0%

Final figures
-------------

Every figure is from the release run's layouts. "Sign-off" names the ``make signoff`` runs, whose
figures the release runs repeated.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Target (specification)
     - Limit
     - Release 1.0
   * - Core clock, setup at SS with OCV
     - 740 ps (1.35 GHz)
     - Slice +16.1 ps, top +7.4 ps (sign-off); flat +3.5 ps, +56.1 ps across the boundary
   * - Hold at FF
     - 10 ps uncertainty
     - Slice +13.6 ps, top +6.5 ps (sign-off); flat +6.8 ps
   * - Register-port clock, scan shift
     - 5 ns, 10 ns
     - Met in both modes at both levels; shift setup +380.0 ps flat
   * - Skew across both levels
     - 120 ps
     - 72.5 ps at SS, 38.1 ps at FF
   * - Lookups per cycle
     - 4.0 sustained
     - 4.0 (sign-off bench workload)
   * - Lookup latency
     - 12 cycles, fixed
     - 12, spread 0 (sign-off)
   * - Idle standard-cell power
     - 15% of full load
     - 7.0% for the pool
   * - SLVT share
     - 35%
     - 0%
   * - Static drop
     - 2.0% top, 0.5% slice
     - Top 0.92% (sign-off, at the bumps); slice 0.18% (sign-off, at the landing points,
       *estimate*); clustered macros 0.497%; one hot slice 1.66% (*estimate*)
   * - Coverage, lines and branches
     - 90%
     - 100% at both levels (sign-off)
   * - Bench mutants
     - 26 of 30, 14 of 20 control
     - Slice 30 and 20, top 28 and 19 (sign-off)
   * - Equivalence, routed netlists
     - proven
     - Both proven (own check)
   * - Outline
     - aspect 0.9 to 1.1; 23,610 and 253,000 um\ :sup:`2`
     - Top 479.52 by 527.04 um (aspect 1.099, 252,726 um\ :sup:`2`); slice 194.832 by 120.96 um
       (23,567 um\ :sup:`2`)
   * - Slice utilization
     - start at 62%
     - 62.6%
   * - Scan chains
     - under 3,000 flops
     - Longest 1,946
   * - Cells
     - about 300,000
     - 180,493 synthesized: 8 x 17,771 slice + 38,325 top (sign-off)
   * - Routing and DRC
     - none
     - No router violation and no DRC marker in the drawn windows, at both levels

Known weaknesses
----------------

These stand in the release. None is a failed check.

* Three bench mutants of the top survive the sign-off draw (16, 26 and 110). The bench's own RTL
  runs catch them, but the sign-off command cannot run those white-box checks (Coverage, section on
  the top's survivors).
* The clustered macro drop keeps 0.003 points of its 0.5% limit.
* The top keeps 6.5 ps of hold at FF at sign-off, and the slice's worst setup path keeps +3.5 ps in
  flat timing.
* The slice's budgets at its boundary are the terms of its own sign-off. At SS the top takes more
  than them outside most request pins, and meets the boundary on the slice's slack (Integration
  notes, section Budgets at the slice boundary).
* The cell count is below the planned 300,000 with ``NUM_SLICES`` at its largest accepted value.
