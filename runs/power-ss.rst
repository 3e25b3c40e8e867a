============
Power at SS
============

The specification sets every target at SS, 0.63 V and 100 C with OCV. Until this run the
static drop and the idle standard-cell power were judged at TT and 0.7 V: the project's own checks
ran with the typical views and took each drop as a share of 0.7 V, and the sign-off command took its
default, the typical corner. Both levels' limits now name SS as the power corner, and the own checks
read the SS views and take each drop as a share of 0.63 V, where the top's 2.0% is 12.6 mV and a
slice's 0.5% is 3.15 mV.

First run at SS
---------------

The own checks were run at SS and again at TT on the layouts of release 1.1, rebuilt from commit
``8a8b1f7`` (``make power-checks``, and the same with ``POWER_CORNER=TT POWER_SUPPLY=0.7``). The
clustered macro drop failed at SS::

  power_drop: VSS: worst 3.868 mV, 0.614% of 0.63 V, at lane[4].u_lane.u_low.u_macro 25.2080 99.7440, over 56 choices of busy blocks
  power_drop: VSS drops 0.614%, above 0.5%
  power_drop: FAIL

The fixed macro power draws 11% more current at the lower supply, and the same millivolts are a
larger share of it. The cells draw less at SS, so the idle ratio rises through leakage at 100 C,
not through switching.

Cause
-----

``make macro-drop-study`` solves the slice's grid with only the macros drawing power. It gave the
same macro figures as the full run, so the cells play no part, and each busy macro's drop was local
to it: the idle macros of the same choice sat at exactly one fifteenth of a busy one's figure. The
drop was set by where the landing rows fell along the macro's 42 um height. A macro's M4 supply pins
run east to west only, so its current climbs the slice's 0.12 um M5 straps to the nearest landing,
and with a pair of the top's M6 straps every 10.8 um that could be 10 um away. Moving the VSS
landing rows north changed the worst macro without any change to the slice (SS, busy blocks 0 to 4):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Landing rows
     - Lane 0 west macro
     - Lane 4 west macro
     - Worst macro
   * - Every 10.8 um, as built (VSS)
     - 1.224 mV
     - 3.868 mV
     - 3.868 mV
   * - Every 10.8 um, moved 2 um north (VSS)
     - 1.225 mV
     - 2.554 mV
     - 2.554 mV
   * - Every 10.8 um, moved 4 um north (VSS)
     - 1.947 mV
     - 1.536 mV
     - 1.947 mV
   * - Every 5.4 um (VSS)
     - 0.513 mV
     - 0.993 mV
     - 0.993 mV
   * - Every 10.8 um, as built (VDD)
     - 2.513 mV
     - 1.245 mV
     - 2.513 mV
   * - Every 5.4 um (VDD)
     - 1.224 mV
     - 0.465 mV
     - 1.224 mV

The rows at 10.8 um were taken from the landing points file of release 1.1 (``signoff/mpa_slice.landing.toml``
at ``8a8b1f7``, passed as ``POWER_LANDING``), and the moved rows with ``MACRO_SHIFT``.

Fix
---

The top lands a pair of M6 straps on every slice every 5.4 um (``landing_pitch``, commit
``9c0efa4``), as over the spine's cells, which doubles the landing points to 880 a rail. The slice
is not changed. The top was laid out again from its grid stage, and the landing points file for
the slice's sign-off was written again by ``make feed-points``. No ECO or metal patch was needed,
so none stays in the tree.

The new top
-----------

The first top with the new landings (``9c0efa4``) routed with no violation, kept every slice
budget at SS and FF, and its routed ECO stage read setup +15.1 ps and hold +10.1 ps. Flat timing
missed setup at SS by 2.8 ps on one endpoint::

  FAIL  flat/func/SS/setup: WNS -2.763 ps, TNS -2.763 ps, 1 failing endpoints, +69.976 across the boundary, +6.646 inside the blocks, worst from u_reset_sync.reset$_DFF_P_/QN to write_ready, and the key is not pending

The top's sign-off run met the same path. The port budgets count from the register nearest the
mean clock arrival, and the flat session, with the slices' registers in the mean, picked
``g_station[2].u_station.west_merge_action[17]``, whose clock shares only the first three levels
of the tree with the reset synchroniser's: the clock pessimism removal on this path was 21.9 ps
there and 60.5 ps from the register of the layout's timer (``u_translate.tx_key[178]``). The wire
from the AND gate beside the synchroniser to the port's buffer is 176 um long.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Trial
     - Outcome
   * - write_ready due 30 ps earlier in the layout constraints from placement on (``1dacf89``)
     - Flat timing passed (+53.6 ps on write_ready), but the tree changed: the slices of pair 2
       were clocked 45.9 ps after their station at FF, and 733 slice pins took less time outside
       than their -10 ps minimum budget (worst -25.1 ps). Taken back (``9dfac7c``).
   * - The port's last buffer sized up to BUFx4 in the ECO stage
     - Flat timing -13.5 ps: the larger input loaded the 176 um wire more.
   * - A BUFx4 repeater halfway along that wire in the ECO stage
     - -8.9 ps in the layout's own timer (81 ps through the repeater).
   * - write_ready due 30 ps earlier once the tree is built (``c7c5771``)
     - Flat timing passes, every slice budget is kept, routed setup +15.2 ps and hold +11.4 ps.

The two ECO trials were run by hand on the routed top and are not kept in the tree.

The first routed check of ``1dacf89`` read an input's hold at FF 4.1 ps short in the shift mode,
where the flow, flat timing and sign-off met it. The check read each mode's constraints before it
defined that mode's corners, so the port budgets of the first mode counted from the register
nearest the mean at SS alone, and those of the second from scenes without wires. It now defines
every corner, extracts and then reads the modes, and reads the flow's figures to the picosecond
(``590707e``). The layout step of ``make equiv`` also stopped on that top: the router's repair had
copied the OR gate that drives a clock gate's enable, and the fold of clock gate copies took only
buffered nets. It now also takes a net driven by a clone of the same truth table (``5a8539a``).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Check
     - Limit
     - Release 1.1 at TT
     - Release 1.1 at SS
     - Commit ``c7c5771``, SS
   * - Clustered macro drop, VSS (``make macro-drop``)
     - 0.5%
     - 3.481 mV, 0.497%
     - 3.868 mV, **0.614%**
     - 1.472 mV, 0.234%
   * - Clustered macro drop, VDD
     - 0.5%
     - 2.287 mV, 0.327%
     - 2.513 mV, 0.399%
     - 1.231 mV, 0.195%
   * - Top with one hot slice, worst (``make slice-hot-drop``)
     - 2.0%
     - 1.67% (VDD)
     - 1.89% (VDD)
     - 1.72% (VDD)
   * - Idle standard-cell power (``make power-ratio``)
     - 15%
     - 7.7%
     - 9.0%
     - 9.0%
   * - Slice at the workload (sign-off ``ir``)
     - 0.5%
     - 0.15%
     - --
     - 0.14%
   * - Top at the workload (sign-off ``ir``)
     - 2.0%
     - 1.00% (VDD)
     - --
     - 0.92% (VDD), 0.72% (VSS)

The clustered run's worst pin is now a standard cell (VSS 1.472 mV at a key register of the port
region), and its worst macro drops 0.993 mV. The idle ratio at SS is 8.823 mW against 98.2 mW: the
top 29.3%, the slices 1.3% (0.2% at TT). The hot-slice run keeps the Liberty's clock energy of 3.6
mW for each active macro, above the stated 1.5 mW, so its figure is conservative. The sign-off
columns of release 1.1 are its recorded runs at TT; the sign-off command was not run at SS on those
layouts.

Checks of the checks
--------------------

``make power-selftest`` now has a slice case of 3.3 mV and a top case of 13 mV, which pass against
0.7 V and must fail against 0.63 V, and it saw both fail. The SS run on the layouts of release 1.1,
above, is a failure on a real input.

Sign-off
--------

Both levels were signed off on the layouts of ``c7c5771``, each with its own recorded run, on
2026-12-25 (UTC). The slice's layout is that of release 1.1, and its run took the new landing
points file. The top's run started once the top was final and took 56 minutes at 10 cores::

  SIGNOFF PASS mpa_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mpa_pool: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1
     - ``c7c5771``
     - Run
   * - Top setup at SS
     - +15.9 ps
     - +17.1 ps
     - sign-off (``write_key[83]``)
   * - Top hold at FF
     - +9.5 ps
     - +11.7 ps
     - sign-off (``write_key[24]``)
   * - Top power at the workload
     - 96.8 mW (TT)
     - 86.6 mW (SS)
     - sign-off
   * - Top cell area
     - 10,464 um\ :sup:`2`
     - 10,547 um\ :sup:`2`
     - sign-off
   * - Flat setup at SS, hold at FF
     - +6.6 ps, +10.5 ps
     - +6.6 ps, +12.1 ps
     - ``make flat-timing``
   * - Clock skew at SS, FF
     - 76.2 ps, 46.6 ps
     - 77.6 ps, 47.4 ps
     - ``make clock-skew``
   * - Thinnest slice budget margin, max at SS
     - 6.3 ps (``write_valid``)
     - 8.0 ps (``clock_enable``)
     - ``make budget-figures``
   * - Thinnest slice budget margin, min at FF
     - 9.3 ps (``scan_in``)
     - 10.8 ps (``scan_in``)
     - ``make budget-figures``

``make own-checks`` passed on the same layouts, every selftest among them. Three earlier top
sign-off runs, one on the layouts of ``9c0efa4`` and two on those of ``1dacf89``, were stopped before
their end once an own check had failed on those layouts; each had passed its timing checks. The
slice's run went
beside the first of them, at 4 and 10 cores, within the machine's memory. A clone of ``c7c5771``
whose build folder started empty, run through ``.ci/run``, built both levels' GDS byte for byte
equal to the signed-off ones. The release bars were not run on these layouts.
