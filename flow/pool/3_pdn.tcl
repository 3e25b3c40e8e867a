# Pool top power grid

source flow/common/open.tcl

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Straps on M8 and M9 are the die's supply pins. Vias between M6 and M7 stand 0.34 um apart across
# the strap, because the default array breaks the V6 spacing rule, and those between M8 and M9
# 0.114 um apart, because the default array breaks the via rules there.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $core_strap_width -spacing $core_strap_spacing \
  -pitch $core_strap_pitch -offset $core_strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.6
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Land on the slices
# Each slice gets M6 straps at the landing pitch from its own foot, so all eight see the same
# landing points whatever their row and orientation.
define_pdn_grid -name slice -macro -cells $slice_master -voltage_domains CORE
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing [expr {$landing_pitch / 2 - 0.288}] \
  -pitch $landing_pitch -offset $landing_offset
add_pdn_connect -grid slice -layers {M5 M6}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# Check that every strap and landing joins its net
foreach {layer resistance} $supply_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}

# Collect the landing vias in each slice's own coordinates
set block [ord::get_db_block]
proc via_bottom_layer {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [[$via getBottomLayer] getName]
}

set landings {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  set outline [$inst getBBox]
  set mirrored [expr {[$inst getOrient] eq "MY"}]
  set points {}
  foreach net_name {VDD VSS} {
    set net_points {}
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] || [via_bottom_layer $box] ne "M5"} continue
        lassign [$box getViaXY] x y
        if {$x <= [$outline xMin] || $x >= [$outline xMax] || $y <= [$outline yMin] || $y >= [$outline yMax]} continue
        if {$mirrored} {
          set local_x [expr {[$outline xMax] - $x}]
        } else {
          set local_x [expr {$x - [$outline xMin]}]
        }
        lappend net_points [list [ord::dbu_to_microns $local_x] [ord::dbu_to_microns [expr {$y - [$outline yMin]}]]]
      }
    }
    lappend points $net_name [lsort -unique $net_points]
  }
  dict set landings [$inst getName] $points
}

# Every slice must be fed at the same points
set first [lindex [dict keys $landings] 0]
set reference [dict get $landings $first]
foreach name [dict keys $landings] {
  if {[dict get $landings $name] ne $reference} {
    error "$name is fed at other points than $first"
  }
}
foreach net_name {VDD VSS} {
  set count [llength [dict get $reference $net_name]]
  puts "Landing points on $net_name: $count in each slice"
  if {$count == 0} {
    error "no landing point on $net_name"
  }
}

# Write the landing points for the slice's drop analysis
# The same points go out as JSON and as a table of sources that the slice's sign-off
# configuration can include.
set sources {}
foreach net_name {VDD VSS} {
  set entries {}
  foreach point [dict get $reference $net_name] {
    lappend entries [format {["M5", %.3f, %.3f]} {*}$point]
  }
  dict set sources $net_name [join $entries ",\n    "]
}
set landing_dir [file dirname $::env(STAGE_OUT)]
set file [open $landing_dir/landing_points.json w]
puts $file "\{\n  \"pitch_um\": $landing_pitch,\n  \"layer\": \"M5\","
puts $file "  \"VDD\": \[\n    [dict get $sources VDD]\n  \],"
puts $file "  \"VSS\": \[\n    [dict get $sources VSS]\n  \]\n\}"
close $file
set file [open $landing_dir/landing_points.toml w]
puts $file "# Landing points of the pool's grid on the slice, $landing_pitch um apart\n\n\[power\]"
puts $file "sources.VDD = \[\n    [dict get $sources VDD]\n\]"
puts $file "sources.VSS = \[\n    [dict get $sources VSS]\n\]"
close $file
puts "Wrote the landing points to $landing_dir"

# Write the bump feed points for the top's drop analysis
# Each rail's bumps stand on a grid of their own, and a bump feeds its rail at the middle of every
# M9 strap of the rail under its pad.
set die [$block getDieArea]
set file [open $landing_dir/bump_points.toml w]
puts $file "# Bump feed points of the pool, $bump_pitch um apart for each rail under $bump_pad um pads\n\n\[power\]"
foreach {net_name origin_x origin_y} $bump_origins {
  set straps {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $bump_layer} continue
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set points {}
  set bare 0
  for {set x $origin_x} {$x + $bump_pad / 2.0 <= [ord::dbu_to_microns [$die xMax]]} {set x [expr {$x + $bump_pitch}]} {
    for {set y $origin_y} {$y + $bump_pad / 2.0 <= [ord::dbu_to_microns [$die yMax]]} {set y [expr {$y + $bump_pitch}]} {
      set pad_x1 [ord::microns_to_dbu [expr {$x - $bump_pad / 2.0}]]
      set pad_x2 [ord::microns_to_dbu [expr {$x + $bump_pad / 2.0}]]
      set pad_y1 [ord::microns_to_dbu [expr {$y - $bump_pad / 2.0}]]
      set pad_y2 [ord::microns_to_dbu [expr {$y + $bump_pad / 2.0}]]
      set found 0
      foreach strap $straps {
        lassign $strap x1 y1 x2 y2
        set left [expr {max($x1, $pad_x1)}]
        set right [expr {min($x2, $pad_x2)}]
        set bottom [expr {max($y1, $pad_y1)}]
        set top [expr {min($y2, $pad_y2)}]
        if {$left >= $right || $bottom >= $top} continue
        lappend points [format {["%s", %.3f, %.3f]} $bump_layer \
          [ord::dbu_to_microns [expr {($left + $right) / 2}]] [ord::dbu_to_microns [expr {($bottom + $top) / 2}]]]
        set found 1
      }
      if {!$found} {
        incr bare
      }
    }
  }
  if {$bare} {
    error "$bare bumps of $net_name stand over no $bump_layer strap of the net"
  }
  puts "Bump feed points on $net_name: [llength $points]"
  puts $file "sources.$net_name = \[\n    [join $points ",\n    "]\n\]"
}
close $file

save_stage
