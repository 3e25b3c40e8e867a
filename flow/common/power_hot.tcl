# Top drop with one hot slice

source flow/common/open.tcl
source flow/common/power_activity.tcl

set supply $::env(POWER_SUPPLY)
set sources_dir $::env(POWER_SOURCES)
set results [open $::env(POWER_RESULTS) w]
set workload [info exists ::env(POWER_INSTANCE_TABLE)]

# Give the top's cells the activity of the hot window
# A workload run takes every cell's power from a table of instances instead, and every slice
# draws the same power, so that it can be set beside a drop run of the whole top at that load.
if {$workload} {
  set file [open $::env(POWER_INSTANCE_TABLE)]
  gets $file
  set cells 0.0
  set listed 0
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    set name [lindex $fields 0]
    set watts [lindex $fields end]
    if {[lindex $fields 1] eq $slice_master || $watts == 0.0} continue
    set_pdnsim_inst_power -inst $name -power $watts
    set cells [expr {$cells + $watts}]
    incr listed
  }
  close $file
  puts $results "cells $cells $listed 0"
  puts [format "hot: top cells %.3f mW from %d instances of the table" [expr {$cells * 1e3}] $listed]
  set hot_watts [expr {$::env(POWER_WORKLOAD_SLICE_MW) * 1e-3}]
  set idle_watts $hot_watts
} else {
  lassign [annotate [read_activity $::env(POWER_TABLE)] .] found missing
  set propagated [lindex [level_power] 0]
  set limited [limit_activity]
  set cells [lindex [level_power] 0]
  puts $results "cells $cells $found [llength $missing]"
  puts $results "limited $limited $propagated"
  puts [format "hot: top cells %.3f mW, %d pins annotated, %d missing" [expr {$cells * 1e3}] $found \
    [llength $missing]]
  puts [format "hot: %d propagated rates held to one transition a cycle, from %.3f mW" $limited \
    [expr {$propagated * 1e3}]]

  # Take the slice's own cells from its runs, the busiest instance of each window
  set hot_cells 0.0
  set idle_cells 0.0
  set file [open $::env(POWER_SLICE_RESULTS)]
  while {[gets $file line] >= 0} {
    lassign $line design scope window registers slice_found slice_missing slice_cells
    if {$window eq "hot" && $slice_cells > $hot_cells} {
      set hot_cells $slice_cells
    }
    if {$window eq "idle" && $slice_cells > $idle_cells} {
      set idle_cells $slice_cells
    }
  }
  close $file
  set hot_watts [expr {$hot_cells + $::env(POWER_HOT_MACROS_MW) * 1e-3}]
  set idle_watts [expr {$idle_cells + $::env(POWER_IDLE_MACROS_MW) * 1e-3}]
}
puts $results "slices $hot_watts $idle_watts"
puts [format "hot: a hot slice draws %.3f mW, an idle one %.3f mW" [expr {$hot_watts * 1e3}] \
  [expr {$idle_watts * 1e3}]]

# Give the top layers the grid stage's resistance
foreach {layer resistance} $supply_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}

# Feed each rail at the bump points of the grid stage
# A point is the middle of a pad's overlap with a top strap of its rail, and feeds that strap over
# a square as wide as the strap. A point over no strap of its rail fails the check.
set tech [$block getTech]
proc net_shapes {net_name layer_name} {
  set shapes {}
  foreach wire [[$::block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

set points [dict create VDD {} VSS {}]
set file [open $::env(POWER_BUMPS)]
set net_name {}
while {[gets $file line] >= 0} {
  if {[regexp {^sources\.(\w+) =} $line -> net_name]} continue
  if {[regexp {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $line -> layer_name x y] && [dict exists $points $net_name]} {
    dict lappend points $net_name [list $layer_name $x $y]
  }
}
close $file
foreach net_name {VDD VSS} {
  set file [open $sources_dir/$net_name.vsrc w]
  set volts [expr {$net_name eq "VSS" ? 0.0 : $supply}]
  set count 0
  set bare 0
  set straps [dict create]
  foreach point [dict get $points $net_name] {
    lassign $point layer_name x y
    if {![dict exists $straps $layer_name]} {
      dict set straps $layer_name [net_shapes $net_name $layer_name]
    }
    set point_x [ord::microns_to_dbu $x]
    set point_y [ord::microns_to_dbu $y]
    set size 0
    foreach strap [dict get $straps $layer_name] {
      lassign $strap x1 y1 x2 y2
      if {$point_x > $x1 && $point_x < $x2 && $point_y > $y1 && $point_y < $y2} {
        set size [ord::dbu_to_microns [expr {min($x2 - $x1, $y2 - $y1)}]]
        break
      }
    }
    if {$size == 0} {
      incr bare
      continue
    }
    puts $file "$x, $y, $size, $volts"
    incr count
  }
  close $file
  puts $results "bumps $net_name [expr {$count + $bare}] $bare"
  puts "hot: $net_name fed at $count bump points, $bare of them over no strap of the net"
  if {$bare} {
    close $results
    error "$bare bump points of $net_name stand over no strap of the net, so the bump file is not this grid's"
  }
}

# Draw each slice's current at its landing points
# The analysis joins a hardened block at a single point of its pin, so each slice's power is moved
# to small sink cells, one on each of the top's vias that stands on the slice's supply pin, and is
# shared evenly among them. A sink that no metal of the top reaches stops the analysis.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend slices $inst
  }
}
set master [[lindex $slices 0] getMaster]
set pin_layer [[[lindex [[lindex [[$master findMTerm VDD] getMPins] 0] getGeometry] 0] getTechLayer] getName]

set file [open $sources_dir/sinks.lef w]
puts $file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
foreach net_name {VDD VSS} use {POWER GROUND} {
  puts $file "MACRO landing_sink_$net_name\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE 0.054 BY 0.054 ;"
  puts $file "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $pin_layer ;"
  puts $file "        RECT 0 0 0.054 0.054 ;\n    END\n  END $net_name\nEND landing_sink_$net_name\n"
}
puts $file "END LIBRARY"
close $file
read_lef $sources_dir/sinks.lef
set sink_offset [expr {[ord::microns_to_dbu 0.054] / 2}]

set sinks [dict create]
set sink_slice [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set sink_master [[ord::get_db] findMaster landing_sink_$net_name]
  set vias {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq $pin_layer} {
        lappend vias [$box getViaXY]
      }
    }
  }
  foreach inst $slices {
    set slice [$inst getName]
    set transform [$inst getTransform]
    set pins {}
    foreach pin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach shape [$pin getGeometry] {
        if {[[$shape getTechLayer] getName] ne $pin_layer} continue
        set box [$shape getBox]
        $transform apply $box
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set outline [$inst getBBox]
    set names {}
    foreach via $vias {
      lassign $via x y
      if {$x < [$outline xMin] || $x > [$outline xMax] || $y < [$outline yMin] || $y > [$outline yMax]} {
        continue
      }
      foreach pin $pins {
        lassign $pin x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          set name landing_sink_[string map {. _} $slice]_${net_name}_[llength $names]
          set sink [odb::dbInst_create $block $sink_master $name]
          $sink setLocation [expr {$x - $sink_offset}] [expr {$y - $sink_offset}]
          $sink setPlacementStatus FIRM
          [$sink findITerm $net_name] connect $net
          lappend names $name
          dict set sink_slice $name $slice
          break
        }
      }
    }
    dict set sinks $net_name $slice $names
    set_pdnsim_inst_power -inst $slice -power 0.0
    puts $results "landing $net_name $slice [llength $names]"
    puts "hot: $net_name lands on $slice at [llength $names] points"
  }
}

# Run each slice position hot with the others idle
# The drop is read from the voltage file over the top's own cells and over the landing points, and
# a landing point is named by its slice. The slices' own pins, which draw nothing, are skipped.
set slice_names [lmap inst $slices {$inst getName}]
set positions $slice_names
if {$workload} {
  set positions [lrange $slice_names 0 0]
}
foreach net_name {VDD VSS} {
  set voltages [file rootname $::env(POWER_RESULTS)].$net_name.csv
  foreach hot $positions {
    dict for {slice names} [dict get $sinks $net_name] {
      set watts [expr {$slice eq $hot ? $hot_watts : $idle_watts}]
      if {[llength $names] > 0} {
        set share [expr {$watts / [llength $names]}]
        foreach name $names {
          set_pdnsim_inst_power -inst $name -power $share
        }
      }
    }
    analyze_power_grid -net $net_name -vsrc $sources_dir/$net_name.vsrc -voltage_file $voltages
    set file [open $voltages]
    gets $file
    set worst 0.0
    set worst_pin {}
    set worst_cells 0.0
    set worst_cell_pin {}
    foreach line [split [read -nonewline $file] \n] {
      lassign [split $line ,] inst terminal layer x y volts
      set drop [expr {$net_name eq "VSS" ? $volts : $supply - $volts}]
      set inst [string map {\\ ""} $inst]
      if {$inst in $slice_names} continue
      set landing [dict exists $sink_slice $inst]
      if {$landing} {
        set inst [dict get $sink_slice $inst]
      }
      if {$drop > $worst} {
        set worst $drop
        set worst_pin [list $inst $x $y]
      }
      if {!$landing && $drop > $worst_cells} {
        set worst_cells $drop
        set worst_cell_pin [list $inst $x $y]
      }
    }
    close $file
    set label [expr {$workload ? "workload" : $hot}]
    puts [format "hot: %s with %-22s worst %.2f mV (%.2f%%) at %s, top cells %.2f mV at %s" \
      $net_name "$label:" [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply}] [join $worst_pin] \
      [expr {$worst_cells * 1e3}] [join $worst_cell_pin]]
    puts $results "run $net_name $label $worst $worst_cells [join $worst_pin] [join $worst_cell_pin]"
  }
}
close $results
puts "hot: wrote $::env(POWER_RESULTS)"
