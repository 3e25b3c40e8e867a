=============
Slice budgets
=============

Release 1.0 signed the slice off at 200 ps outside its request pins, 150 ps outside the clock
enable, 300 ps outside the results and 100 ps outside the scan ports, but the routed top took up to
374 ps outside a lookup pin at SS and kept none of these on most pins. One station flop drove each
bit to both slices of its pair (up to 89 um to the farther slice, 162 ps from clock to output), and
the placer pulled the RM registers up to 245 um north towards OUT. The top met the boundary only
because the slice had slack behind its pins that its sign-off never promised.

The stations now hold a copy of the SP registers and a reset flop for each slice, beside that
slice's pins, and an RM register for each slice's results (Specification, section Lookup pipeline).
The placement puts each launching flop level with its pin, gives it the SDFHx3 scan flip-flop and
its output inverter INVx3, held against the resizer, and puts each RM register halfway between its
pin and the middle of the spine, no further than 300 um from the north edge, where OUT stands.
Each slice's clock is aimed 15 ps after its station's registers. The slice's budgets were then
derived from the routed top and the routed slice (Integration notes, section Budgets at the slice
boundary), and ``make budget-figures`` now fails when a pin of any slice is out of them.

Each row below is a top run at 8 threads, judged by the flow's timer after the routed ECO and by
``make budget-figures`` (worst time outside at SS, and shortest at FF, in ps).

.. list-table::
   :header-rows: 1
   :widths: 30 9 9 9 9 9 9 16

   * - Run
     - Top WNS
     - Requests
     - Valids
     - Enable
     - Results
     - Shortest
     - Slice
   * - Release 1.0 layouts
     - +7.4 (sign-off)
     - 374
     - --
     - 187
     - 387
     - 1.7
     - budgets 200/150/300
   * - Copies per slice, placer's RM
     - -1.2
     - 271
     - 242
     - 221
     - 412
     - --
     - release view
   * - SDFHx3 and INVx3, RM at the pins
     - -21.1
     - 254
     - 241
     - 186
     - 266
     - --
     - release view
   * - First budgets, slice rebuilt
     - -61.3
     - --
     - --
     - --
     - --
     - --
     - 300/240/210/400
   * - RM halfway to the middle, 300 um reach
     - -27.5
     - 294
     - 277
     - 245
     - 381
     - -1.3
     - 300/240/210/400
   * - Valid twins, 25 ps lag, second budgets
     - +5.3
     - 276
     - 215
     - 211
     - 337
     - -3.6
     - 320/260/240/420
   * - 15 ps lag, final budgets
     - +6.1
     - 245
     - 239
     - 227
     - 350
     - -14.8
     - 320/245/235/380

In the third run the slice was rebuilt at its first budgets, and the chain from pair 0's RM to OUT
missed by 61 ps, with translation and the write path 50 ps behind as well. The RM registers at the
pins also carried 1,244 hold buffers, up to 11 on one result (365 ps at SS), although the routed
path kept 116 ps of hold. The fourth run moved RM towards the middle and north, which took the top
to -27.5 ps, but the valids and the clock enable still missed budgets that the slice could keep
only by a few picoseconds. The valid flops also drove the station's select delay, so twins of them
now start that delay, and each slice was aimed 25 ps after its station. That closed every maximum
budget and the top, but the inputs' shortest paths fell 3.6 ps under the slice registers' clock at
FF, and the slice missed by 54 ps on ``scan_en``, which the second budgets had moved to 420 ps with
the chain ports. The final run aims the slices 15 ps late, gives ``scan_en`` its own row at 100 ps,
and lets inputs change 10 ps and outputs 20 ps (``scan_out`` 25 ps) before the slice registers'
clock. The budget check passes at both corners::

  PASSED: every timed slice pin keeps its budgets at SS, FF

The routed slice at the final budgets has +5.7 ps of setup and +15.0 ps of hold in the flow's
timer, and the top +6.1 ps and +7.2 ps. The thinnest margins that the top keeps are 6.3 ps on
``write_valid`` and 8.1 ps on ``clock_enable`` at SS, and 7.7 ps over the minimum on a
``scan_out`` pin, also at SS (9.3 ps on a ``scan_in`` pin at FF). The thinnest that the slice
keeps are 11.0 ps on a valid pin at SS and 16.4 ps of hold on a write data pin at FF.

The sign-off command then passed both levels on these layouts (``--record``)::

  SIGNOFF PASS mpa_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mpa_pool: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with +14.2 ps of setup and +14.5 ps of hold in the slice, +15.9 ps and +9.5 ps in the top, 0.15%
and 1.00% of static drop, and the top's mutants at 28 of 30 and 20 of 20. ``make own-checks`` passed
on the same layouts, with flat timing at +6.6 ps of setup (+66.9 ps across the boundary) and
+10.5 ps of hold. A rebuild of the top from the committed scripts gave the same database, DEF and
netlist byte for byte. The release run of these layouts from a clean checkout has not been made.
