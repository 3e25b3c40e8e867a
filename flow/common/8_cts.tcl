# Clock tree

source flow/common/open.tcl
set block [ord::get_db_block]

# Find the clock pins of the block macros and the gates that drive them
set macro_clock_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach entry $macro_clock_pin_names {
    lassign [split $entry /] pattern pin
    if {![string match $pattern $master]} continue
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    dict lappend macro_clock_pins $net $iterm
  }
}

# Move each of these gates beside the pins it clocks, and size it for their load
# The placer put the gates where their enables pulled them, up to 50 um from their pins, since a
# clock net weighs no more than any other at placement.
set moved 0
dict for {net iterms} $macro_clock_pins {
  set driver "NULL"
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver $candidate
    }
  }
  if {$driver eq "NULL"} continue
  set gate [$driver getInst]
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $iterms]
  $gate setLocation [expr {$x / $count}] [expr {$y / $count}]
  replace_cell [$gate getName] $macro_gate_cell
  incr moved
}
puts "Moved and sized $moved gates of macro clock pins"

# Split the register clock gates whose registers lie far apart
# A gate placed where its enable pulled it may clock registers spread over 200 um, and the tree
# builder then hangs a tree of several levels behind it. The gate reaches its clock that much
# before its registers, so its enable loses that time, and the tree above is padded to match the
# deepest such branch, which lengthens every clock path and what the derates take of it. Each such
# gate's registers are cut in halves along the longer side of their box until a group is small and
# close enough, and each group but the first gets a copy of the gate, with the same clock, enable
# and test enable, at the group's centre.
proc split_groups {sinks max_sinks max_span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $max_sinks && max($width, $height) <= $max_span} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list $sink [lindex [$sink getAvgXY] $axis]]
  }
  set sorted [lmap entry [lsort -integer -index 1 $keyed] {lindex $entry 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_span] \
    [split_groups [lrange $sorted $half end] $max_sinks $max_span]]
}

set split_gates 0
set gate_copies 0
if {[info exists clock_gate_split_sinks] && $clock_gate_split_sinks > 0} {
  set span [ord::microns_to_dbu $clock_gate_split_span]
  set macro_gates {}
  dict for {net iterms} $macro_clock_pins {
    lappend macro_gates [$net getName]
  }
  foreach gate [$block getInsts] {
    if {![string match $clock_gate_pattern [[$gate getMaster] getName]]} continue
    set output [$gate findITerm $clock_gate_output_pin]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getName] in $macro_gates} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] < 2} continue
    set groups [split_groups $sinks $clock_gate_split_sinks $span]
    if {[llength $groups] < 2} continue
    incr split_gates
    set copy 0
    foreach group [lrange $groups 1 end] {
      incr copy
      set name "[$gate getName]_split$copy"
      set twin [odb::dbInst_create $block [$gate getMaster] $name]
      foreach iterm [$gate getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq $clock_gate_output_pin || [$iterm getNet] eq "NULL"} continue
        [$twin findITerm $pin] connect [$iterm getNet]
      }
      set twin_net [odb::dbNet_create $block "[$net getName]_split$copy"]
      $twin_net setSigType CLOCK
      [$twin findITerm $clock_gate_output_pin] connect $twin_net
      set x 0
      set y 0
      foreach sink $group {
        lassign [$sink getAvgXY] found sink_x sink_y
        incr x $sink_x
        incr y $sink_y
        $sink disconnect
        $sink connect $twin_net
      }
      $twin setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $twin setPlacementStatus PLACED
      incr gate_copies
    }
    set first [lindex $groups 0]
    set x 0
    set y 0
    foreach sink $first {
      lassign [$sink getAvgXY] found sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    $gate setLocation [expr {$x / [llength $first]}] [expr {$y / [llength $first]}]
  }
  global_connect
}
puts "Split $split_gates register clock gates with $gate_copies copies"
detailed_placement

# Take the macro clock pins off their nets, where the level asks for it
# The tree builder then leaves them out, and they hang on the register tree behind their gates
# once they are joined again.
set detached {}
if {$detach_macro_clock_pins} {
  dict for {net iterms} $macro_clock_pins {
    foreach iterm $iterms {
      lappend detached [list $iterm $net]
      $iterm disconnect
    }
  }
}
puts "Detached [llength $detached] clock pins"

# Build the tree
# Clock wires are priced at M5, which the tree's upper levels take.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_sink_slew $clock_sink_slew -max_skew $clock_max_skew
run_hook 8_cts

# Hang the detached pins on their nets again
foreach entry $detached {
  lassign $entry iterm net
  $iterm connect $net
}

# Balance the macro clocks against the registers
# Behind its gate a macro is clocked some 60 to 100 ps after the registers of the leaf that feeds
# the gate, which costs hold buffers on every macro input. Each gate is moved up the tree, one
# buffer at a time, to the net that clocks its macros nearest the target, a little ahead of the
# registers' mean arrival.
if {[llength $detached]} {
  estimate_parasitics -placement
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $macro_clock_lead}]
  puts [format "Macro clock target %.1f ps, %.1f ps ahead of the registers' mean" $target $macro_clock_lead]
  dict for {net iterms} $macro_clock_pins {
    set gate [[lindex $iterms 0] getNet]
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set gate [$candidate getInst]
      }
    }
    set clock_input "NULL"
    foreach iterm [$gate getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "POWER" && [[$iterm getMTerm] getSigType] ne "GROUND" &&
          [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $macro_gate_clock_pin} {
        set clock_input $iterm
      }
    }
    set sample [get_pins [string map {\\ {}} [[[lindex $iterms 0] getInst] getName]]/[[[lindex $iterms 0] getMTerm] getName]]
    set best_net [$clock_input getNet]
    set best_gap inf
    set candidate_net $best_net
    for {set level 0} {$level < 4} {incr level} {
      $clock_input disconnect
      $clock_input connect $candidate_net
      estimate_parasitics -placement
      set gap [expr {abs([get_property $sample arrival_max_rise] - $target)}]
      if {$gap < $best_gap} {
        set best_gap $gap
        set best_net $candidate_net
      }
      set driver "NULL"
      foreach iterm [$candidate_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isCore] ||
          [llength [[$driver getInst] getITerms]] > 4} break
      set upper "NULL"
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set upper [$iterm getNet]
        }
      }
      if {$upper eq "NULL" || [$upper getSigType] ne "CLOCK" && [$upper getSigType] ne "SIGNAL"} break
      set candidate_net $upper
    }
    $clock_input disconnect
    $clock_input connect $best_net
    puts [format "Gate %s on %s, %.1f ps from the target" [$gate getName] [$best_net getName] $best_gap]
  }
}

# Balance each hardened block against the registers that it talks to
# The tree builder balances a block's clock pin by the insertion delay of its timing view, but
# the registers beside it end up later than that by up to 120 ps. Buffers on the block's clock pin
# delay it until its registers, at the pin's arrival plus the view's insertion delay, meet the
# mean arrival of its partner registers, or block_clock_lag after it.
if {[info exists block_clock_partners] && [llength $block_clock_partners]} {
  if {![info exists block_clock_lag]} {
    set block_clock_lag 0
  }
  estimate_parasitics -placement
  set insertion [block_insertion_delay]
  puts [format "Insertion delay of the blocks' view %.1f ps" $insertion]
  set delay_cell_count 0
  foreach {block_name partner_pattern} $block_clock_partners {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro]} continue
      if {![string match $partner_pattern [get_full_name $cell]]} continue
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    if {![llength $arrivals]} {
      error "no register matches $partner_pattern"
    }
    set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $insertion + $block_clock_lag}]
    set clock_pin [get_pins $block_name/clk]
    set arrival [get_property $clock_pin arrival_max_rise]
    set added 0
    while {$arrival < $target - $block_clock_tolerance && $added < $block_clock_max_cells} {
      set iterm "NULL"
      foreach candidate [$block getInsts] {
        if {[string map {\\ {}} [$candidate getName]] eq $block_name} {
          set iterm [$candidate findITerm clk]
        }
      }
      set box [$iterm getBBox]
      set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
      regsub -all {[^A-Za-z0-9]} $block_name _ safe_name
      insert_buffer -buffer_cell $block_clock_delay_cell -load_pins $clock_pin -location $location \
        -buffer_name clock_delay_$safe_name -net_name clock_delay_$safe_name
      incr added
      incr delay_cell_count
      estimate_parasitics -placement
      set arrival [get_property $clock_pin arrival_max_rise]
    }
    puts [format "Block %s: clock pin at %.1f ps, %.1f ps from its partners after %d cells" \
      $block_name $arrival [expr {$arrival - $target}] $added]
  }
  detailed_placement
}

# Read the constraints again, so that the port budgets count from the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
detailed_placement

# Repair setup, then hold at both corners, on the legal placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

save_stage
report_stage

# Report the tree
set report $::env(REPORTS_DIR)/8_cts.clock.txt
report_clock_skew > $report
report_clock_latency >> $report
