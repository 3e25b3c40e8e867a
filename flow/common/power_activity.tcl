# Recorded activity on a level

# Estimate the wires, or extract them once the level is routed
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# Collect the pins that take recorded activity
# A register keeps its RTL name and bit, with a suffix from synthesis ($_DFFE_PP_). A flip-flop
# with only QN takes the complement's duty. The gated clocks are left to the clock gates' own
# propagation, and the outputs of macros and hardened blocks are named by instance and pin.
set register_pins {}
set block_pins {}
set registers 0
foreach cell [get_cells *] {
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  if {$lib_cell eq ""} continue
  set name [get_full_name $cell]
  if {[get_property $lib_cell is_memory] || [get_property $lib_cell is_macro]} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      lappend block_pins [list $name.[get_property $pin lib_pin_name] $pin 0]
    }
  } elseif {[get_property $lib_cell is_sequential] && ![get_property $lib_cell is_clock_gate]} {
    incr registers
    regsub {\$_[A-Za-z0-9_]+$} $name {} register
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set inverted [expr {[get_property $pin lib_pin_name] eq "QN"}]
      lappend register_pins [list $register $pin $inverted]
    }
  }
}
set input_ports {}
foreach port [get_ports -filter "direction == input"] {
  if {![sta::is_clock_src [sta::get_port_pin $port]]} {
    lappend input_ports [list [get_full_name $port] $port]
  }
}
puts "power: $registers registers, [llength $block_pins] block outputs, [llength $input_ports] inputs"

# Read one window's table of activity per cycle and duty
proc read_activity {path} {
  set table [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[string index $line 0] eq "#"} continue
    lassign $line name activity duty
    dict set table $name [list $activity $duty]
  }
  close $file
  return $table
}

# Annotate one instance of the level and return the count found and the names missing
# The scope is the instance's path in the activity run, or "." for the run's root.
proc annotate {table scope} {
  global register_pins block_pins input_ports
  set prefix [expr {$scope eq "." ? "" : "$scope."}]
  set missing {}
  set found 0
  foreach entry [concat $register_pins $block_pins] {
    lassign $entry name pin inverted
    if {![dict exists $table $prefix$name]} {
      lappend missing $name
      continue
    }
    lassign [dict get $table $prefix$name] activity duty
    if {$inverted} {
      set duty [expr {1.0 - $duty}]
    }
    set_power_activity -pins $pin -activity $activity -duty $duty
    incr found
  }
  foreach entry $input_ports {
    lassign $entry name port
    if {![dict exists $table $prefix$name]} {
      lappend missing $name
      continue
    }
    lassign [dict get $table $prefix$name] activity duty
    set_power_activity -input_ports $port -activity $activity -duty $duty
    incr found
  }
  return [list $found $missing]
}

# Sum the level's power in watts: standard cells, macros and hardened blocks, and the groups
# The groups come in the order total, sequential, combinational, clock, macro and pad, each as
# internal, switching, leakage and total.
proc level_power {} {
  set groups [sta::design_power [sta::cmd_scene]]
  set total [lindex $groups 3]
  set macro [lindex $groups 19]
  set pad [lindex $groups 23]
  return [list [expr {$total - $macro - $pad}] $macro $groups]
}

# Hold every propagated rate to one transition a cycle
# The timer adds up the rates of a gate's inputs, which in deep XOR trees gives tens of
# transitions a cycle. Without glitches a net changes at most once a cycle, so every rate that the
# timer gives above that is set to one transition a cycle of the fastest clock, all at once, which
# leaves a bound for the gates behind them. Annotated pins and clock networks keep their rates.
# Returns the number of pins held.
proc limit_activity {} {
  set period {}
  foreach clock [all_clocks] {
    set clock_period [get_property $clock period]
    if {$period eq {} || $clock_period < $period} {
      set period $clock_period
    }
  }
  set limit [expr {1.0 / [sta::time_ui_sta $period]}]
  set limited {}
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
    lassign [get_property $pin activity] rate duty origin
    if {$origin eq "propagated" && $rate > $limit} {
      lappend limited [list $pin $duty]
    }
  }
  foreach entry $limited {
    lassign $entry pin duty
    set_power_activity -pins $pin -activity 1.0 -duty $duty
  }
  return [llength $limited]
}
