====================
Pool first placement
====================

The top was synthesized against the slice's slow timing view and placed with ``make pool`` on the
slice abstract written from the placed slice (before any clock tree, so its insertion delay is 0).

Synthesis of the top's own logic gave 42,078 cells and 9,006 registers at the first run and 42,619
cells after the last RTL changes, against the planned 30,000. Translation takes 14,700 cells (576
twelve-bit comparators for four lookups, four buffered writes and the incoming write), the
descriptors 7,300, the four stations 7,700.

The die is 504.576 by 496.8 um (aspect 0.985). The spine is 44.064 um wide, the channels between
pairs 10.8 um, and a southern band of 32.4 um holds most of the top's logic and lets the 716 south
pins fan in. The cells take 7,907 um2, 21.5% of the rows. Scan stitches 8,996 top flops and the
slices' chains into 23 clk chains of 1,604 to 1,946 flops and one cfg_clk chain of 67.

A first global placement left station 3 halfway down the spine, and the request bundle to the
northern pair missed by 62 ps. The flow now moves every flop that drives a slice input level with
its slice's pins after the first global placement and holds it while the rest is placed again.

Timing at placement (``build/mpa_pool/8_checks.txt``), ideal clocks::

  setup func SS 8.350
  hold func FF -1.430 u_reg_port.read_data[22]$_DFFE_PP_/SI
  setup shift SS 435.872

The closest setup path is the result chain from ``u_slice0`` through the four stations to the
north-end register (14 AO21/OA21 levels, +8.3 ps), the hop the plan flagged. Next are the write
lane select (+24 ps), the register read (+23 ps) and the lookup compare (+36 ps, which fell to -69 ps
in a trial global route outside the flow). The hold miss is one cfg_clk scan hop before hold
repair, listed in ``signoff/pending``.

The early sign-off run, the floorplan check and the placed check ran on this DEF. Not checked:
clock trees, routing, drop.
