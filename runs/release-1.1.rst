=============
Release 1.1
=============

Release 1.1 is the tree at commit ``0eacaed``. This record gives the release run made on that
commit: both levels built from a clean checkout, the sign-off command and the project's own checks
on the layouts that it built, and the sign-off command's release bars at both levels. Nothing was
open at either level, and ``signoff/pending`` is empty.

Release 1.1 keeps the slice's budgets at both levels. The slice is signed off with a maximum and a
minimum time outside each of its pins, derived from the routed top (Integration notes, section
Budgets at the slice boundary), and ``make budget-figures`` fails when any pin of any slice is out
of them at SS or FF. Release 1.0 stays buildable from commit ``5b92571``.

The run
-------

The commit was cloned into a new folder whose ``build`` folder started empty, and the following
were run there on 2026-12-24 (UTC):

.. code-block:: text

   19:37  make signoff SIGNOFF_JOBS=8
   19:55  signoff run signoff/mpa_slice.toml --release -j 7 --out build/signoff_release/mpa_slice
   20:43  signoff run signoff/mpa_pool.toml --release -j 7 --out build/signoff_release/mpa_pool
   21:58  make own-checks
   23:40  signoff run signoff/mpa_pool.toml --record -j 14

``make signoff`` built both levels from the RTL to GDS and wrote the hand-off views in 18 minutes,
and the slice's recorded run passed in 48 minutes. The slice's release run went beside it and took
47 minutes. The top's release run started once the slice's recorded report was written, beside the
top's recorded run that ``make signoff`` had started. The two top runs together ran the machine out
of memory (47 GB) after 68 minutes, and the kernel ended the recorded run's process, so ``make
signoff`` stopped with an error before its own checks. The top's release run was not touched and
went on, and took 177 minutes, its DRC ending last. The two steps that ``make signoff``
had not finished were then run by their own commands on the same layouts: ``make own-checks``
beside the top's release run (11 minutes), and the top's recorded run. That run was first started at
eight cores beside the release run's DRC, and stopped and started again at 14 cores once the
release run had ended, since it would have finished later at eight; it then took 88 minutes. The lesson is the one that the
machine's notes give: one top sign-off run at a time.

Each release run wrote to a folder of its own, so that the recorded runs' reports stayed whole.
The top's release run read the slice's report of the recorded run, which judges the same layout.
``make release`` runs the same two commands with the default folders; it was not used as such, since
it would have emptied the recorded runs' folders.

What the build gave
-------------------

The build repeated the layouts of the closure runs exactly. Every hand-off view (GDS, routed
netlist, SPEF, LEF, the three Liberty views and both modes' SDC of each level) was byte for byte
equal to the one built from commit ``016294d``, on which the closure runs were made (Slice
budgets). The commits between the two changed documents, the sign-off figures file and the pictures,
none of which the layouts read. Both ``--record`` runs left ``runs/signoff.csv`` unchanged, and both
release runs' ``record`` checks found every main figure within its band of that file.

Verdicts
--------

.. code-block:: text

   make signoff (the top's recorded run by its own command, see above):
   SIGNOFF PASS mpa_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mpa_pool: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   --release:
   SIGNOFF PASS mpa_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mpa_pool: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The checks that were not applicable and why, in the sign-off command's words:

* ``frozen``: the configuration freezes nothing.
* ``antenna``: the kit has no antenna rules.
* ``rebuilt``: no ``[[rebuilt]]`` view is listed.
* ``levels`` (slice): no macro is a hardened block with a gds and no netlist.
* ``faults``: no ``[[fault]]`` is listed for this run.
* ``record`` (runs with ``--record``): the figures were written, not compared.

The sign-off runs' notes say what they left out or estimated. Those that bear on the figures below:

* ``drc`` runs the kit's deck on a draw of windows: 52 of the slice's 260 and 509 of the top's
  2,544, the default draw (``--seed`` draws others). No marker was found in them.
* ``lvs``: ASAP7 has no LVS deck. The GDS's metal and vias were traced to the cells' pins and no
  device was extracted, and the top traced the slices to their pins only.
* ``equiv`` and ``rtl`` compare with ``scan_en`` low and leave the scan outputs out. The ``rtl``
  step rests 56 of the slice's 12,992 compare points and 13 of the top's 42,619 on 20,000 random
  cycles, so it is not a full proof there. The project's own equivalence check (below) proved both
  routed netlists equal to the RTL.
* Paths through the block macros, and the macros' power and drop, rest on their typical-only view
  and are estimates.
* The top timed the slices by their Liberty views, not flat. Flat timing is an own check (below).
* The sign-off command does not compare the budgets of two levels. ``make budget-figures`` is the
  project's own check of that (below).

The release runs' checks
------------------------

Each check's line from the two release runs, in the order in which they ended, with the seconds
from the run's start. The notes are left out; those that bear on the figures are listed above.

.. code-block:: text

   mpa_slice, --release
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 37 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  grid         7 of 7 items passed, 48 s
   PASS  structure    6 of 6 items passed, 51 s
   PASS  design       14 of 14 items passed, 79 s
   PASS  crossings    2 of 2 items passed, 107 s
   PASS  macros       7 of 7 items passed, 224 s
   PASS  equiv        6 of 6 items passed, 226 s
   PASS  electrical   13 of 13 items passed, 263 s
   PASS  parasitics   3 of 3 items passed, 263 s
   PASS  slack        36 of 36 items passed, 266 s
   PASS  corners      11 of 11 items passed, 266 s
   PASS  lvs          7 of 7 items passed, 281 s
   PASS  rtl          7 of 7 items passed, 322 s
   PASS  exceptions   3 of 3 items passed, 1735 s
   PASS  clocks       10 of 10 items passed, 1735 s
   PASS  constrained  19 of 19 items passed, 1735 s
   PASS  sdc          20 of 20 items passed, 1737 s
   PASS  routing      6 of 6 items passed, 2274 s
   PASS  coverage     7 of 7 items passed, 2456 s
   PASS  bench        15 of 15 items passed, 2456 s
   PASS  power        3 of 3 items passed, 2465 s
   PASS  gatesim      24 of 24 items passed, 2584 s
   PASS  drc          3 of 3 items passed, 2727 s
   PASS  ir           2 of 2 items passed, 2737 s
   PASS  mutants      2 of 2 items passed, 2783 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s

   mpa_pool, --release
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 42 s
   PASS  design       14 of 14 items passed, 47 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  placement    4 of 4 items passed, 83 s
   PASS  crossings    7 of 7 items passed, 174 s
   PASS  equiv        6 of 6 items passed, 668 s
   PASS  parasitics   3 of 3 items passed, 1061 s
   PASS  electrical   13 of 13 items passed, 1063 s
   PASS  slack        36 of 36 items passed, 1073 s
   PASS  corners      11 of 11 items passed, 1073 s
   PASS  lvs          7 of 7 items passed, 1727 s
   PASS  grid         7 of 7 items passed, 3082 s
   PASS  power        4 of 4 items passed, 3113 s
   PASS  coverage     11 of 11 items passed, 3212 s
   PASS  bench        16 of 16 items passed, 3395 s
   PASS  rtl          7 of 7 items passed, 3544 s
   PASS  macros       7 of 7 items passed, 3847 s
   PASS  ir           2 of 2 items passed, 4146 s
   PASS  gatesim      24 of 24 items passed, 4674 s
   PASS  exceptions   3 of 3 items passed, 4708 s
   PASS  clocks       16 of 16 items passed, 4709 s
   PASS  constrained  19 of 19 items passed, 4709 s
   PASS  sdc          21 of 21 items passed, 4711 s
   PASS  routing      6 of 6 items passed, 4995 s
   PASS  mutants      2 of 2 items passed, 7810 s
   PASS  drc          3 of 3 items passed, 10559 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s

Own checks
----------

``make own-checks`` ran every own check and every selftest that ``make signoff`` lists, on the same
layouts, in 11 minutes. Every check passed, and every selftest saw its check fail on its damaged
inputs.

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
     - No router violation at either level. Slice setup +5.3 ps at SS and hold +15.0 ps at FF;
       top setup +11.7 ps and hold +10.5 ps, by the flow's timer on the routed databases
   * - ``check-abstract``
     - Both LEFs match their routed DEFs
   * - ``check-pin-order``
     - The integration notes' pin order tables hold the DEFs' pin order
   * - ``equiv``
     - Slice, routed netlist: equivalent. Top, synthesized and routed netlists: equivalent
   * - ``reset-check``
     - No unknown control output after reset, in the RTL and in the routed netlists
   * - ``scan-shift``
     - Every chain of both routed netlists flushed (longest 971 in the slice, 1,946 in the top)
   * - ``flat-timing``
     - Setup +6.6 ps at SS (+66.9 ps across the boundary), hold +10.5 ps at FF, in the functional
       mode; shift setup +356.3 ps and hold +10.5 ps
   * - ``clock-skew``
     - ``clk`` 76.2 ps at SS and 46.6 ps at FF over 43,662 registers, ``cfg_clk`` 2.7 ps, against
       120 ps
   * - ``power-ratio``
     - Idle power 7.7% of full load for the pool (top 27.8%, slices 0.2%), against 15%
   * - ``slvt-share``
     - 0% SLVT, against 35%
   * - ``macro-drop``
     - 0.497% on VSS and 0.327% on VDD, against 0.5%
   * - ``slice-hot-drop``
     - 1.67% on VDD and 1.46% on VSS at worst, against 2.0%
   * - ``budget-figures``
     - Every one of the 5,520 timed pins of the eight slices within its maximum and minimum budgets
       at SS and at FF (table below); ``scan_en`` is untimed in the functional mode

Slice budgets on the released layouts
-------------------------------------

``make budget-figures`` on the release run's layouts. Each row gives the group's worst pin: the
longest time outside against the maximum budget, and the shortest against the minimum, at SS and at
FF, in ps, counted from the mean clock arrival at the slice's registers. Where a group has two
budgets, the first is for its valid and block pins (lookups and writes) or for ``scan_out`` (scan),
and the margin is the least over the group's pins, each against its own budget. The slice is signed
off at the same budgets, with +14.2 ps of setup and +14.5 ps of hold (sign-off).

.. list-table::
   :header-rows: 1
   :widths: 12 8 12 16 12 10 16 12

   * - Group
     - Pins
     - Max budget
     - Longest at SS (margin)
     - Longest at FF
     - Min budget
     - Shortest at FF (margin)
     - Shortest at SS
   * - Lookups
     - 3,200
     - 245/320
     - 217.6 (+27.4)
     - 106.9
     - -10
     - 2.9 (+12.9)
     - 14.1
   * - Writes
     - 1,120
     - 245/320
     - 238.7 (+6.3)
     - 115.7
     - -10
     - 5.6 (+15.6)
     - 19.2
   * - Clock enable
     - 8
     - 235
     - 226.9 (+8.1)
     - 104.5
     - -10
     - 22.5 (+32.5)
     - 49.6
   * - Reset
     - 8
     - 320
     - 223.1 (+96.9)
     - 100.9
     - -10
     - 15.2 (+25.2)
     - 42.5
   * - Results
     - 1,120
     - 380
     - 350.0 (+30.0)
     - 164.6
     - -20
     - -10.2 (+9.8)
     - -3.0
   * - Scan
     - 64
     - 340
     - 181.4 (+158.6)
     - 92.0
     - -25/-10
     - -0.7 (+9.3)
     - -17.3 (+7.7)

The thinnest margins are 6.3 ps on ``write_valid`` of ``upper_pairs.u_slice5`` and 8.1 ps on
``clock_enable`` of ``u_slice1`` at SS, and 7.7 ps on the ``scan_out[0]`` minimum of
``upper_pairs.u_slice5`` at SS. The slices' registers are clocked 5.7 to 32.2 ps after their
station's at SS and -2.7 to +15.2 ps at FF. These figures time the slices by their Liberty views
and are estimates; flat timing of both netlists (above) is clean.

Final figures
-------------

Every figure is from the release run's layouts. "Sign-off" names the recorded runs, whose figures
the release runs repeated.

.. list-table::
   :header-rows: 1
   :widths: 28 16 28 28

   * - Target (specification)
     - Limit
     - Release 1.1
     - Release 1.0
   * - Core clock, setup at SS with OCV
     - 740 ps (1.35 GHz)
     - Slice +14.2 ps, top +15.9 ps (sign-off); flat +6.6 ps, +66.9 ps across the boundary
     - Slice +16.1 ps, top +7.4 ps; flat +3.5 ps, +56.1 ps across the boundary
   * - Hold at FF
     - 10 ps uncertainty
     - Slice +14.5 ps, top +9.5 ps (sign-off); flat +10.5 ps
     - Slice +13.6 ps, top +6.5 ps; flat +6.8 ps
   * - Slice budgets kept by the top
     - every slice pin, SS and FF
     - All 5,520 timed pins; least margin 6.3 ps (maximum, SS), 7.7 ps (minimum, SS), 9.3 ps
       (minimum, FF)
     - Not kept: up to 374 ps outside a 200 ps budget at SS
   * - Register-port clock, scan shift
     - 5 ns, 10 ns
     - Met in both modes at both levels; shift setup +356.3 ps flat
     - Met; shift setup +380.0 ps flat
   * - Skew across both levels
     - 120 ps
     - 76.2 ps at SS, 46.6 ps at FF
     - 72.5 ps at SS, 38.1 ps at FF
   * - Lookups per cycle
     - 4.0 sustained
     - 4.0 (sign-off bench workload)
     - 4.0
   * - Lookup latency
     - 12 cycles, fixed
     - 12, spread 0 (sign-off)
     - 12, spread 0
   * - Idle standard-cell power
     - 15% of full load
     - 7.7% for the pool
     - 7.0%
   * - SLVT share
     - 35%
     - 0%
     - 0%
   * - Static drop
     - 2.0% top, 0.5% slice
     - Top 1.00% (sign-off, at the bumps); slice 0.15% (sign-off, at the landing points,
       *estimate*); clustered macros 0.497%; one hot slice 1.67% (*estimate*)
     - Top 0.92%; slice 0.18%; clustered macros 0.497%; one hot slice 1.66%
   * - Coverage, lines and branches
     - 90%
     - 100% at both levels (sign-off)
     - 100%
   * - Bench mutants
     - 26 of 30, 14 of 20 control
     - Slice 30 and 20, top 28 and 20 (sign-off)
     - Slice 30 and 20, top 28 and 19
   * - Equivalence, routed netlists
     - proven
     - Both proven (own check), and a planted difference reported at every step
     - Both proven; the top's planted differences ended undecided
   * - Outline
     - aspect 0.9 to 1.1; 23,610 and 253,000 um\ :sup:`2`
     - Top 479.52 by 527.04 um (aspect 1.099, 252,726 um\ :sup:`2`); slice 194.832 by 120.96 um
       (23,567 um\ :sup:`2`)
     - The same
   * - Slice utilization
     - start at 62%
     - 63.0%
     - 62.6%
   * - Scan chains
     - under 3,000 flops
     - Longest 1,946
     - Longest 1,946
   * - Cells
     - about 300,000
     - 186,136 synthesized: 8 x 17,740 slice + 44,216 top (sign-off)
     - 180,493 synthesized
   * - Routing and DRC
     - none
     - No router violation and no DRC marker in the drawn windows, at both levels
     - The same

What changed from release 1.0
-----------------------------

* RTL (``e2ef3d6``): each spine station holds a copy of the SP request registers, a reset flop and
  RM result registers for each slice of its pair, beside that slice's pins, where one station flop
  drove both slices and the RM registers stood up to 245 um away. The station's select delay starts
  from twins of the SP valids, and the merge chain takes west, east or south by two registered
  flags. The lookup latency stays 12 cycles. The bench, coverage, the mutants and equivalence were
  run again on it (Design review, findings B1 to B9).
* Layout (``661a98c``): the placement puts each launching flop level with its pin, as SDFHx3 with
  an INVx3 after it, and puts each RM register halfway to the middle of the spine and within 300 um
  of OUT; each slice is clocked 15 ps after its station.
* Budgets (``016294d``): the slice is signed off at budgets derived from the routed top, in its
  constraints and its sign-off rows, maximum and minimum: 320 ps outside key, row, write data,
  write row and reset, 245 ps outside the valids and block numbers, 235 ps outside the clock enable,
  380 ps outside the results and 340 ps outside the chain ports, and -10 ps (inputs), -20 ps
  (results) and -25 ps (``scan_out``) on the minimum side (Integration notes, section Budgets at
  the slice boundary). Release 1.0 signed the slice off at 200, 150, 300 and 100 ps, which the top
  did not keep.
* Checks: ``make budget-figures`` fails when any slice pin is out of its budgets at SS or FF, with a
  selftest, in ``make own-checks`` and in CI (``978bf5a``, ``92b8dbd``). The top's equivalence
  selftest plants a difference before a result port register, which every step now reports as a
  difference (``59ed482``, ``ccafe9b``).

Known weaknesses
----------------

These stand in the release. None is a failed check.

* The top keeps the slice's budgets with little to spare on two groups at SS: 6.3 ps on
  ``write_valid`` and 8.1 ps on ``clock_enable``. These figures time the slices by their Liberty
  views and are estimates.
* The clustered macro drop keeps 0.003 points of its 0.5% limit.
* The top keeps +9.5 ps of hold at FF at sign-off, the least of either level.
* Two bench mutants of the top survive the sign-off draw (16 and 25). The bench's own RTL runs catch
  them, but the sign-off command cannot run those white-box checks (Coverage, section on the top's
  survivors).
* The cell count is below the planned 300,000 with ``NUM_SLICES`` at its largest accepted value.
