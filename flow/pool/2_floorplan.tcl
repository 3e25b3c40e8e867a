# Pool top floorplan

source flow/common/open.tcl

set block [ord::get_db_block]
set slice [[ord::get_db] findMaster $slice_master]

# Check that the slice's pins stand on its west edge, which the mirroring turns to the spine
foreach mterm [$slice getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  if {[[$mterm getBBox] xMin] != 0} {
    error "slice pin [$mterm getName] is not on the slice's west edge"
  }
}

# Size the die from the slice abstract
set slice_width [ord::dbu_to_microns [$slice getWidth]]
set slice_height [ord::dbu_to_microns [$slice getHeight]]
if {abs($south_band_height / $grid_step_y - round($south_band_height / $grid_step_y)) > 1e-6} {
  error "the southern band of $south_band_height um is off the $grid_step_y um step"
}
proc next_step {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}
set east_x [next_step [expr {$slice_width + $spine_width_min}] $grid_step_x]
set spine_width [expr {$east_x - $slice_width}]
set pair_pitch [next_step [expr {$slice_height + $channel_height_min}] $grid_step_y]
set channel_height [expr {$pair_pitch - $slice_height}]
puts [format "Spine %.3f um, channels %.3f um" $spine_width $channel_height]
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

# Find the free M5 tracks along the edges
# The core grid's M5 straps run to the die edge in pairs, so a pin keeps one track clear of each
# pair and the rails under the pins stay fed.
set track_pitch 0.048
set track_offset 0.012
set pair_low [expr {$core_strap_offset - $core_strap_width / 2 - $track_pitch}]
set pair_high [expr {$core_strap_offset + $core_strap_width * 1.5 + $core_strap_spacing + $track_pitch}]
set free_tracks {}
for {set x $track_offset} {$x < $die_width} {set x [expr {$x + $track_pitch}]} {
  set phase [expr {fmod($x, $core_strap_pitch)}]
  if {$phase < $pair_low || $phase > $pair_high} {
    lappend free_tracks $x
  }
}

# Take every second free track for a pin, with clk on the one nearest the centre
proc pin_slots {count anchor_index} {
  global free_tracks die_width pin_pitch track_pitch
  set centre [expr {$die_width / 2}]
  set nearest 0
  for {set index 0} {$index < [llength $free_tracks]} {incr index} {
    if {abs([lindex $free_tracks $index] - $centre) < abs([lindex $free_tracks $nearest] - $centre)} {
      set nearest $index
    }
  }
  set step [expr {int(round($pin_pitch / $track_pitch))}]
  set slots {}
  for {set index 0} {$index < $count} {incr index} {
    lappend slots [lindex $free_tracks [expr {$nearest + ($index - $anchor_index) * $step}]]
  }
  return $slots
}

set pin_size {0.024 0.24}
proc place_row {names anchor_index y} {
  global pin_layer pin_size pin_span_limit die_width
  set slots [pin_slots [llength $names] $anchor_index]
  foreach name $names x $slots {
    place_pin -pin_name $name -layer $pin_layer -pin_size $pin_size -location [list $x $y]
  }
  set west [lindex $slots 0]
  set east [lindex $slots end]
  puts [format "Placed %d pins from %.1f to %.1f um" [llength $names] $west $east]
  if {max($die_width / 2 - $west, $east - $die_width / 2) > $pin_span_limit / 2} {
    error "pins reach beyond [expr {$pin_span_limit / 2}] um of the centre"
  }
  return [list $west $east]
}
set pin_inset [expr {[lindex $pin_size 1] / 2}]
set south_span [place_row $south_ports [expr {[llength $west_ports] + [lsearch $clock_ports clk]}] $pin_inset]
set north_span [place_row $north_ports [expr {[llength $north_ports] / 2}] [expr {$die_height - $pin_inset}]]

# Cut away the part of the rows that lies in a box
proc cut_rows {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set cut 0
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set row_y [ord::dbu_to_microns $row_y]
    if {$row_y < $y1 - 1e-6 || $row_y > $y2 - 1e-6} continue
    set site [$row getSite]
    set site_width [ord::dbu_to_microns [$site getWidth]]
    set row_x1 [ord::dbu_to_microns $row_x]
    set row_x2 [expr {$row_x1 + [$row getSiteCount] * $site_width}]
    if {$row_x2 <= $x1 || $row_x1 >= $x2} continue
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set west_sites [expr {int(floor(($x1 - $row_x1) / $site_width + 1e-6))}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x [ord::microns_to_dbu $row_y] \
        $orient HORIZONTAL $west_sites [$site getWidth]
    }
    set east_x [expr {$row_x1 + ceil(($x2 - $row_x1) / $site_width - 1e-6) * $site_width}]
    set east_sites [expr {int(floor(($row_x2 - $east_x) / $site_width + 1e-6))}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site [ord::microns_to_dbu $east_x] [ord::microns_to_dbu $row_y] \
        $orient HORIZONTAL $east_sites [$site getWidth]
    }
    incr cut
  }
  return $cut
}

# Keep logic out of the channels between pairs
# The rows of a channel are cut back to the spine, so that no tapless row piece is left beside
# the slices, and the channel beside each slice is a placement blockage as well.
set spine_x1 [expr {$slice_width + $slice_halo_x}]
set spine_x2 [expr {$east_x - $slice_halo_x}]
set cut 0
for {set pair 0} {$pair < $pairs - 1} {incr pair} {
  set y1 [expr {$south_band_height + $pair * $pair_pitch + $slice_height}]
  set y2 [expr {$y1 + $channel_height}]
  incr cut [cut_rows 0 $y1 $spine_x1 $y2]
  incr cut [cut_rows $spine_x2 $y1 $die_width $y2]
  create_blockage -region [list 0 $y1 $slice_width $y2]
  create_blockage -region [list $east_x $y1 $die_width $y2]
}
puts "Cut $cut channel rows back to the spine"

# Cut the two outer rows under each pin row
# The M5 straps stop short of the pins, so the rail between those rows is fed only along itself
# from the straps beyond the pins, up to 40 um away.
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
lassign $south_span x1 x2
cut_rows [expr {$x1 - $core_strap_pitch}] 0 [expr {$x2 + $core_strap_pitch}] [expr {2 * $row_height}]
lassign $north_span x1 x2
cut_rows [expr {$x1 - $core_strap_pitch}] [expr {$die_height - 2 * $row_height}] \
  [expr {$x2 + $core_strap_pitch}] $die_height

# Cut the rows around the slices and place taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $slice_halo_x -halo_width_y $slice_halo_y

save_stage
