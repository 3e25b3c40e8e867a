# Slice budgets in the routed top

source flow/common/open.tcl
read_spef $::env(SPEF_FILE)

set out $::env(BUDGET_OUT)
set block [ord::get_db_block]
set period [get_property [get_clocks clk] period]

# Take the setup and hold uncertainty from the constraints
# The slice's own run counts them against its port budgets too, so they are taken off the required
# times of an output before the time outside the slice is compared with the budget.
set stream [open $::env(SDC_FILE)]
set sdc [read $stream]
close $stream
foreach side {setup hold} {
  if {![regexp "set_clock_uncertainty\\s+-$side\\s+(\[0-9.\]+)" $sdc -> uncertainty($side)]} {
    error "$::env(SDC_FILE) gives no $side uncertainty"
  }
}

# Read the slice's insertion delay table at this corner
# The view gives the delay from the clock pin to the registers by the pin's slew, as an early and
# a late table. The slice's registers are taken as clocked midway between them.
proc insertion_tables {lib} {
  set stream [open $lib]
  set text [read $stream]
  close $stream
  set tables {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path" $text]
    if {$at < 0} {
      error "$lib gives no ${kind}_clock_tree_path"
    }
    set rest [string range $text $at end]
    if {![regexp {cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"} $rest -> template delays]} {
      error "the ${kind}_clock_tree_path of $lib can't be read"
    }
    set at [string first "lu_table_template($template)" $text]
    if {$at < 0 || ![regexp {index_1\s*\(\s*"([^"]+)"} [string range $text $at end] -> slews]} {
      error "the table template $template of $lib can't be read"
    }
    dict set tables $kind [list [split [string map {" " ""} $slews] ,] [split [string map {" " ""} $delays] ,]]
  }
  return $tables
}

proc interpolate {table slew} {
  lassign $table slews delays
  for {set index 1} {$index < [llength $slews] - 1 && $slew > [lindex $slews $index]} {incr index} {}
  set low [lindex $slews $index-1]
  set high [lindex $slews $index]
  set fraction [expr {($slew - $low) / ($high - $low)}]
  return [expr {[lindex $delays $index-1] + $fraction * ([lindex $delays $index] - [lindex $delays $index-1])}]
}

set tables [insertion_tables $::env(SLICE_VIEWS)_$corner.lib]

# Clock arrival at a pin, midway between early and late
proc midway_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Place of a pin or port on the die, in microns
proc pin_place {name} {
  set iterm [$::block findITerm $name]
  if {$iterm ne "NULL"} {
    lassign [$iterm getAvgXY] found x y
  } else {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "$name is neither a pin nor a port of the layout"
    }
    lassign [$bterm getFirstPinLocation] found x y
  }
  if {!$found} {
    error "$name has no shape"
  }
  set units [$::block getDbUnitsPerMicron]
  return [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

proc distance {from to} {
  lassign [pin_place $from] x1 y1
  lassign [pin_place $to] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Count the cells of a path between its ends, repeaters apart
proc path_cells {points} {
  set repeaters 0
  set gates 0
  foreach point [lrange $points 1 end-1] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      incr repeaters
    } else {
      incr gates
    }
  }
  return [list $repeaters $gates]
}

proc port_group {pin} {
  foreach {pattern group} {lookup* lookups write_* writes clock_enable enable reset reset result* results scan_* scan} {
    if {[string match $pattern $pin]} {
      return $group
    }
  }
  return ""
}

# Points of the worst path of one delay through a pin, and the pin's place among them
proc worst_path {pin delay} {
  set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    return {}
  }
  set points [get_property [lindex $paths 0] points]
  set names [lmap point $points {get_full_name [get_property $point pin]}]
  set at [lsearch -exact $names [get_full_name $pin]]
  if {$at < 0} {
    error "the $delay path through [get_full_name $pin] does not pass it"
  }
  return [list $points $at]
}

# Clock pin of the register or block that drives a pin, if a clocked cell drives it
proc register_clock_pin {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  set cell [get_cells -of_objects $pin]
  foreach candidate [get_pins -of_objects $cell] {
    if {[get_property $candidate is_clock]} {
      return $candidate
    }
  }
  return ""
}

# Measure each slice
set register_clock_pins [all_registers -clock_pins -edge_triggered]
set records [open $out.ports.tsv.new w]
puts $records [join {corner slice pin group timed other distance_um clock_to_output_ps wire_ps repeaters gates
  outside_ps direction min_timed min_other min_outside_ps} \t]
set clocks [open $out.clocks.tsv.new w]
puts $clocks [join {corner slice station_registers insertion_ps slice_registers_ps station_registers_ps skew_ps} \t]
set slices [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  $inst getName
}]]
puts "Slices: [join $slices {, }]"
foreach slice $slices {
  puts "Measuring $slice"

  # Clock of the slice's registers and of its station's
  set clock_pin [get_pins $slice/clk]
  set slew [get_property $clock_pin slew_max_rise]
  set insertion [expr {([interpolate [dict get $tables min] $slew] + [interpolate [dict get $tables max] $slew]) / 2.0}]
  set reference [expr {[midway_arrival $clock_pin] + $insertion}]
  set station_pattern [dict get $block_clock_partners $slice]
  set station_pins [lmap pin $register_clock_pins {
    if {![string match $station_pattern [get_full_name $pin]]} continue
    set pin
  }]
  if {[llength $station_pins] == 0} {
    error "no register of the station $station_pattern of $slice"
  }
  set arrivals [lmap pin $station_pins {midway_arrival $pin}]
  set station [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $clocks [join [list $corner $slice [llength $station_pins] [format %.1f $insertion] \
    [format %.1f $reference] [format %.1f $station] [format %.1f [expr {$reference - $station}]]] \t]

  foreach pin [get_pins $slice/*] {
    set name [get_property $pin lib_pin_name]
    set group [port_group $name]
    if {$group eq ""} continue
    set direction [get_property $pin direction]

    # Longest path, from the launching register to an input or from an output to the capturing one
    set path [worst_path $pin max]
    if {$path eq ""} {
      set record [list $corner $slice $name $group no - - - - - - -]
    } else {
      lassign $path points at
      set pin_arrival [get_property [lindex $points $at] arrival]
      if {$direction eq "input"} {
        set outside [lrange $points 0 $at]
        set start [get_property [lindex $outside 0] pin]
        set driver [get_full_name $start]
        set start_arrival [get_property [lindex $outside 0] arrival]
        set clock_to_output 0
        set launch_clock [register_clock_pin $start]
        if {$launch_clock ne ""} {
          set clock_to_output [expr {$start_arrival - [get_property $launch_clock arrival_max_rise]}]
        }
        set wire [expr {$pin_arrival - $start_arrival}]
        set time_outside [expr {$pin_arrival - $reference}]
      } else {
        set outside [lrange $points $at end]
        set driver [get_full_name [get_property [lindex $outside end] pin]]
        set clock_to_output 0
        set wire [expr {[get_property [lindex $outside end] arrival] - $pin_arrival}]
        set time_outside [expr {$reference + $period - $uncertainty(setup) - [get_property [lindex $points $at] required]}]
      }
      lassign [path_cells $outside] repeaters gates
      set record [list $corner $slice $name $group yes $driver \
        [format %.2f [distance [get_full_name $pin] $driver]] [format %.1f $clock_to_output] \
        [format %.1f $wire] $repeaters $gates [format %.1f $time_outside]]
    }
    lappend record $direction

    # Shortest path, from the pin's early arrival or to the earliest arrival that keeps hold
    set path [worst_path $pin min]
    if {$path eq ""} {
      lappend record no - -
    } else {
      lassign $path points at
      if {$direction eq "input"} {
        set other [get_full_name [get_property [lindex $points 0] pin]]
        set time_outside [expr {[get_property [lindex $points $at] arrival] - $reference}]
      } else {
        set other [get_full_name [get_property [lindex $points end] pin]]
        set time_outside [expr {$reference + $uncertainty(hold) - [get_property [lindex $points $at] required]}]
      }
      lappend record yes $other [format %.1f $time_outside]
    }
    puts $records [join $record \t]
  }
}
close $records
close $clocks
file rename -force $out.ports.tsv.new $out.ports.tsv
file rename -force $out.clocks.tsv.new $out.clocks.tsv
puts "Wrote $out.ports.tsv and $out.clocks.tsv"
