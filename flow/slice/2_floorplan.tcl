# Slice floorplan

source flow/common/open.tcl

# Lay out the die, rows and tracks
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl
align_tracks
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Place the block macros
# The database keeps the netlist's escapes in instance names, so paths are matched without them.
# Block lanes 0 to 3 fill the southern row from west to east, lanes 4 to 7 the northern row.
set block [ord::get_db_block]
set macro_edges {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $macro_master} continue
  set path [string map {\\ {}} [$inst getName]]
  if {![regexp $macro_path_pattern $path -> lane side]} {
    error "macro [$inst getName] is in no block lane"
  }
  set macro_width [ord::dbu_to_microns [$master getWidth]]
  set macro_height [ord::dbu_to_microns [$master getHeight]]
  set column [expr {$lane % $block_columns}]
  set block_x [expr {$port_region_width + $column * $block_pitch}]
  set y [expr {$lane < $block_columns ? 0.0 : $die_height - $macro_height}]
  if {$side eq $west_macro} {
    set x $block_x
    set orientation $west_orientation
    set pin_edge_x [expr {$x + $macro_width}]
  } else {
    set x [expr {$block_x + $macro_width + $lane_channel_width}]
    set orientation $east_orientation
    set pin_edge_x $x
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  lappend macro_edges [list $side $pin_edge_x $y]
}
puts "Placed [llength $macro_edges] block macros"

# Cut the rows around the macros and place taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Hold room for hold buffers along the macro input pins
# The strips start past the endcap at the end of each row, which a blockage may not cover. Rows end
# on the site grid, which can put the endcap up to one site further from the macro.
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set endcap_width [ord::dbu_to_microns [[[ord::get_db] findMaster $tap_cell] getWidth]]
set strip_gap [expr {$macro_halo_x + $endcap_width + $site_width}]
foreach edge $macro_edges {
  lassign $edge side pin_edge_x y
  if {$side eq $west_macro} {
    set x1 [expr {$pin_edge_x + $strip_gap}]
    set x2 [expr {$x1 + $hold_strip_width}]
  } else {
    set x2 [expr {$pin_edge_x - $strip_gap}]
    set x1 [expr {$x2 - $hold_strip_width}]
  }
  create_blockage -region [list $x1 [expr {$y + $hold_strip_bottom}] $x2 [expr {$y + $hold_strip_top}]] \
    -max_density $hold_strip_density
}

# Place the pins in data-flow order
# Each group keeps its ports in dictionary order, so the bits of a bus stand in ascending order.
proc ports_of {patterns} {
  set ports {}
  foreach pattern $patterns {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
    lappend ports {*}[lsort -dictionary $names]
  }
  return $ports
}

set south_ports [ports_of $pin_groups_south]
set clock_ports [ports_of $pin_groups_clock]
set north_ports [ports_of $pin_groups_north]
set pin_order [concat $south_ports $clock_ports $north_ports]
set clock_index [expr {[llength $south_ports] + [lsearch $clock_ports clk]}]
if {[llength $pin_order] != [llength [$block getBTerms]]} {
  error "[llength $pin_order] of [llength [$block getBTerms]] ports fall in a pin group"
}

# Put clk on the M4 track nearest mid-height and step the others two tracks apart from it
set track_pitch 0.048
set track_offset 0.012
set clock_y [expr {$track_offset + round(($die_height / 2 - $track_offset) / $track_pitch) * $track_pitch}]
set pin_length 0.24
set pin_width 0.024
set index 0
foreach name $pin_order {
  set y [expr {$clock_y + ($index - $clock_index) * $pin_pitch}]
  place_pin -pin_name $name -layer $pin_layer -location [list [expr {$pin_length / 2}] $y] \
    -pin_size [list $pin_length $pin_width]
  incr index
}
puts "Placed [llength $pin_order] pins on the $pin_edge edge"

save_stage
