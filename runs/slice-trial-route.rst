=================
Slice trial route
=================

A trial clock tree and global route of the placed slice, outside the committed flow, left 15% of
the global-route cells over capacity, up to 158%, mostly on the horizontal layers in the band
between the macro rows.

Every block lane receives all four request keys (4 x 88 bits) and selects its port's key at EC, so
each 14 um channel mouth passes about 550 wires. Trials, each judged at global route:

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow
   * - Lanes left to the placer (the committed flow)
     - 15%
   * - Each lane's logic held in its channel
     - 31%
   * - Channel widened to 20.56 um, lanes held
     - 26%
   * - Band 4 or 9 um taller, lanes free
     - 14%

None of these cures it. The next step is a change of how the keys reach the lanes, judged by the
congestion map before any detailed route. The slice is therefore not yet routable as placed.
