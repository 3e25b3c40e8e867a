============
Power checks
============

The project's own power checks measure what the sign-off command does not: idle against full-load
standard-cell power, the SLVT share, the slice's drop with its busy macros clustered (review finding
R7), and the top's drop with one slice at its worst state (S5). They were first run on the placed
databases, where the idle ratio, the clustered drop and the hot-slice drop failed and the SLVT
share passed.

On the routed databases of Pool first route (RTL ``40804a8``, with the top's 205 clock gates):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Limit
   * - ``power-ratio``
     - pool 3.1% (top 3.33 of 24.45 mW, 13.6%; slices 0.3%), pass
     - 15%
   * - ``slvt-share``
     - 0%, pass
     - 35%
   * - ``macro-drop``
     - VSS 0.583%, VDD 0.468%, open (pending)
     - 0.5%
   * - ``slice-hot-drop``
     - the top's cells 3.2 to 4.4% in every position, open (pending)
     - 2.0%

The clock gates took the idle ratio from 24.6% to 3.1%. The figures below are those of the placed
databases, and the statement that synthesis infers enable gates, which the first run disproved,
has left the Specification.

Running the checks
==================

Every check prints its progress and ends with a ``PASS`` or ``FAIL`` line and a matching exit code.
A check that cannot run (a missing database, dump, table or results file) fails.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Target
     - Measures
     - Limit
   * - ``power-ratio``
     - Idle over full-load standard-cell power of the top plus eight slices
     - 15%
   * - ``slvt-share``
     - SLVT cells by area and by count, per level and for the pool
     - 35%
   * - ``macro-drop``
     - Worst slice drop over every choice of five busy blocks
     - 0.5% of 0.7 V
   * - ``slice-hot-drop``
     - Worst top drop with each slice position hot in turn
     - 2.0% of 0.7 V
   * - ``power-checks``
     - All four
     -
   * - ``power-selftest``
     - Clean and damaged cases of every check
     -

The targets are in ``flow/common/power.mk``. They read the databases named by ``POWER_SLICE_DB``,
``POWER_POOL_DB``, ``POWER_SLICE_VIEWS`` (the slice's LEF and Liberty without suffix) and
``POWER_LANDING``, which default to the placed stages, and never rebuild them. To check the routed
layout, you point these at the routed databases, for example
``make power-checks POWER_SLICE_DB=build/mpa_slice/11_final.odb``. A routed database is extracted
and timed with propagated clocks, a placed one is estimated from placement. Every run is at TT.

Activity comes from ``tb/power_tb.sv``, which drives the pool's RTL and marks three windows in
its log. The activity script turns the dump into one table a window, with the toggles per cycle
and the duty of every bit. Every register of a netlist keeps its RTL name with a suffix from
synthesis, so each flip-flop's output takes its register's recorded activity (the complement's
duty on QN), as do the outputs of the macros and slices and the input ports. The activity of the
gates between them is propagated by the timer, and the gated clocks by the clock gates' enables.
Glitches are not counted.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Window
     - Cycles
     - Traffic
   * - idle
     - 1,200
     - Clocks running, ports held, no lookup, write or register transfer
   * - load
     - 1,186
     - The bench's workload: four lookups a cycle on distinct tables of eight (12 blocks over all
       slices), 95% hits, a write offered in half the cycles
   * - hot
     - 1,186
     - Four lookups and a write on five blocks of slice 0 in every cycle (4,800 lookups and 1,200
       writes)

Databases
=========

The figures below come from the placed databases of the clean-checkout run at commit ``5089778``
(the slice 230.256 by 108 um), copied before measuring, with the RTL at ``c116b72``, which has the
same RTL. Both levels had every register, block output and input annotated (10,814 pins of the top,
5,452 of the slice).

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - File
     - SHA-256 (first 16 digits)
   * - ``mpa_slice/7_dpl.odb``
     - ``a60b2305a2d0b518``
   * - ``mpa_slice/mpa_slice_TT.lib``
     - ``382093c0768046e4``
   * - ``mpa_pool/7_dpl.odb``
     - ``d1ca90760e4b0b26``
   * - ``mpa_pool/landing_points.json``
     - ``9314b8037df3d9e6``

The whole set took about a minute.

Idle against full load
======================

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Idle (mW)
     - Load (mW)
     - Ratio
   * - ``mpa_pool``, own cells
     - 15.285
     - 37.325
     - 41.0%
   * - ``mpa_slice``, eight instances
     - 0.078
     - 25.021
     - 0.3%
   * - Pool
     - 15.363
     - 62.346
     - **24.6%**

Each idle slice draws 0.010 mW, its leakage, since its entry gate stops its clock. The top draws
15.3 mW with no traffic, 99.8% of it the internal power of its flip-flops (the timer's report)::

    mpa_pool . idle
    Sequential             1.53e-02   0.00e+00   3.13e-06   1.53e-02  99.8%
    Combinational          0.00e+00   0.00e+00   2.58e-05   2.58e-05   0.2%

All 9,006 flip-flops of the top are clocked in every cycle. Of these, 8,578 have an enable, which
synthesis builds as a multiplexer in front of the flip-flop and not as a clock gate (it infers no
gates, see ``tools/README.rst``). The specification's statement that synthesis infers enable gates
at both levels therefore does not hold for the top. Gating the top's enable registers is the fix
this figure points to. The clock tree is not built yet, and its buffers will add to both windows.

SLVT share
==========

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - Cells
     - Area (um2)
     - SLVT
   * - ``mpa_pool``, own
     - 52,932
     - 7,739.0
     - 0%
   * - ``mpa_slice``
     - 21,539
     - 3,207.0
     - 0%
   * - Pool, eight slices
     - 225,244
     - 33,395.1
     - 0%

The flow reads only the RVT and LVT views, so no SLVT cell can appear. Taps, fill, decap, macros
and slices are left out.

Clustered macro drop of the slice
=================================

The slice is fed at the 430 landing points a net of ``landing_points.json`` (every one on an M5
strap of its net), its cells draw the recorded load of the busiest instance, and each of the 56
choices of five busy blocks is run with their 10 macros at 1.5 mW and the other 6 at 0.1 mW.

.. list-table::
   :header-rows: 1
   :widths: 16 20 26 38

   * - Net
     - Worst
     - Worst at a macro
     - Worst place
   * - VDD
     - 4.24 mV, **0.605%**
     - 2.43 mV, 0.348%
     - cells of lane 0's channel (65.5, 17.0)
   * - VSS
     - 4.44 mV, **0.634%**
     - 2.38 mV, 0.340%
     - the same cells

The macros stay within the limit in every choice. The drop that fails is that of the lane logic in
the 14 um channels, which has only its M1 and M2 rails and the M5 straps above. With the cells at
the hot window's load instead (``DROP_WINDOW=hot``, 22.0 mW in the slice's cells), the drop is 1.95%
on VDD and 1.88% on VSS, in lane 2's channel. The worst-state table of the specification counts the
macros alone, so it leaves out these 22 mW.

The slice that is now being placed with the taller band (230.256 by 120.96 um) fails the same
check at once: the landing points come from a top placed with the 108 um abstract and leave the
top 15.7 um (VDD) and 21.1 um (VSS) of the slice unfed, more than the 10.8 um pitch. The top must be
rebuilt on the new abstract before this check can judge that slice.

Top drop with one hot slice
===========================

The method below was replaced, and its figures with it (Top drop with a hot slice).

Each rail is fed by 16 um pads on its own 50 um bump grid, VDD from (25, 25) um and VSS from (50,
25) um (100 and 90 pads, each over at least one M9 strap of its rail). The bump map is not yet
defined elsewhere, so this arrangement is an assumption of the check. The top's cells draw their
hot-window load (39.9 mW). The hot slice draws its cells' hot-window power and the macros' worst
state at the Liberty's clock energy, 22.0 + 37.6 = 59.6 mW, an idle slice 0.010 + 1.6 mW.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - Net
     - Worst, at the hot slice
     - Worst at the top's cells
     - Verdict
   * - VDD
     - 80.8 to 83.3 mV (11.5 to 11.9%)
     - 31.0 to 31.4 mV (4.4 to 4.5%)
     - fail, all 8 runs
   * - VSS
     - 79.3 to 82.0 mV (11.3 to 11.7%)
     - 33.0 to 33.5 mV (4.7 to 4.8%)
     - fail, all 8 runs

The router's grid analysis warns in every run that it cannot see the top's vias joining the
slices' supply pins, and joins each slice at its nearest metal. The landing vias do stand on the
slices' M5 pins (the check counts 430 a net on every slice), so the figure at the hot slice is not
a sign-off value. The figure at the top's own cells does not depend on
which slice is hot. It sits at pair 1's station in the spine (264.1, 204.9) and alone is more than
twice the 2.0% limit.

Not run or not checked
======================

* The routed databases, the clock trees and extracted wires: all figures are from placement, with
  ideal clocks.
* Glitch power, since activity is propagated by probability from the registers.
* A bump map of the project's own. The pads of the top drop runs are assumed as above.
* The slices' own drop under the top's drop: the two runs are separate, as the specification plans.
* The working slice with the taller band, beyond the coverage failure above.
