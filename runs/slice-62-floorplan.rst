===================
Slice 62% floorplan
===================

The slice was narrowed from 230.256 to 194.832 um at the same height of 120.96 um, so that its 16
macros and 3,401.75 um2 of standard cells stand at the specification's start utilization of 62%
(23,566.9 um2 against the goal of 23,610 um2). The pins, their order and the band stay as they were.
Four blocks of two 16.72 um macros take 133.76 um, which leaves about 61 um for the port region and
the four lane channels, against 96 um before. Each floorplan was judged at global route, and the
chosen one also by a trial detailed route of 30 rounds without timing repair, before timing was
looked at. Every run used the pinned eight threads.

Floorplan
---------

The first split kept a wide port region (25.488 um) and narrow channels (8.896 um). Global route
overflowed mostly on the vertical layers of the channels. Every wire into a channel comes down
from the band, because the macros block M1 to M4 and M5 over a macro cannot reach the pins at its
edge, so a channel has only the M3 and M5 tracks over its own width (about 300 at the router's
adjustment). At a cut through channel 3, 347 nets crossed: 128 read outputs, 126 read register
outputs and 93 write data wires. The read registers of lane 4 and their syndrome logic had also
settled in channel 0.

.. code-block:: text

   Tightest area (42.2, 88.9) (44.5, 91.2) um: 140% of what detailed routing can fill; 8.8% of the die is above 100%.
   1170 nets must cross the edge of the area from (0.0, 0.0) to (51.3, 121.0) um, but at these settings the router counts 991 tracks across it

Wider channels moved the overflow into the band, where it stays near the mouth of the first
channel. The overflow there gathers at the M5 strap columns (about 60% of it within 0.6 um of a
strap), where the via stacks down to the rails take M4 tracks. Three splits were each placed with
seeds 1 to 3. Overflow is in tracks (horizontal / vertical), and a route fails when a gcell edge
is left short of its raw capacity.

.. list-table::
   :header-rows: 1
   :widths: 26 8 16 12 22 16

   * - Port region / channel (um)
     - Seed
     - Die over 100%
     - Peak
     - Overflow (H / V)
     - Global route
   * - 40.176 / 14.08 (230.256 um wide)
     - 1
     - 1.4%
     - 108%
     - 774 / 12
     - passes
   * - 25.488 / 8.896
     - 1
     - 8.8%
     - 140%
     - 2,254 / 5,553
     - fails
   * - 20.304 / 10.192
     - 1, 2, 3
     - 11.6%, 8.3%, 9.7%
     - 132%, 118%, 126%
     - 6,103 / 1,280, 3,477 / 882, 4,156 / 1,666
     - passes
   * - 16.848 / 11.056
     - 1, 2, 3
     - 8.3%, 8.3%, 12.2%
     - 136%, 136%, 132%
     - 3,370 / 480, 3,793 / 497, 6,177 / 413
     - passes

The split of 16.848 and 11.056 um was taken. It has the least vertical overflow in the channels,
where the hold buffers and the routed repair add cells late, and it keeps the two 3.24 um hold
strips of each channel with 1.336 um of full rows between them. Its trial detailed route ended
with no violation in under two minutes:

.. code-block:: text

   Completing 100% with 7087 violations.
   ...
   Completing 100% with 2 violations.
   Completing 100% with 0 violations.

The 20.304 um split also passed global route at every seed, but it was not taken through a trial
detailed route. Four further changes were tried at global route and dropped:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Change
     - Die over 100%
     - Global route
   * - Port registers held in the port region (25.488 um)
     - 29.0%
     - fails
   * - Same, with each register's enable multiplexer held too
     - 23.0%
     - fails
   * - Read registers of every lane held at the read pins (25.488 um)
     - 16.1%
     - fails
   * - Read registers of lanes 3 and 7 left free (25.488 um)
     - 10.3%
     - fails
   * - VDD and VSS straps 2.7 um apart instead of paired (16.848 um)
     - 11.6%
     - passes, no gain

Held in the port region, the port registers were pushed to its east edge, and about 3,500 nets
then crossed it. Held at the read pins, the read registers were parted from their enable
multiplexers, so each read bit crossed the channel three times.

Power grid
----------

The clustered macro drop (``make macro-drop``) was fed at the landing points of the top's grid
stage run on the new abstract (440 a net). With the straps of before (0.12 um, a pair every
5.4 um), the cells at the foot of channel 1 dropped 0.63% on VSS: the pairs at 78.3 and 89.1 um
fall in the channel's halos, so its rails were fed by one pair. The pitch is now 4.944 um, a ninth
of the block pitch, so every channel has two pairs over its rows at the same place in each block,
and the straps are 0.216 um wide. A first offset of 2.7 um put a strap 0.8 um from the east edge of
the first channel's rows, where the band is most crowded, and left 6 violations after detailed
route. At 1.02 um the straps keep clear of it.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 14 14 14

   * - Straps (width, pitch, offset)
     - VDD
     - VSS
     - Macros VSS
     - Router violations
     - Setup / hold (ps)
   * - 0.12, 5.4, 2.7 um
     - 0.554%
     - 0.629%
     - 0.525%
     - 0
     - +5.4 / +10.5
   * - 0.216, 5.4, 2.7 um
     - 0.528%
     - 0.568%
     - 0.306%
     - 0
     - +24.6 / +12.1
   * - 0.216, 4.944, 2.7 um
     - --
     - --
     - --
     - 6
     - --
   * - 0.216, 4.944, 1.02 um (taken)
     - 0.393%
     - 0.536%
     - 0.279%
     - 0
     - +24.5 / +13.1
   * - 0.312, 4.944, 1.02 um
     - 0.268%
     - 0.356%
     - 0.202%
     - 1
     - +4.3 / +10.5

Setup and hold are the final stage's figures at SS and FF. The taken grid still misses the 0.5% on
VSS, at a cell of channel 0 at (39.0, 18.9) um, halfway between two VSS landing rows 10.8 um apart.
The 0.312 um straps meet the limit on both nets, but leave one corner-spacing violation at a VDD
strap in the band beside the first channel, so that grid is not taken.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before (230.256 um)
     - After (194.832 um)
   * - Die area
     - 27,852 um2
     - 23,566.9 um2
   * - Utilization, routed (cells, taps and macros)
     - 53.2%
     - 62.9%
   * - Global route, die over 100%
     - 1.4%
     - 10.6%
   * - Router violations
     - 0
     - 0
   * - Setup SS / hold FF, final stage
     - +27.3 / +12.8 ps
     - +24.5 / +13.1 ps
   * - Clustered macro drop, VDD / VSS
     - 0.605% / 0.634%
     - 0.393% / 0.536%

The sign-off command (``signoff run signoff/mpa_slice.toml``, four cores, 37 minutes) passed 28
checks, among them the die-area goal, slack, DRC and the static drop, and failed only its record,
whose figures are still those of the 230.256 um slice:

.. code-block:: text

   PASS  goals        1 of 1 items passed, 0 s
   FAIL  record       16 of 18 items passed, 0 s
           fail core_area_um2: 23567, recorded as 27852 (within 557)
           fail die_area_um2: 23567, recorded as 27852 (within 557)

Its figures are setup +38.0 ps at SS, hold +12.7 ps at FF, clock skew 47 ps, port skew 20 ps,
static drop 0.13% of 0.7 V fed at the 440 landing points a net, 9.30 mW at the workload, 17,771
synthesized cells and 3,421 um2 of placed standard cells. A run with ``--record`` writes the new
figures.

The floorplan check now reads the globally routed slice (62.7%), because the start utilization of
the locked limits counts the cells after the clock tree and its repair. The detailed placement
stands at 61.6%.

Not checked here: the top on the new abstract, whose landing points were taken from its grid
stage with the outline's aspect check set aside, since the top's own floorplan is not yet laid out
for this slice. The copy of the landing points in the sign-off configuration must be written again
by ``make feed-points`` once it is. The clustered macro drop on VSS stays above 0.5%.

Clustered macro drop with bounded activity
------------------------------------------

The clustered-macro check propagated the bench's recorded activity through the lanes' syndrome
and compare logic, whose XOR trees took the timer's rates to tens of transitions a cycle, as in
the top's hot-slice check (Top drop with a hot slice). Holding every propagated rate to one
transition a cycle (355 pins) takes the slice's cells from 11.3 to 6.6 mW at the busiest
instance's load, and the worst drop to 0.268% on VDD and 0.279% on VSS, at a macro, against 0.5%
(``make macro-drop`` on the layout of this record's floorplan with the 0.216 um straps every
4.944 um).

Strap vias
----------

The top's full sign-off run on this slice found 8,240 markers of rule M4.W.3 (an M4 shape whose
vertical edge is an even multiple of the 24 nm minimum width) in one slice's northern macro row.
The macros' M4 supply pins are 96 nm tall and have no shapes of their own in the merged GDS. The
kit's via rule for 0.216 um M5 straps (``M5_M4widePWR0p864``) draws its M4 over the whole crossing,
0.216 by 0.096 um, so each via left a 96 nm M4 edge. With 0.12 um straps the grid builder uses
arrays of the plain via, whose M4 is 24 nm tall. Both were read from the grid stage's via shapes on
the slice:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - M4 shapes of the straps' vias onto the macros
     - 0.216 um straps
     - 0.12 um straps (taken)
   * - Size (um) and count
     - 0.216 by 0.096, 6,160
     - 0.104 by 0.024, 14,956

Naming the plain via (``-fixed_vias``) or barring the wide rule (``-dont_use_vias``) at 0.216 um still
drew the 96 nm shape, and the grid builder takes no width between 0.12 and 0.216 um on M5. The
straps are therefore 0.12 um wide, still in pairs every 4.944 um from 1.02 um, and the top's
landing points were written again by ``make feed-points``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - 0.216 um straps
     - 0.12 um straps
   * - Slice sign-off (``--record``)
     - SIGNOFF PASS, setup +38.0 ps, hold +12.7 ps
     - SIGNOFF PASS, setup +16.1 ps, hold +13.6 ps
   * - Static drop fed at the landing points (``ir``)
     - 0.13%
     - 0.18%
   * - Clustered macro drop (``make macro-drop``)
     - 0.279% on VSS
     - 0.497% on VSS, 0.334% on VDD (limit 0.5%)
   * - Router violations
     - 0
     - 0

The clustered macro drop now passes by 0.003 points. The slice's own DRC run samples 52 of its
260 windows, so the top's full run is the check that reads every strap via.
