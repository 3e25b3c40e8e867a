# Pool top global placement

source flow/common/open.tcl

# Place the cells for timing and wire length
global_placement -timing_driven -density $placement_density -random_seed 1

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
# A slice takes its requests 200 ps after the clock, while the hop from translation up the spine
# to a station has the whole cycle. The placer weighs both hops alike and leaves a northern
# station's registers halfway down the spine, so each flip-flop that drives slice inputs is put
# level with its pins and held there while the other cells settle. One that feeds both slices of
# its pair takes the next of several columns across the spine, which spreads the wires to the two
# pin edges over the spine's width. One that feeds one slice stands by that slice's edge.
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
