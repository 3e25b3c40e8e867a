# Routed setup ECO

set defer_constraints 1
source flow/common/open.tcl

# Time the routed wires at every corner
# The kit has one set of extraction rules, so each corner reads the same parasitics.
proc time_routed {} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::env(STAGE_OUT).spef
  foreach view_corner $::corners {
    read_spef -corner $view_corner $::env(STAGE_OUT).spef
  }
}

# Give the worst hold slack through a pin at a corner, and the delay of the cell that drives it
proc hold_through {pin view_corner} {
  set ends [find_timing_paths -path_delay min -through $pin -corner $view_corner \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  set previous ""
  foreach point [get_property $end points] {
    set name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {$name eq [get_full_name $pin]} {
      return [list [get_property $end slack] [expr {$arrival - $previous}]]
    }
    set previous $arrival
  }
  return {}
}

# Find a hold buffer on a late path whose removal keeps hold at every corner
proc removable_buffer {end blocked} {
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set instance [get_cells -quiet -of_objects $pin]
    if {$instance eq "" || [get_property $pin direction] ne "output"} {
      continue
    }
    set name [get_full_name $instance]
    if {![string match $::eco_buffer_pattern $name] || $name in $blocked} {
      continue
    }
    if {![string match BUF* [get_property $instance ref_name]]} {
      continue
    }
    set safe 1
    foreach view_corner $::corners {
      set hold [hold_through $pin $view_corner]
      if {$hold eq ""} {
        set safe 0
        break
      }
      lassign $hold slack delay
      if {$slack - $delay < $::eco_hold_keep} {
        set safe 0
        break
      }
    }
    if {$safe} {
      return $name
    }
  }
  return ""
}

# List the hold buffers that a buffer joins by wires, itself too
# A port or register often feeds several registers through one tree of hold buffers, so taking
# out two of the tree's buffers in one round could take a path's hold twice.
proc buffer_cluster {name} {
  set block [ord::get_db_block]
  set cluster [list $name]
  set queue [list $name]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [[$block findInst $current] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [[$other getInst] getName]
        if {[string match $::eco_buffer_pattern $neighbour] && $neighbour ni $cluster} {
          lappend cluster $neighbour
          lappend queue $neighbour
        }
      }
    }
  }
  return $cluster
}

# Give the faster flavour of a cell, if the same cell exists in it and may be used
proc faster_flavour {instance} {
  set master [get_property $instance ref_name]
  if {![regsub {_R$} $master _L twin]} {
    return ""
  }
  foreach pattern $::eco_swap_skip {
    if {[string match $pattern $master]} {
      return ""
    }
  }
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $twin]} {
      return ""
    }
  }
  if {[get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  return $twin
}

# Check that hold keeps its margin at every corner through a cell's outputs, and at its enable if
# it is a clock gate
proc hold_kept {instance} {
  foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
    foreach view_corner $::corners {
      set hold [hold_through $pin $view_corner]
      if {$hold ne "" && [lindex $hold 0] < $::eco_hold_keep} {
        return 0
      }
    }
  }
  set enable [get_pins -quiet [get_full_name $instance]/$::clock_gate_enable_pin]
  if {$enable ne ""} {
    foreach view_corner $::corners {
      set ends [find_timing_paths -path_delay min -to $enable -corner $view_corner -group_path_count 1]
      if {[llength $ends] && [get_property [lindex $ends 0] slack] < $::eco_hold_keep} {
        return 0
      }
    }
  }
  return 1
}

# Route the nets that a round changed
proc route_again {nets} {
  set block [ord::get_db_block]
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter $::route_rounds -verbose 0
  filler_placement $::fill_cells
  global_connect
}

# Read the constraints on the extracted wires, then time them again
set_propagated_clock [all_clocks]
time_routed
read_constraints
time_routed
puts "Before the ECO: setup WNS [sta::worst_slack -max], hold WNS [sta::worst_slack -min]"

# Take out hold buffers on paths that miss setup, one a path each round
# The flow's hold repair works on estimated wires and pads its ends, so on the routed wires some
# paths that miss setup carry more hold buffers than hold at the fast corner asks for.
set taken {}
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $eco_setup_target]
  set chosen {}
  set blocked $taken
  foreach end $ends {
    set name [removable_buffer $end $blocked]
    if {$name ne ""} {
      lappend chosen $name
      lappend blocked {*}[buffer_cluster $name]
    }
  }
  puts "ECO round $round: [llength $ends] late ends, [llength $chosen] hold buffers to take out"
  if {[llength $chosen] == 0} {
    break
  }

  # Note the nets on both sides of each buffer, since either may be kept
  set nets {}
  foreach name $chosen {
    foreach pin [get_pins -of_objects [get_cells $name]] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        lappend nets [get_full_name $net]
      }
    }
  }

  # Name each buffer as an object, since remove_buffers with nothing matched takes out every buffer
  set buffers [get_cells $chosen]
  if {[llength $buffers] != [llength $chosen]} {
    error "only [llength $buffers] of [llength $chosen] chosen hold buffers were found"
  }
  global_route -start_incremental
  remove_buffers $buffers
  route_again [lsort -unique $nets]
  time_routed
  lappend taken {*}$chosen
  puts "After round $round: setup WNS [sta::worst_slack -max], hold WNS [sta::worst_slack -min]"
}

# Pad the ends that keep too little hold, where setup has room for a buffer
# The flow's hold repair leaves such an end when padding it would break setup on its estimated
# wires, and on the routed wires some of these have room again.
for {set round 1} {$round <= 2} {incr round} {
  set pads {}
  foreach view_corner $corners {
    foreach end [find_timing_paths -path_delay min -corner $view_corner -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $eco_hold_keep] {
      set pin [get_property $end endpoint]
      set name [get_full_name $pin]
      if {$name in $pads || [get_cells -quiet -of_objects $pin] eq ""} {
        continue
      }
      set late [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
      if {[get_property $late slack] >= $eco_pad_setup_room} {
        lappend pads $name
      }
    }
  }
  puts "Hold pads round $round: [llength $pads] ends"
  if {[llength $pads] == 0} {
    break
  }
  remove_fillers
  global_route -start_incremental
  set nets {}
  foreach name $pads {
    set pin [get_pins $name]
    lappend nets [get_full_name [get_nets -of_objects $pin]]
    set box [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
    insert_buffer -buffer_cell $eco_pad_cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  }
  detailed_placement
  route_again [lsort -unique $nets]
  time_routed
  puts "After hold pads round $round: setup WNS [sta::worst_slack -max], hold WNS [sta::worst_slack -min]"
}

# Swap the cells of the paths that still miss setup to the faster flavour
# A swap keeps the cell's footprint and pins, so it needs no routing, and the timer reads its hold
# exactly. A swap that leaves a hold path under the margin is taken back.
set swapped 0
foreach end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
  -slack_max $eco_setup_target] {
  set endpoint [get_property $end endpoint]
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set instance [get_cells -quiet -of_objects $pin]
    if {$instance eq "" || [get_property $pin direction] ne "output"} {
      continue
    }
    set twin [faster_flavour $instance]
    if {$twin eq ""} {
      continue
    }
    set master [get_property $instance ref_name]
    replace_cell $instance $twin
    if {[hold_kept $instance]} {
      incr swapped
    } else {
      replace_cell $instance $master
    }
    set late [lindex [find_timing_paths -path_delay max -to $endpoint -group_path_count 1] 0]
    if {[get_property $late slack] >= $eco_setup_target} {
      break
    }
  }
}
puts "Cells swapped to the faster flavour: $swapped"
puts "After the swaps: setup WNS [sta::worst_slack -max], hold WNS [sta::worst_slack -min]"

# Count what the router left
set markers 0
set category [[ord::get_db_block] findMarkerCategory DRC]
if {$category ne "NULL"} {
  set markers [$category getMarkerCount]
}
puts "Router violations left: $markers"
puts "Hold buffers taken out: [llength $taken]"

save_stage
