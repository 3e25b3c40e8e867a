=====================
Slice first placement
=====================

The slice was synthesized at the slow corner and taken through floorplan, grid, scan swap, global
placement, stitch and detailed placement with ``make slice``.

Synthesis gave 17,976 cells and 3,893 registers at the first run, and 17,787 cells and 3,881
registers after the last RTL changes. The planned estimate was 34,000 cells. The slice keeps the
request keys only to MR at the port edge and compares a key difference in each lane, so it has
fewer flops than planned, and ASAP7's cells are small. The count is recorded as it is, with no
padding and no cut in function.

The outline is 230.256 by 108 um: two rows of four macro pairs with a 14.08 um lane channel in each
pair, a 24 um band between the rows and a 40.176 um port region at the west edge. Utilization is
58.5% (cells, taps and macros over the die). The 3,881 scan flip-flops form four chains of 970, 970,
970 and 971.

Timing at placement (``build/mpa_slice/8_checks.txt``)::

  setup func SS 16.809 result2_action[28]
  hold func FF 0.491 lane[0].u_lane.u_low.u_macro/wd_in[7]
  setup shift SS 6524.759 access_pi[3]$_DFF_P_/D

The worst path runs from a PS register to its result port against the 560 ps output budget, so it
holds only the register, an inverter and the output buffer. The closest internal paths are EC to CK
(+57 ps) and MR to EC (+60 ps). The early sign-off run passed its five checks (lock, placement taps,
exceptions, constrained, sdc), and the floorplan check passed.

Not checked here: the clock tree, hold repair, routing and the power grid's drop.
