# Pool top global placement

source flow/common/open.tcl

# Place the cells for timing and wire length
global_placement -timing_driven -routability_driven -density $placement_density -random_seed 1

# Find the slice inputs that a net reaches, through buffers and inverters
proc slice_pins_reached {net} {
  global slice_master
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {$master_name eq $slice_master} {
        lappend pins $iterm
      } elseif {[string match BUF* $master_name] || [string match INV* $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}

# Move the station registers beside the slice pins that they drive
# A slice takes its requests within its budget after the clock, while the hop from translation up
# the spine to a station has the whole cycle. The placer weighs both hops alike and leaves a
# northern station's registers halfway down the spine, so each flip-flop that drives slice inputs
# is put level with its pins and held there while the other cells settle. One that feeds one slice
# stands by that slice's edge. One that fed both slices of its pair would take the next of several
# columns across the spine, which spreads the wires to the two pin edges over the spine's width.
set block [ord::get_db_block]
set margin [ord::microns_to_dbu 2.0]
set slice_width [[[ord::get_db] findMaster $slice_master] getWidth]
set spine_x1 [expr {$slice_width + $margin}]
set spine_x2 [expr {[[$block getDieArea] xMax] - $slice_width - $margin}]
set columns 6
set targets {}
foreach inst [$block getInsts] {
  set output [$inst findITerm QN]
  if {$output eq "NULL" || [$inst findITerm CLK] eq "NULL" || [$output getNet] eq "NULL"} continue
  set pins [slice_pins_reached [$output getNet]]
  if {![llength $pins]} continue
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  lappend targets [list $inst [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}
if {![llength $targets]} {
  error "no flip-flop drives a slice input"
}
set centre_x [expr {($spine_x1 + $spine_x2) / 2}]
set column 0
set moved {}
foreach target [lsort -integer -index 2 $targets] {
  lassign $target inst x y
  set width [[$inst getMaster] getWidth]
  if {abs($x - $centre_x) < ($spine_x2 - $spine_x1) / 4} {
    set x [expr {$spine_x1 + $column * ($spine_x2 - $spine_x1 - $width) / ($columns - 1)}]
    set column [expr {($column + 1) % $columns}]
  } else {
    set x [expr {min(max($x - $width / 2, $spine_x1), $spine_x2 - $width)}]
  }
  $inst setLocation [expr {int($x)}] $y
  lappend moved $inst
}
puts "Moved [llength $moved] station registers beside the slice pins"

# Give the station registers that launch into the slices a stronger scan flip-flop
# The slice's budgets count the station flop's clock to output and its inverter against the
# slice's own paths, and a single-drive flop with the scan chain on its output takes up to 158 ps
# at SS. The flavour stays as synthesis chose it, and the inverters are held, since the repair of
# slews would size them down again.
proc stronger_master {name from to} {
  if {![regsub "^${from}_" $name "${to}_" stronger]} {
    return ""
  }
  set master [[ord::get_db] findMaster $stronger]
  if {$master eq "NULL"} {
    error "no master $stronger for $name"
  }
  return $master
}
set upsized 0
foreach target $targets {
  set inst [lindex $target 0]
  foreach {from to} {SDFHx1 SDFHx3 SDFHx2 SDFHx3} {
    set master [stronger_master [[$inst getMaster] getName] $from $to]
    if {$master ne ""} {
      $inst swapMaster $master
      incr upsized
    }
  }
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    foreach {from to} {INVx1 INVx3 INVx2 INVx3} {
      set master [stronger_master [[$load getMaster] getName] $from $to]
      if {$master ne "" && [llength [slice_pins_reached [[$load findITerm Y] getNet]]]} {
        $load swapMaster $master
        $load setDoNotTouch 1
        incr upsized
      }
    }
  }
}
puts "Gave $upsized station flip-flops and inverters before the slice pins a stronger drive"

# Move the RM registers beside the slice pins that drive them
# Each flip-flop that a slice output reaches through buffers and inverters is put level with that
# pin, halfway between the slice's edge and the middle of the spine, where the wire to it absorbs
# the hold that the slice's early outputs would otherwise take as buffers. The chain from RM to OUT
# has one cycle for the whole height of the die, so no RM register stands further than
# result_chain_reach from the north edge, and pair 0's results cross the rest of the way inside
# their budget. These flip-flops launch the chain, so they take the stronger drive too.
proc slice_output_reached {net} {
  global slice_master
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {$master_name eq $slice_master} {
      return $driver
    }
    if {![string match BUF* $master_name] && ![string match INV* $master_name]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
}
set chain_south [expr {[[$block getDieArea] yMax] - [ord::microns_to_dbu $result_chain_reach]}]
set result_registers 0
foreach inst [$block getInsts] {
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$inst findITerm CLK] eq "NULL" || [$data getNet] eq "NULL"} continue
  set pin [slice_output_reached [$data getNet]]
  if {$pin eq ""} continue
  lassign [$pin getAvgXY] found x y
  set width [[$inst getMaster] getWidth]
  set x [expr {($x + $centre_x) / 2 - $width / 2}]
  set y [expr {max($y, $chain_south)}]
  $inst setLocation [expr {int($x)}] $y
  foreach {from to} {SDFHx1 SDFHx3 SDFHx2 SDFHx3} {
    set master [stronger_master [[$inst getMaster] getName] $from $to]
    if {$master ne ""} {
      $inst swapMaster $master
    }
  }
  lappend moved $inst
  incr result_registers
}
if {!$result_registers} {
  error "no flip-flop takes a slice output"
}
puts "Moved $result_registers RM registers beside the slice pins"

# Move the port registers beside their pins
# An input has 330 or 370 ps outside the pool, and an output 300 or 370 ps, which leaves no time
# for the 250 um that the placer puts between the south pins and the request registers. Each
# flip-flop that a port drives, or that drives a port, through buffers and inverters is put level
# with its pin, just inside the edge, and held there like the station registers.
proc flops_reached {net direction} {
  set flops {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {$direction eq "in" && ![$iterm isInputSignal]} continue
      if {$direction eq "out" && ![$iterm isOutputSignal]} continue
      if {[string match BUF* $master_name] || [string match INV* $master_name]} {
        foreach other [$inst getITerms] {
          set wanted [expr {$direction eq "in" ? [$other isOutputSignal] : [$other isInputSignal]}]
          if {$wanted && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
            lappend pending [$other getNet]
          }
        }
      } elseif {[$inst findITerm CLK] ne "NULL" && ![string match ICG* $master_name]} {
        set pin [[$iterm getMTerm] getName]
        if {$pin in {D QN Q}} {
          lappend flops $inst
        }
      }
    }
  }
  return [lsort -unique $flops]
}

# List the flip-flops behind the clock gates that an input enables
proc gated_flops {net} {
  set flops {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match BUF* $master_name] || [string match INV* $master_name]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend pending [$other getNet]
          }
        }
        continue
      }
      if {![string match $::clock_gate_pattern $master_name]} continue
      if {[[$iterm getMTerm] getName] ne $::clock_gate_enable_pin} continue
      set clock [[$inst findITerm $::clock_gate_output_pin] getNet]
      if {$clock eq "NULL"} continue
      foreach sink [$clock getITerms] {
        if {[[$sink getMTerm] getName] eq "CLK" && [$sink isInputSignal]} {
          lappend flops [$sink getInst]
        }
      }
    }
  }
  return $flops
}

set die_height [[$block getDieArea] yMax]
set port_inset [ord::microns_to_dbu $port_register_inset]
set port_registers 0
set gated_registers 0
set gated {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
  if {[lsearch -exact $port_register_skip [$bterm getName]] >= 0} continue
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set y [expr {$pin_y < $die_height / 2 ? $port_inset : $die_height - $port_inset}]
  foreach inst [flops_reached $net $direction] {
    if {[lsearch -exact $moved $inst] >= 0} continue
    $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $y
    lappend moved $inst
    incr port_registers
  }
  if {$direction eq "in"} {
    foreach inst [gated_flops $net] {
      lappend gated [list $inst [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $y]
    }
  }
}

# Move the other flip-flops behind a gate that an input enables beside that input's pin
# The gate's copies stand with their flip-flops, and the enable comes straight from the port, so a
# copy far from the pin misses its enable's setup (input_position, loaded from the register bank on
# each accepted write).
foreach entry $gated {
  lassign $entry inst x y
  if {[lsearch -exact $moved $inst] >= 0} continue
  $inst setLocation $x $y
  lappend moved $inst
  incr port_registers
  incr gated_registers
}
puts "Moved $port_registers port registers beside their pins, $gated_registers of them behind a gate"

# Settle the other cells around them
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus LOCKED
}
global_placement -incremental -timing_driven -density $placement_density -random_seed 1
foreach inst $moved {
  $inst setPlacementStatus PLACED
}

save_stage
report_stage
