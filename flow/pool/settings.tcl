# Pool top layout settings

# Slice abstract
# The eight slices are one hardened block, read from its LEF and its timing view at the corner of
# the session.
set slice_master mpa_slice
set slice_corner SS
if {[info exists ::env(CORNER)]} {
  set slice_corner $::env(CORNER)
}
lappend macro_lefs $::env(SLICE_VIEWS).lef
lappend macro_libs $::env(SLICE_VIEWS)_$slice_corner.lib
lappend block_views $::env(SLICE_VIEWS)

# Outline
# The die is two slice columns either side of the spine and four slice rows over a southern strip,
# so its size follows from the slice's LEF. The east column starts on a multiple of 0.432 um and
# every pair on a multiple of 2.16 um, which keeps the slices on the cell sites, the rows and the
# M4 and M5 tracks, so the slice pins meet the top's tracks in both orientations. Beside a slice
# of 194.832 by 120.96 um, channels of 10.8 um and a southern strip of 10.8 um give a height of
# 527.04 um, and the aspect limit of 1.1 then asks for a width of at least 479.13 um. A spine of
# 89.856 um, the least that reaches the step, gives a die of 479.52 by 527.04 um (252,726 um2).
# The spine carries the request bundle north (about 560 wires) and holds all of the top's own
# logic, about 42,000 cells that place at some 7,900 um2 with scan flip-flops, taps and repair,
# beside some 43,000 um2 of rows. The southern strip leaves room for the 716 south pins to fan in
# to the spine.
set spine_width_min 89.8
set channel_height_min 9.72
set south_band_height 10.8
set pairs 4
set slice_path_pattern {(?:^|\.)u_slice([0-9]+)$}
set west_orientation MY
set east_orientation R0
set grid_step_x 0.432
set grid_step_y 2.16

# Keep-outs
# Rows stop 1.08 um from the slices. The channels between pairs hold no logic, only the top's
# wires.
set slice_halo_x 1.08
set slice_halo_y 0.54

# Pins
# Requests, writes, the register port, clocks, resets and scan enter on the south edge in
# data-flow order from west to east, with clk on the track nearest the centre. Results leave from
# the centre of the north edge. Every pin is on M5, two tracks apart, clear of the supply straps.
set pin_layer M5
set pin_pitch 0.096
set pin_groups_west {
  cfg_clk cfg_rst_n reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*
  scan_en scan_in* scan_out*
  lookup0_* lookup1_*
}
set pin_groups_clock {clk rst_n}
set pin_groups_east {
  lookup2_* lookup3_*
  write_valid write_ready write_table* write_row* write_key* write_action* write_inject*
}
set pin_groups_north {result0_* result1_* result2_* result3_*}
set pin_span_limit 120.0

# Clock tree
# clk enters mid-south and the tree builder balances the slices' clock pins by the insertion delay
# that their timing view gives, so that the slices' registers and the top's are clocked together.
# cfg_clk gets its own tree.
set macro_clock_pin_names {}
set detach_macro_clock_pins 0
set macro_clock_lead 0
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_cluster_size 24
set clock_cluster_diameter 30
set clock_sink_slew 60
set clock_max_skew 25

# A register clock gate is split into copies, each for at most a cluster's worth of registers
# within a cluster's diameter, so that no deep tree hangs behind a gate.
set clock_gate_pattern ICG*
set clock_gate_output_pin GCLK
set clock_gate_enable_pin ENA
set clock_gate_split_sinks $clock_cluster_size
set clock_gate_split_span $clock_cluster_diameter

# Each slice is balanced against the registers of its pair's station, within 10 ps, by delay
# cells on its clock pin. The insertion delay is the slow view's, at the sharpest slew it lists.
set block_clock_partners {
  u_slice0 g_station?0?.* u_slice1 g_station?0?.*
  u_slice2 g_station?1?.* u_slice3 g_station?1?.*
  upper_pairs.u_slice4 g_station?2?.* upper_pairs.u_slice5 g_station?2?.*
  upper_pairs.u_slice6 g_station?3?.* upper_pairs.u_slice7 g_station?3?.*
}
set block_clock_tolerance 10
# The station registers that launch into a slice are clocked later than the station's mean, and
# the routed tree ends up to 31 ps earlier at the slices than the placed one, so each slice is aimed
# 15 ps after its partners. The inputs' time outside the
# slice shrinks by as much, and the results', which have more room, grows by as much. At 25 ps
# the inputs' shortest paths fell 3.6 ps under the slices' registers' clock at FF.
set block_clock_lag 15
set block_clock_max_cells 6
set block_clock_delay_cell BUFx4_ASAP7_75t_R
proc block_insertion_delay {} {
  set file [open $::env(SLICE_VIEWS)_SS.lib]
  set text [read $file]
  close $file
  set at [string first max_clock_tree_path $text]
  if {$at < 0 || ![regexp {values\s*\(\s*"([^"]+)"} [string range $text $at end] -> values]} {
    error "the slice's slow view gives no insertion delay"
  }
  return [tcl::mathfunc::min {*}[split [string map {" " ""} $values] ,]]
}

# Repair
set setup_margin 10
set hold_margin 15

# Routing
# The top's signals route on M2 to M7, with a quarter of each layer held back at global route.
set min_routing_layer M2
set max_routing_layer M7
# The clock tree is built on the wire values of M5, and its wires keep to M5 to M7, so that they
# do not take the crowded lower layers' detours, which spread the registers' clocks by 86 ps
# once routed.
set clock_min_routing_layer M5
set clock_max_routing_layer M7
set route_adjustments {M2-M7 0.25}
set route_rounds 64

# Power grid
# The core grid runs rails on M1 and M2, straps on M5 and M6 where cells stand, and a mesh on M7,
# M8 and M9 over the whole die. M8 and M9 carry no signals, so their straps are wide, and they
# repeat every 5.4 um, twice as often as M7, because the spread from the bumps on these two layers
# is the largest part of the top's drop (Top drop with a hot slice). Over each slice, M6 straps at
# the landing pitch cross the slice's M5 supply straps, and the slice's own drop analysis is fed at
# exactly those crossings. A pair lands every 5.4 um, as over the spine's cells, because a macro's
# M4 supply pins run east to west only and its current climbs the slice's narrow M5 straps to the
# nearest landing. The pins on the south and north edges keep clear of the core M5 straps, whose
# pairs repeat every 5.4 um.
set core_strap_width 0.12
set core_strap_spacing 0.072
set core_strap_pitch 5.4
set core_strap_offset 2.7
set landing_pitch 5.4
set landing_offset 2.7

# The platform gives M8 and M9 no resistance, which stops any drop analysis of this grid, so they
# take the extraction rules' values (per um, as set_layer_rc takes them).
set supply_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Bumps
# For the drop analysis each rail is fed from bumps 50 um apart under 16 um pads, VDD's and VSS's
# grids offset by half a pitch along x. Every bump must stand over an M9 strap of its rail.
set bump_layer M9
set bump_pitch 50.0
set bump_pad 16.0
set bump_origins {VDD 25.0 25.0 VSS 50.0 25.0}

# Taps
set tap_distance 25

# Port registers
# The flip-flops at the ports stand this far inside the edge. The clock and reset pins have no
# port register of their own (their synchronisers stay with the logic that they reset).
set port_register_inset 4.0

# RM registers stand within this distance of the north edge, where OUT stands (5_gpl.tcl)
set result_chain_reach 300.0
set port_register_skip {clk cfg_clk rst_n cfg_rst_n scan_en}

# Placement
# At a density of 0.55 the placer packed translation and the descriptors into 140 um of the spine
# beside pairs 0 and 1, where global routing overfilled the horizontal layers. At 0.35, and with
# the placer's routability mode, they spread along the spine. The utilization counts the cells
# against the rows beside the slices, outside the channels.
set placement_density 0.35
set utilization_range {0.10 0.60}

# Scan
# Chains 0 to 22 shift in clk and take the top's own flip-flops and the slices' chains, whose
# lengths the slice's chain file gives. Chain 23 shifts in cfg_clk. The reset and crossing
# synchronisers stay out of every chain.
set scan_enable_port scan_en
set scan_in_pattern {scan_in[%d]}
set scan_out_pattern {scan_out[%d]}
set clk_chains 23
set cfg_chain 23
set slice_chains 4
set scan_exclude_patterns {*_sync.*}
set max_chain_length 3000

# Routed ECO
# Hold buffers on paths under 10 ps of setup are taken out, ends under 10 ps of hold get a buffer
# where setup has 45 ps of room, and the cells of paths that still miss are swapped to the faster
# flavour, clock gates too, while every corner keeps 10 ps of hold. Flip-flops keep the first
# flavour. Sign-off has read the top's port paths 2 to 7 ps apart from the flow's timer either way,
# so both margins are 10 ps.
set eco_rounds 4
set eco_setup_target 15
set eco_hold_keep 10
set eco_buffer_pattern hold*
set eco_swap_skip {SDF* DFF*}
set eco_pad_cell BUFx2_ASAP7_75t_R
set eco_pad_setup_room 45

