# Clustered macro drop of the slice

source flow/common/open.tcl
source flow/common/power_activity.tcl

set active_watts [expr {$::env(POWER_ACTIVE_MW) * 1e-3}]
set idle_watts [expr {$::env(POWER_IDLE_MW) * 1e-3}]
set supply $::env(POWER_SUPPLY)
set results [open $::env(POWER_RESULTS) w]
set die [$block getDieArea]
puts $results [list die [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# Give the cells the full load of the busiest instance
set table [read_activity $::env(POWER_TABLE)]
set busiest ""
set busiest_watts -1
foreach scope $::env(POWER_SCOPES) {
  annotate $table $scope
  set cells [lindex [level_power] 0]
  puts [format "drop: %-22s %7.3f mW in cells" $scope [expr {$cells * 1e3}]]
  if {$cells > $busiest_watts} {
    set busiest $scope
    set busiest_watts $cells
  }
}
lassign [annotate $table $busiest] found missing
puts $results [list cells $busiest $busiest_watts $found [llength $missing]]
puts "drop: cells at the recorded load of $busiest, $found pins annotated, [llength $missing] missing"

# Hold the propagated rates to one transition a cycle
# The lanes' syndrome and compare logic are deep XOR trees, through which the timer's propagated
# rates reach tens of transitions a cycle, as in the top's hot-slice check.
set limited [limit_activity]
puts [format "drop: %d pins held to one transition a cycle, cells at %.3f mW" $limited \
  [expr {[lindex [level_power] 0] * 1e3}]]

# Group the macros by block lane
set lanes [dict create]
set lanes_of [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp $macro_path_pattern [string map {\\ ""} $name] -> lane]} {
    dict lappend lanes $lane $name
    dict set lanes_of [string map {\\ ""} $name] $lane
  }
}
puts "drop: [dict size $lanes] blocks of [llength [concat {*}[dict values $lanes]]] macros"

# List every choice of count lanes
proc lane_choices {names count} {
  if {$count == 0} {
    return [list {}]
  }
  set choices {}
  for {set index 0} {$index <= [llength $names] - $count} {incr index} {
    foreach rest [lane_choices [lrange $names [expr {$index + 1}] end] [expr {$count - 1}]] {
      lappend choices [concat [list [lindex $names $index]] $rest]
    }
  }
  return $choices
}

# Load the busy lanes' macros and solve the grid
# Returns the worst drop at any supply pin, the pin, and the worst drop at a macro's pins. The drops
# are read from the voltage file, which gives every pin to the microvolt, where the printed report
# keeps three digits.
proc solve {net_name sources busy_lanes voltages} {
  global lanes lanes_of active_watts idle_watts supply
  dict for {lane macros} $lanes {
    set watts [expr {$lane in $busy_lanes ? $active_watts : $idle_watts}]
    foreach macro $macros {
      set_pdnsim_inst_power -inst $macro -power $watts
    }
  }
  analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltages
  set file [open $voltages]
  gets $file
  set worst 0.0
  set worst_pin {}
  set worst_macro 0.0
  foreach line [split [read -nonewline $file] \n] {
    lassign [split $line ,] inst terminal layer x y volts
    set drop [expr {$net_name eq "VSS" ? $volts : $supply - $volts}]
    if {$drop > $worst} {
      set worst $drop
      set worst_pin [list [string map {\\ ""} $inst] $x $y]
    }
    if {[dict exists $lanes_of [string map {\\ ""} $inst]] && $drop > $worst_macro} {
      set worst_macro $drop
    }
  }
  close $file
  return [list $worst $worst_pin $worst_macro]
}

foreach net_name {VDD VSS} {
  set sources $::env(POWER_SOURCES)/$net_name.vsrc
  set voltages [file rootname $::env(POWER_RESULTS)].$net_name.csv

  # Check that every source lands on a strap of its net
  set boxes {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $strap_layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set file [open $sources]
  set points [split [read -nonewline $file] \n]
  close $file
  set stray 0
  foreach point $points {
    lassign [split $point ,] x y
    set x [ord::microns_to_dbu [string trim $x]]
    set y [ord::microns_to_dbu [string trim $y]]
    set inside 0
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      incr stray
    }
  }
  puts "drop: $net_name fed at [llength $points] points, $stray off its $strap_layer straps"
  puts $results [list sources $net_name [llength $points] $stray]

  # Run every choice of busy blocks
  set worst 0.0
  set worst_pin {}
  set worst_macro 0.0
  set worst_lanes {}
  set choices [lane_choices [lsort -integer [dict keys $lanes]] $::env(POWER_ACTIVE_BLOCKS)]
  foreach choice $choices {
    lassign [solve $net_name $sources $choice $voltages] drop pin macro_drop
    if {$drop > $worst} {
      set worst $drop
      set worst_pin $pin
    }
    if {$macro_drop > $worst_macro} {
      set worst_macro $macro_drop
      set worst_lanes $choice
    }
  }
  puts [format "drop: %s worst %.3f mV (%.3f%%) at %s of %d choices" $net_name [expr {$worst * 1e3}] \
    [expr {100.0 * $worst / $supply}] [join $worst_pin] [llength $choices]]
  puts [format "drop: %s worst at a macro %.3f mV (%.3f%%) with blocks %s busy" $net_name \
    [expr {$worst_macro * 1e3}] [expr {100.0 * $worst_macro / $supply}] $worst_lanes]
  puts $results "drop $net_name $worst $worst_macro [llength $choices]"
  puts $results "busy $net_name $worst_lanes"
  puts $results "pin $net_name [join $worst_pin]"

  # Keep the voltages of the choice that is worst at the macros
  solve $net_name $sources $worst_lanes $voltages
}
close $results
puts "drop: wrote $::env(POWER_RESULTS)"
