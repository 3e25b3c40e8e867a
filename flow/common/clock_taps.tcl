# Clock taps

# Sort the clock's sinks into the taps' groups
# A sink joins the first group with a pattern that matches its cell. A cell that matches a
# positional pattern joins the pair group whose sinks lie nearest in y, and the rest join the
# default group.
set tap_port_net [get_nets -of_objects [get_ports $clock_tap_port]]
set tap_sinks [dict create]
set positional {}
foreach pin [get_pins -of_objects $tap_port_net] {
  if {[get_property $pin direction] ne "input"} continue
  set cell_name [get_full_name [get_cells -of_objects $pin]]
  set group ""
  foreach {tap patterns} $clock_taps {
    foreach pattern $patterns {
      if {[string match $pattern $cell_name]} {
        set group $tap
        break
      }
    }
    if {$group ne ""} break
  }
  if {$group eq ""} {
    foreach pattern $clock_tap_by_position {
      if {[string match $pattern $cell_name]} {
        set group positional
      }
    }
  }
  if {$group eq "positional"} {
    lappend positional $pin
  } elseif {$group eq ""} {
    dict lappend tap_sinks $clock_tap_default $pin
  } else {
    dict lappend tap_sinks $group $pin
  }
}

proc pin_centre {pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# Put each positional sink with the nearest pair
set pair_centres {}
dict for {tap pins} $tap_sinks {
  if {$tap in $clock_tap_positional_groups} {
    lappend pair_centres $tap [lindex [pin_centre $pins] 1]
  }
}
foreach pin $positional {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set best ""
  set best_gap inf
  foreach {tap centre_y} $pair_centres {
    if {abs($y - $centre_y) < $best_gap} {
      set best_gap [expr {abs($y - $centre_y)}]
      set best $tap
    }
  }
  dict lappend tap_sinks $best $pin
}

# Insert a tap buffer at the centre of each group
set tap_buffers {}
set tree_nets [list [get_full_name $tap_port_net]]
dict for {tap pins} $tap_sinks {
  lassign [pin_centre $pins] x y
  set buffer [insert_buffer -buffer_cell $clock_tap_cell -load_pins $pins \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clock_tap_$tap -net_name clock_tap_$tap]
  set output_net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  lappend tap_buffers $tap $buffer
  lappend tree_nets [get_full_name $output_net]
  puts [format "Tap %s: %d sinks at (%.1f, %.1f) um" $tap [llength $pins] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
# Run a trunk of buffers from the clock pin up the spine, and feed each tap from the trunk buffer
# nearest below it
# The tree builder would balance the taps against each other with a tree of its own, which
# climbs the spine and comes back and took 360 ps to reach the taps. The trunk reaches the
# farthest tap directly, and the taps are balanced by delay cells afterwards.
set block [ord::get_db_block]
set die [$block getDieArea]
set trunk_x [expr {([$die xMin] + [$die xMax]) / 2}]
set trunk_master [[ord::get_db] findMaster $clock_tap_cell]
set highest_tap 0
foreach {tap buffer} $tap_buffers {
  lassign [[sta::sta_to_db_pin [get_pins -of_objects $buffer -filter "direction == input"]] getAvgXY] found x y
  set highest_tap [expr {max($highest_tap, $y)}]
}
set port_net [sta::sta_to_db_net $tap_port_net]
set trunk_nets {}
set feed_net $port_net
set step [ord::microns_to_dbu $clock_trunk_step]
for {set y [ord::microns_to_dbu $clock_trunk_start]} {$y < $highest_tap + $step} {incr y $step} {
  set index [llength $trunk_nets]
  set trunk_buffer [odb::dbInst_create $block $trunk_master clock_trunk_$index]
  $trunk_buffer setLocation $trunk_x $y
  $trunk_buffer setPlacementStatus PLACED
  set trunk_net [odb::dbNet_create $block clock_trunk_$index]
  $trunk_net setSigType CLOCK
  [$trunk_buffer findITerm A] connect $feed_net
  [$trunk_buffer findITerm Y] connect $trunk_net
  lappend trunk_nets [list $y $trunk_net]
  set feed_net $trunk_net
}
foreach {tap buffer} $tap_buffers {
  set input [sta::sta_to_db_pin [get_pins -of_objects $buffer -filter "direction == input"]]
  lassign [$input getAvgXY] found x y
  set feed [lindex $trunk_nets 0 1]
  foreach entry $trunk_nets {
    if {[lindex $entry 0] <= $y} {
      set feed [lindex $entry 1]
    }
  }
  $input disconnect
  $input connect $feed
}
puts [format "Trunk of %d buffers up to %.1f um" [llength $trunk_nets] [ord::dbu_to_microns [lindex $trunk_nets end 0]]]
set tree_nets [lrange $tree_nets 1 end]
global_connect

foreach clock_name $clock_tap_other_ports {
  lappend tree_nets [get_full_name [get_nets -of_objects [get_ports $clock_name]]]
}
detailed_placement

# Find the register clock pins and block clock pins behind a clock net
# The walk passes through the tree's buffers and the clock gates.
proc clock_loads_behind {net} {
  global slice_master
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[string match BUF* $master] || [string match INV* $master] || [string match ICG* $master]} {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set next [get_nets -quiet -of_objects $output]
        if {[llength $next]} {
          lappend pending $next
        }
      } elseif {$master eq $slice_master} {
        lappend loads [list $pin block]
      } else {
        lappend loads [list $pin register]
      }
    }
  }
  return $loads
}

# Mean clock arrival at the registers behind a tap, a block's registers at its pin plus the
# insertion delay of its view
proc tap_mean_arrival {buffer} {
  set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  set insertion [block_insertion_delay]
  set sum 0.0
  set count 0
  foreach load [clock_loads_behind $net] {
    lassign $load pin kind
    set arrival [get_property $pin arrival_max_rise]
    if {$kind eq "block"} {
      set arrival [expr {$arrival + $insertion}]
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Delay the earlier taps until every tap's registers meet the latest tap's
# Each tree below a tap is balanced on its own, so taps differ by their trees' depths. Delay cells
# go on the tap buffer's input, where they delay the whole group alike. Each round adds one cell to
# every tap that is still early by more than half a cell, against the latest tap as it was
# before any cell was added, since a new cell also moves its neighbours a little.
proc balance_clock_taps {} {
  global tap_buffers clock_tap_delay_cell clock_tap_tolerance clock_tap_max_cells
  set added [dict create]
  foreach {tap buffer} $tap_buffers {
    dict set added $tap 0
  }
  estimate_parasitics -placement
  set means {}
  foreach {tap buffer} $tap_buffers {
    lappend means $tap [tap_mean_arrival $buffer]
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  for {set round 0} {$round < $clock_tap_max_cells} {incr round} {
    if {$round > 0} {
      estimate_parasitics -placement
      set means {}
      foreach {tap buffer} $tap_buffers {
        lappend means $tap [tap_mean_arrival $buffer]
      }
    }
    set early 0
    foreach {tap buffer} $tap_buffers {
      if {[dict get $means $tap] >= $target - $clock_tap_tolerance} continue
      set input [get_pins -of_objects $buffer -filter "direction == input"]
      set driver [lindex [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"] 0]
      if {[string match clock_tap_delay_* [get_full_name [get_cells -of_objects $driver]]]} {
        set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
      }
      lassign [[sta::sta_to_db_pin $input] getAvgXY] found x y
      insert_buffer -buffer_cell $clock_tap_delay_cell -load_pins $input \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_tap_delay_$tap -net_name clock_tap_delay_$tap
      dict incr added $tap
      incr early
    }
    if {!$early} break
  }
  estimate_parasitics -placement
  set means {}
  foreach {tap buffer} $tap_buffers {
    lappend means $tap [tap_mean_arrival $buffer]
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  foreach {tap buffer} $tap_buffers {
    puts [format "Tap %s: registers at %.1f ps, %.1f ps from the latest after %d cells" \
      $tap [dict get $means $tap] [expr {[dict get $means $tap] - $target}] [dict get $added $tap]]
  }
  detailed_placement
}
