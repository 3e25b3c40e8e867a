# Scan chain stitch

source flow/common/open.tcl

set block [ord::get_db_block]
set scan_masters [dict values $scan_twins]

# Find the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set source "NULL"
    foreach pin {CLK A} {
      set source [[$driver getInst] findITerm $pin]
      if {$source ne "NULL"} break
    }
    if {$source eq "NULL"} {
      return ""
    }
    set net [$source getNet]
  }
  return ""
}

# Give a pin's net, making one if the pin has none
proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Sort the scan flip-flops by clock
set flops_by_clock {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set clock [clock_port [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  dict lappend flops_by_clock $clock [list $inst $x $y]
}
dict for {clock flops} $flops_by_clock {
  puts "Clock $clock reaches [llength $flops] scan flip-flops"
}

# Order each clock's flip-flops by place
# The flip-flops of a clock are cut into as many horizontal slabs as the clock has chains. A chain
# runs east through the lower half of its slab and back west through the upper half, so it starts
# and ends near the west edge, where the slice's scan ports stand.
set chains {}
dict for {clock flops} $flops_by_clock {
  set chain_indexes [lsearch -all -exact $scan_chain_clocks $clock]
  if {![llength $chain_indexes]} {
    error "no chain is given for the [llength $flops] scan flip-flops of clock '$clock'"
  }
  set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
  set count [llength $chain_indexes]
  set total [llength $flops]
  for {set slab 0} {$slab < $count} {incr slab} {
    set first [expr {$slab * $total / $count}]
    set last [expr {($slab + 1) * $total / $count - 1}]
    set members [lrange $flops $first $last]
    set middle [expr {[llength $members] / 2}]
    set outward [lsort -integer -increasing -index 1 [lrange $members 0 [expr {$middle - 1}]]]
    set homeward [lsort -integer -decreasing -index 1 [lrange $members $middle end]]
    dict set chains [lindex $chain_indexes $slab] [concat $outward $homeward]
  }
}

# Wire each chain from its scan_in port through SI and QN to its scan_out port
# The RTL ties scan_out low through buffers after a tie cell. Those cells go once the port is taken
# off their net.
set report [open $::env(STAGE_OUT).chains.txt w]
foreach index [lsort -integer [dict keys $chains]] {
  set members [dict get $chains $index]
  set scan_in [$block findBTerm [format $scan_in_pattern $index]]
  set scan_out [$block findBTerm [format $scan_out_pattern $index]]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [format $scan_in_pattern $index]]
    $scan_in connect $net
  }
  foreach member $members {
    set inst [lindex $member 0]
    [$inst findITerm SI] connect $net
    set net [net_of [$inst findITerm QN] "scan_[$inst getId]"]
  }

  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  while {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && ![llength [$old_net getBTerms]]} {
    set driver [lindex [$old_net getITerms] 0]
    set inst [$driver getInst]
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old_net
    set old_net $input
  }

  set first [string map {\\ {}} [[lindex $members 0 0] getName]]
  set last [string map {\\ {}} [[lindex $members end 0] getName]]
  puts $report "chain $index clock [lindex $scan_chain_clocks $index] length [llength $members] first $first last $last"
  puts "Chain $index: [llength $members] flip-flops on [lindex $scan_chain_clocks $index]"
}
close $report

save_stage
