==========================
Top drop with a hot slice
==========================

Review finding S5 asks for the top's drop with one slice at its worst state and the other seven
idle, once for each slice position, held to the top's 2.0%. On the routed top of Pool second route,
``make slice-hot-drop`` gave 2.9% (VDD) and 4.2% (VSS) at the top's own cells whichever slice was
hot, and 13.5% at the hot slice, while the sign-off command's drop run of the same layout at the
bench's workload read 1.25%. This record gives the new method, its agreement with the sign-off
figure, the cause of the top's figure and the change to the grid. All runs are at TT on the routed
databases of commit ``dddbeac`` (``mpa_pool/10_drt.odb``, the same layout as the sign-off run's
``final.def``), with three threads.

Method
======

The old runs differed from the sign-off run in three ways, each of which the check now follows.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Input
     - Before
     - Now
   * - Feed of each rail
     - 16 um pads on a 50 um grid of the check's own
     - The bump points of the top's sign-off configuration (``mpa_pool.bumps.toml``), each
       feeding its M9 strap over a square as wide as the strap. A point over no strap of its rail
       stops the check.
   * - A slice's current
     - At one point of its pin, since the drop analysis joins a hardened block there and warns so
     - Shared evenly over its 473 landing points a net, by a small sink cell on each of the top's
       vias that stands on the slice's M5 supply pin. A sink that no metal reaches stops the
       analysis, as seen with the sinks moved 1 um.
   * - M8 and M9
     - No resistance, since the platform gives none and only the grid stage set it
     - The grid stage's values, now one setting of the top (``supply_layer_resistance``)

Agreement with sign-off
=======================

``make workload-drop`` runs the same script with every cell of the top at the power of the
sign-off command's instance table (``build/signoff/mpa_pool/power/instances.tsv`` by default, so
after a sign-off run of the top) and every slice at 9.278 mW, which is that run's 93.8 mW less the
table's 19.5 mW, over eight slices.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Net
     - Sign-off ``ir`` check
     - This check
     - This check, M8 and M9 at M7's sheet resistance
   * - VDD
     - 1.25%, 8.77 mV at ``clkbuf_leaf_126_clk``
     - 1.18%, 8.24 mV at ``clkbuf_leaf_49_clk``
     - 1.22%
   * - VSS
     - 1.15%, 8.08 mV at ``clkbuf_leaf_49_clk``
     - 1.05%, 7.38 mV at ``clkbuf_leaf_49_clk``
     - 1.08%

The two agree within 0.1 point, and both put the worst at clock buffers of the spine, on VSS at the
same cell. The rest of the difference follows the resistance of M8 and M9 and the size of each
source square (with M8 and M9 at M7's sheet resistance, 0.5 um squares give 1.23% on VDD and 16 um
squares 1.10%). The slices' own figure does not change the top's: with the old single-point
join the same workload run also gives 1.18% at the top's cells.

Cause
=====

The top's figure did not move with the hot slice because it came from the top's own cells. The
worst cells (``remap14748``, ``_49152_``, near 268, 227 um) are XOR gates of the write path's
check-bit encoder, between ``u_write_path.input_key``, ``input_action`` and ``slot_data``, at pair
1's station. In the hot window the timer propagates activity by adding the rates of each gate's
inputs, so the encoder's trees reach 30 to 60 transitions a cycle (``remap14748/Y``: 8.0e10 a
second, 59 a cycle), and each gate draws 50 to 100 uW. Rows at 224.6 to 228.4 um over 262 to 274 um
then draw 2.2 mW in 46 um2, and every V2 to V4 stack of the rails carries the current of several
such gates. At the workload the sign-off command's table charges the same gates 0.08 to 0.13 uW.

A net that has no glitches changes at most once a cycle, and the activity tables count no
glitches, so every propagated rate above one transition a cycle of the fastest clock is now held
at one (``limit_activity``). In the hot window that holds 988 of 57,006 output pins and takes the
top's cells from 28.93 to 22.72 mW. Clock networks and annotated pins keep their rates.

With this limit every position passes on the present grid, at 1.59% on VDD (spine clock buffers
near pair 1's station) and 1.77% on VSS (the hot slice's outer landing points, ``u_slice7`` at the
die's east edge). To find the grid's own share, each layer's resistance was set near zero in turn
with ``u_slice3`` hot (1.54% on both nets):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Layer without resistance
     - VDD
     - VSS
   * - M8 and M9
     - 0.87%
     - 0.86%
   * - M7
     - 1.05%
     - 0.97%
   * - M5
     - 1.03%
     - 1.28%
   * - M6
     - 1.31%
     - 1.21%
   * - M1, M2 (each alone)
     - 1.16%, 1.22%
     - 1.54%, 1.54%
   * - Every via
     - 1.26%
     - 1.36%

The largest share is the spread from bumps 50 um apart to the spine's logic and the slices' landing
points on the M8 and M9 mesh, whose straps of each rail stood 10.8 um apart.

Fix
===

M8 and M9 now repeat every 5.4 um (1.6 um straps, 1.1 um apart), twice as often as M7. Both layers
carry no signals, so the change costs no routing track, and it takes no coordinate, so it carries
over to any floorplan. Each pad now covers twice as many straps of its rail, so the bump file
grows from 176 and 165 points to 352 and 319. The landing points do not move. The other layers were
tried the same way, each on the whole core grid.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Grid, all eight positions
     - VDD worst
     - VSS worst
   * - Present grid
     - 1.59%
     - 1.77%
   * - M8 and M9 every 5.4 um (kept)
     - 1.03%
     - 1.02%
   * - M7 every 5.4 um
     - 1.38%
     - 1.74%
   * - M6 straps 0.544 um wide
     - 1.47%
     - 1.77%
   * - M5 pairs every 2.7 um
     - 1.27%
     - 1.77%

These grids were built in place on the routed database (``pdngen -ripup`` and the grid script),
which reproduces the present grid to the byte. Their new vias touch signal wires, so the routed
wires cannot be extracted there, and the top's cells take the powers of the limited run on the
routed database (a table of 55,698 instances).

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run (eight positions each)
     - VDD, top's cells
     - VSS, top's cells
     - Worst at a hot slice
   * - Before (Pool second route)
     - 2.93 to 2.94%
     - 4.16 to 4.23%
     - 12.9 to 13.5% (one point)
   * - Bump points, landing points, M8 and M9 resistance
     - 3.45 to 3.59%
     - 4.39 to 4.54%
     - below the top's cells
   * - And the activity limit (``make slice-hot-drop``)
     - 1.43 to 1.59%
     - 1.28 to 1.43%
     - 1.45 to 1.77% (VSS)
   * - And M8 and M9 every 5.4 um (in place)
     - 0.99 to 1.03%
     - 0.95 to 1.02%
     - below the top's cells

The check now passes on the routed layout of Pool second route, so its row leaves the pending list.
``make power-selftest`` passes, with two more damaged cases: results without the bump points of
one net, and a workload's single run where eight are due. A bump file from the new grid, read on
the present layout, stops the check (352 points of VDD over no strap).

Not run or not checked
======================

* The new grid through placement and routing. The grid stage, the top's layout and the copy of its
  bump points (``make feed-points``) must be redone before the sign-off run.
* The re-floorplanned top (slices 194.832 by 120.96 um, a 90 um spine). The hot slice's power then
  lands on a smaller area, so its landing points will drop more than the 1.77% seen here without the
  new grid.
* The share of a slice's current among its landing points follows the slice's busy blocks, not an
  even split. The hot slice's own 23.9 mW of cells keeps its propagated rates.
* The idle-ratio and clustered-drop checks still take the propagated rates as they are.
