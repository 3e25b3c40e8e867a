# Slice layout settings

# Outline
# A block is the two macros of one block lane (16.72 um each) facing each other across an 11.056 um
# lane channel, 44.496 um in all. Four blocks and the 16.848 um port region give the width of
# 194.832 um (451 sites), and with the height of 120.96 um the macros and cells start at 62% of the
# die. Both steps are multiples of 0.432 um, which keeps the macros on the cell sites and the M5
# tracks. Every wire into a channel comes down from the band on M3 and M5, because M5 over a macro
# cannot reach the pins at its edge. Channels of 8.896 um overfilled those layers at global route,
# and 11.056 um left the least overflow on them of the splits tried (Slice 62% floorplan in runs/).
# The band between the block rows is the only place for horizontal wires east of the port region,
# since the macros block M1 to M4. It carries the four request keys and the write lane east and the
# block results west, about 950 wires where it leaves the port region, besides the lanes' own
# wiring. A band of 36.96 um (north macros at 78.96 um, on the M4 tracks) routes clean, where 24 um
# overfilled 15% of the die at global route (Slice congestion study in runs/).
set die_width 194.832
set die_height 120.96
set port_region_width 16.848
set block_pitch 44.496
set lane_channel_width 11.056
set block_columns 4

# Block macros
# Every macro of a block lane is found by its path. The low macro stands west of the channel and is
# mirrored about its vertical axis, so the pins of both macros face the channel.
set macro_master fakeram_256x64
set macro_path_pattern {^lane\[([0-9]+)\]\.u_lane\.u_(low|high)\.u_macro$}
set west_macro low
set west_orientation MY
set east_orientation R0

# Keep-outs
# Rows stop 1.08 um from the macros. Along each macro's input pins (wd_in, addr_in, we_in, ce_in
# and clk, from 19.1 to 41.7 um above its foot) a 3.24 um strip is held to half density. That
# leaves 36 um2, room for five BUFx2 hold buffers (0.0875 um2 each) on each of the 74 inputs. Each
# strip starts 1.62 um from its macro, past the halo, the endcap and one site, so the two strips of
# a channel leave 1.336 um of full rows between them.
set macro_halo_x 1.08
set macro_halo_y 0.54
set hold_strip_width 3.24
set hold_strip_bottom 19.1
set hold_strip_top 41.7
set hold_strip_density 50

# Pins
# Every port is on the west edge on M4, two tracks apart, in the order of the data flow from south
# to north: requests, the write lane, the clock and its enable at mid-height, results, then scan
# and reset.
set pin_edge west
set pin_layer M4
set pin_pitch 0.096
set pin_groups_south {lookup0_* lookup1_* lookup2_* lookup3_* write_*}
set pin_groups_clock {clock_enable clk}
set pin_groups_north {result0_* result1_* result2_* result3_* scan_en scan_in* scan_out* reset}

# Clock tree
# The block macros' clock pins are taken off before the tree is built and hang on it afterwards,
# behind their block's gate. Port registers must be clocked within 30 ps of the mean arrival.
set macro_clock_pin_names {fakeram_256x64/clk}
set macro_gate_cell ICGx4_ASAP7_75t_R
set macro_gate_clock_pin CLK
set detach_macro_clock_pins 1

# The macros want 50 ps of hold on every input at every corner, and their clocks balanced at the
# slow corner arrive some 15 ps late at the fast one, so they aim 15 ps ahead of the registers.
set macro_clock_lead 15
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_cluster_size 24
set clock_cluster_diameter 30
set clock_sink_slew 60
set clock_max_skew 25

# Repair
# Hold is repaired with 15 ps in hand, for the 4 to 6 ps that flat timing costs and for the
# extracted wires.
set setup_margin 10
set hold_margin 15

# Routing
# A quarter of M2 to M5 is held back at global route for the detailed router.
set min_routing_layer M2
set max_routing_layer M5
set route_adjustments {M2-M5 0.25}
set route_rounds 64

# Power grid
# M1 and M2 rails follow the rows. M5 straps cross the macros' M4 supply pins and are the slice's
# supply pins, where the top's M6 straps land. A strap pair stands every 4.944 um, a ninth of the
# block pitch, so every lane channel has two pairs over its rows at the same place in each block.
# At 5.4 um some channels had a single pair, and their cells dropped 0.63% on VSS. The first pair
# stands 1.02 um from the west edge, which keeps the straps 2 um clear of the east edge of the first
# channel's rows, where the band is most crowded. The straps are 0.12 um wide: at 0.216 um the
# kit's wide via rule joins them to the macros' supply pins with M4 shapes 96 nm tall, an even
# multiple of M4's minimum width, which the DRC deck forbids (rule M4.W.3); at 0.12 um the via
# arrays keep M4 at 24 nm.
set rail_width 0.018
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 4.944
set strap_offset 1.02

# Taps
set tap_distance 25

# Placement
# The result registers (PS) are held beside their pins, as the result budget leaves only 155 ps
# inside the slice. Each entry is a register name pattern and a box {x1 y1 x2 y2} in um.
set placement_density 0.62
set register_regions {{result_ps* 0 56.48 14 78.48}}

# The read registers of the east column's lanes (3 and 7) are held in their own channel and its
# mouth, 6 um into the band. Left free, the placer pulls them west towards the request keys, and
# their read data then cross the band.
set lane_region_lanes {3 7}
set lane_region_pattern row_mr*
set lane_mouth_depth 6.0
set utilization_range {0.62 0.75}

# Scan
# Each chain is named by the clock port that reaches its flip-flops.
set scan_chain_clocks {clk clk clk clk}
set scan_enable_port scan_en
set scan_in_pattern {scan_in[%d]}
set scan_out_pattern {scan_out[%d]}
set scan_exclude_patterns {}
set scan_asynchronous_ports {}
set max_chain_length 3000
