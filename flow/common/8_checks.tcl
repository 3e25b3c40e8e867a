# Placed checks

source flow/common/open.tcl

set block [ord::get_db_block]
set report [open $::env(STAGE_OUT).txt w]
puts $report "checks of $::env(DESIGN) in [file tail $::env(STAGE_IN)]"

# Read the fast views beside the slow ones
# The settings are read again at the fast corner, since a level names the views of its hardened
# blocks by the corner of the session. A view that the slow corner shares is not read twice.
set slow_corner $corner
set slow_libs [concat [corner_libs $slow_corner] $macro_libs]
set fast_corner FF
set ::env(CORNER) $fast_corner
source flow/common/platform.tcl
source $::env(LEVEL_DIR)/settings.tcl
set fast_libs [concat [corner_libs $fast_corner] $macro_libs]
set fast_problem ""
foreach lib $fast_libs {
  if {$lib in $slow_libs} continue
  if {![file exists $lib]} {
    set fast_problem "no fast view $lib"
  } elseif {[catch {read_liberty $lib} message]} {
    set fast_problem "the fast view $lib can't be read: $message"
  }
}

# Tell a routed block from a placed one by its wires
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Define each mode's corners
# The mode is the second word of the SDC file's name (mpa_slice.func.sdc). A mode replaces the
# flow SDC that the stage opened with.
set modes {}
foreach sdc $::env(MODE_SDC_FILES) {
  set mode [lindex [split [file tail $sdc] .] end-1]
  lappend modes $mode
  set_mode $mode
  define_scene ${mode}_$slow_corner -mode $mode -liberty $slow_libs
  if {$fast_problem eq ""} {
    define_scene ${mode}_$fast_corner -mode $mode -liberty $fast_libs
  }
}

# Extract a routed block's wires before the modes are read
# The port budgets count from the register nearest the mean clock arrival at every corner, which a
# mode picks when its constraints are read. With the wires on the slow corner alone it picks another
# register than the flow and sign-off do, and on the routed top that moved an input's hold at FF
# by 13 ps.
if {$routed} {
  source $platform_dir/setRC.tcl
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}

# Read each mode and keep what matched nothing
set timed_modes {}
set unmatched {}
foreach sdc $::env(MODE_SDC_FILES) {
  set mode [lindex [split [file tail $sdc] .] end-1]
  set_mode $mode
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    dict set unmatched $mode [list "failed: $message"]
    continue
  }
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {not found|empty|nothing} $line]} {
      lappend lines [string trim $line]
    }
  }
  dict set unmatched $mode $lines
  lappend timed_modes $mode
}

# Set the wire values for every scene
source $platform_dir/setRC.tcl
if {$routed} {
  foreach mode $timed_modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# Unconstrained endpoints
puts $report "== endpoints"
foreach mode $modes {
  if {$mode ni $timed_modes} {
    puts $report "$mode failed: the constraints were not read"
    continue
  }
  set_scene ${mode}_$slow_corner
  utl::redirectStringBegin
  check_setup -unconstrained_endpoints -verbose
  set text [utl::redirectStringEnd]

  # Drop the timer's notes, which are no endpoints
  set text [join [lsearch -all -inline -not -regexp [split $text \n] {^\[(INFO|WARNING) }] \n]
  set count 0
  if {![regexp {There (?:are|is) ([0-9]+) unconstrained endpoint} $text -> count] && $text ne ""} {
    puts $report "$mode failed: [lindex [split [string trim $text] \n] 0]"
    continue
  }
  # Count an endpoint bounded by a set_max_delay (a reset pin's first stage) as constrained
  set listed {}
  set unread 0
  foreach line [lrange [split [string trim $text] \n] 1 end] {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
      set pins [get_ports -quiet $name]
    }

    # Skip an input port that reaches no pin, which the sign-off structure check judges
    if {[llength $pins] == 1 && [get_ports -quiet $name] ne ""
        && [get_property $pins direction] eq "input"} {
      set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
      set bterm [[ord::get_db_block] findBTerm [string map {\\ {}} $name]]
      if {$bterm ne "NULL" && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
        incr unread
        continue
      }
    }
    set bounded 0
    if {[llength $pins]} {
      foreach path [find_timing_paths -to $pins -path_delay max -group_path_count 1] {
        if {[string is double -strict [get_property $path slack]]} {
          set bounded 1
        }
      }
    }
    if {!$bounded} {
      lappend listed $name
    }
  }
  if {$unread} {
    puts $report "  $mode $unread unread input ports"
  }
  if {$count > 0 && [llength $listed] + $unread < $count} {
    puts $report "  $mode [expr {$count - [llength $listed] - $unread}] bounded by set_max_delay alone"
  }
  puts $report "$mode [llength $listed]"
  foreach name [lrange $listed 0 19] {
    puts $report "  $mode $name"
  }
}

# Constraints that match nothing
puts $report "== unmatched"
dict for {mode lines} $unmatched {
  if {[string match "failed: *" [lindex $lines 0]]} {
    puts $report "$mode [lindex $lines 0]"
    continue
  }
  puts $report "$mode [llength $lines]"
  foreach line $lines {
    puts $report "  $mode $line"
  }
}

# Legal placement
puts $report "== placement"
utl::redirectStringBegin
catch {check_placement -verbose}
set text [utl::redirectStringEnd]
set faults 0
foreach {-> count} [regexp -all -inline {check failed \(([0-9]+)\)} $text] {
  incr faults $count
}
if {$faults == 0 && [string match "*ERROR*" $text]} {
  puts $report "failed: [string trim $text]"
} else {
  puts $report "faults $faults"
  if {$faults} {
    foreach line [lrange [split [string trim $text] \n] 0 20] {
      puts $report "  [string trim $line]"
    }
  }
}

# Macros inside the core, in a legal orientation and on the manufacturing grid
puts $report "== macros"
set grid [[ord::get_db_tech] getManufacturingGrid]
if {$grid < 1} {
  set grid 1
}
set orientations [lsort -unique [list $west_orientation $east_orientation]]
set core [$block getCoreArea]
set macros 0
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend illegal "$name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name lies outside the core"
  }
  if {[$inst getOrient] ni $orientations} {
    lappend illegal "$name has orientation [$inst getOrient], not one of $orientations"
  }
  foreach coordinate [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$coordinate % $grid} {
      lappend illegal "$name has an edge off the manufacturing grid at $coordinate"
      break
    }
  }
}
puts $report "macros $macros"
puts $report "illegal [llength $illegal]"
foreach line $illegal {
  puts $report "  $line"
}

# Supply pins on the supply nets
puts $report "== supply"
set supply_net(POWER) VDD
set supply_net(GROUND) VSS
set pins 0
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    incr pins
    set net [$iterm getNet]
    set pin "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
    if {$net eq "NULL"} {
      lappend unconnected "$pin is on no net"
    } elseif {[$net getName] ne $supply_net($type) || [$net getSigType] ne $type} {
      lappend unconnected "$pin is on [$net getName], not $supply_net($type)"
    }
  }
}
puts $report "pins $pins"
puts $report "unconnected [llength $unconnected]"
foreach line [lrange $unconnected 0 49] {
  puts $report "  $line"
}

# Unrouted nets
# Nets with one terminal need no wire. Before routing no net has one, and the check only says so.
puts $report "== routing"
if {!$routed} {
  puts $report "not applicable before routing"
  puts "Routing: not applicable before routing"
} else {
  set nets 0
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr nets
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [string map {\\ {}} [$net getName]]
    }
  }
  puts $report "nets $nets"
  puts $report "unrouted [llength $unrouted]"
  foreach name [lrange $unrouted 0 49] {
    puts $report "  $name"
  }

  # Count the markers that the router left in the database
  set violations 0
  set category [$block findMarkerCategory DRC]
  if {$category ne "NULL"} {
    set violations [$category getMarkerCount]
  }
  puts $report "violations $violations"
}

# Worst setup at the slow corner and hold at the fast one
puts $report "== slack"
puts $report "unit [sta::unit_scale_abbreviation time][sta::unit_suffix time]"
foreach mode $modes {
  foreach {check side scene_corner} [list setup max $slow_corner hold min $fast_corner] {
    set scene ${mode}_$scene_corner
    if {$scene_corner eq $fast_corner && $fast_problem ne ""} {
      puts $report "$check $mode $scene_corner failed: $fast_problem"
      continue
    }
    if {$mode ni $timed_modes} {
      puts $report "$check $mode $scene_corner failed: the constraints were not read"
      continue
    }
    set path [lindex [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      puts $report "$check $mode $scene_corner failed: no path is timed"
      continue
    }
    set endpoint [get_full_name [get_property $path endpoint]]
    puts $report [format "%s %s %s %.3f %s" $check $mode $scene_corner [get_property $path slack] $endpoint]
  }
}

puts $report "== end"
close $report
puts "Checks of $::env(DESIGN) in $::env(STAGE_OUT).txt"
