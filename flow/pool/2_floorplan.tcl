# Pool top floorplan

source flow/common/open.tcl

# Size the die from the slice abstract
set block [ord::get_db_block]
set slice [[ord::get_db] findMaster $slice_master]
set slice_width [ord::dbu_to_microns [$slice getWidth]]
set slice_height [ord::dbu_to_microns [$slice getHeight]]
proc on_step {value step} {
  expr {abs($value / $step - round($value / $step)) < 1e-6}
}
foreach {value step} [list $slice_width $grid_step_x $spine_width $grid_step_x \
    $slice_height $grid_step_y $channel_height $grid_step_y $south_band_height $grid_step_y] {
  if {![on_step $value $step]} {
    error "$value um is off the $step um step of the floorplan"
  }
}

# Check that the slice's pins stand on its west edge, which the mirroring turns to the spine
foreach mterm [$slice getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  if {[[$mterm getBBox] xMin] != 0} {
    error "slice pin [$mterm getName] is not on the slice's west edge"
  }
}

set pair_pitch [expr {$slice_height + $channel_height}]
set die_width [expr {2 * $slice_width + $spine_width}]
set die_height [expr {$south_band_height + $pairs * $slice_height + ($pairs - 1) * $channel_height}]
set aspect [expr {$die_height / $die_width}]
puts [format "Die %.3f x %.3f um, aspect %.3f" $die_width $die_height $aspect]
if {$aspect < 0.9 || $aspect > 1.1} {
  error "aspect $aspect is outside 0.9 to 1.1"
}

# Lay out the die, rows and tracks
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl
align_tracks
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Place the slices
# Pair j stands 2j on the west and 2j+1 on the east. The west slice is mirrored so that its pins,
# on the master's west edge, face the spine like the east slice's.
set east_x [expr {$slice_width + $spine_width}]
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  if {![regexp $slice_path_pattern [string map {\\ {}} [$inst getName]] -> index]} {
    error "slice [$inst getName] has no number"
  }
  set y [expr {$south_band_height + ($index / 2) * $pair_pitch}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list 0 $y] -orientation $west_orientation -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation $east_orientation -exact
  }
  incr placed
}
if {$placed != 2 * $pairs} {
  error "placed $placed slices, not [expr {2 * $pairs}]"
}

# Keep logic out of the channels between pairs
# The rows of a channel are cut back to the spine, so that no tapless row piece is left beside
# the slices, and the channel beside each slice is a placement blockage as well.
set spine_x1 [expr {$slice_width + $slice_halo_x}]
set spine_x2 [expr {$east_x - $slice_halo_x}]
set channels {}
for {set pair 0} {$pair < $pairs - 1} {incr pair} {
  set y1 [expr {$south_band_height + $pair * $pair_pitch + $slice_height}]
  lappend channels [list $y1 [expr {$y1 + $channel_height}]]
}
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set trimmed 0
foreach row [$block getRows] {
  set row_y [ord::dbu_to_microns [lindex [$row getOrigin] 1]]
  foreach channel $channels {
    lassign $channel y1 y2
    if {$row_y < $y1 - 1e-6 || $row_y > $y2 - 1e-6} continue
    set name [$row getName]
    set row_site [$row getSite]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set x1 [expr {ceil($spine_x1 / $site_width - 1e-6) * $site_width}]
    set sites [expr {int(floor(($spine_x2 - $x1) / $site_width + 1e-6))}]
    odb::dbRow_create $block $name $row_site [ord::microns_to_dbu $x1] [ord::microns_to_dbu $row_y] \
      $orient HORIZONTAL $sites [$row_site getWidth]
    incr trimmed
  }
}
puts "Cut $trimmed channel rows back to the spine"
foreach channel $channels {
  lassign $channel y1 y2
  create_blockage -region [list 0 $y1 $slice_width $y2]
  create_blockage -region [list $east_x $y1 $die_width $y2]
}

# Cut the rows around the slices and place taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $slice_halo_x -halo_width_y $slice_halo_y

# Place the pins in data-flow order
# Each group keeps its ports in dictionary order, so the bits of a bus stand in ascending order.
proc ports_of {patterns} {
  set ports {}
  foreach pattern $patterns {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] ni {POWER GROUND} && [string match $pattern $name] && $name ni $ports} {
        lappend names $name
      }
    }
    lappend ports {*}[lsort -dictionary $names]
  }
  return $ports
}

set west_ports [ports_of $pin_groups_west]
set clock_ports [ports_of $pin_groups_clock]
set east_ports [ports_of $pin_groups_east]
set north_ports [ports_of $pin_groups_north]
set south_ports [concat $west_ports $clock_ports $east_ports]
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {[llength $south_ports] + [llength $north_ports] != $signal_ports} {
  error "[expr {[llength $south_ports] + [llength $north_ports]}] of $signal_ports ports fall in a pin group"
}

# Put clk on the M5 track nearest the centre and step the others three tracks apart from it
set track_pitch 0.048
set track_offset 0.012
set pin_size {0.024 0.24}
proc place_row {names anchor_index anchor_x y} {
  global pin_layer pin_pitch pin_span_limit pin_size die_width
  set index 0
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer -pin_size $pin_size \
      -location [list [expr {$anchor_x + ($index - $anchor_index) * $pin_pitch}] $y]
    incr index
  }
  set west [expr {$anchor_x - $anchor_index * $pin_pitch}]
  set east [expr {$west + ([llength $names] - 1) * $pin_pitch}]
  puts [format "Placed %d pins from %.1f to %.1f um" [llength $names] $west $east]
  if {[expr {max($die_width / 2 - $west, $east - $die_width / 2)}] > $pin_span_limit / 2} {
    error "pins reach beyond [expr {$pin_span_limit / 2}] um of the centre"
  }
}
set centre_x [expr {$track_offset + round(($die_width / 2 - $track_offset) / $track_pitch) * $track_pitch}]
set pin_inset [expr {[lindex $pin_size 1] / 2}]
place_row $south_ports [expr {[llength $west_ports] + [lsearch $clock_ports clk]}] $centre_x $pin_inset
place_row $north_ports [expr {[llength $north_ports] / 2}] $centre_x [expr {$die_height - $pin_inset}]

save_stage
