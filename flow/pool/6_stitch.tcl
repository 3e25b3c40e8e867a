# Pool top scan stitch

source flow/common/open.tcl
set block [ord::get_db_block]

# Read the length of each slice chain from the slice's stitch
set file [open $::env(SLICE_CHAINS)]
set slice_chain_lengths {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^chain (\d+) clock (\S+) length (\d+)} $line -> chain clock length]} {
    dict set slice_chain_lengths $chain $length
  }
}
close $file
if {[dict size $slice_chain_lengths] != $slice_chains} {
  error "$::env(SLICE_CHAINS) gives [dict size $slice_chain_lengths] of $slice_chains slice chains"
}

# Trace a clock pin back through buffers and clock gates to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Collect the top's scan flip-flops by clock
# A flip-flop item is {x y 1 flop instance {}}, a slice chain item {x y length slice instance chain}.
set flops [dict create clk {} cfg_clk {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} {
    error "[$inst getName] is clocked from '$clock'"
  }
  dict lappend flops $clock [list {*}[centre [$inst getBBox]] 1 flop $inst {}]
}
puts "Scan flip-flops: [llength [dict get $flops clk]] in clk, [llength [dict get $flops cfg_clk]] in cfg_clk"

# Group the slice chains by pair row, west slice first
set levels [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  set box [$inst getBBox]
  dict lappend levels [$box yMin] [list [$box xMin] $inst]
}
set segments {}
set segment_total 0
foreach level [lsort -integer [dict keys $levels]] {
  set level_segments {}
  for {set chain 0} {$chain < $slice_chains} {incr chain} {
    foreach slice [lsort -integer -index 0 [dict get $levels $level]] {
      set inst [lindex $slice 1]
      set pin [$inst findITerm [format $scan_in_pattern $chain]]
      set length [dict get $slice_chain_lengths $chain]
      lappend level_segments [list {*}[centre [$pin getBBox]] $length slice $inst $chain]
      incr segment_total $length
    }
  }
  lappend segments $level_segments
}

# Share the clk chains among the pair rows by their slice chain length
# Rows take whole shares first and the rest go to the southern rows, whose chains are shorter.
set shares {}
set given 0
foreach level_segments $segments {
  set length 0
  foreach segment $level_segments {
    incr length [lindex $segment 2]
  }
  set share [expr {int(floor(double($clk_chains) * $length / $segment_total))}]
  lappend shares $share
  incr given $share
}
for {set level 0} {$given < $clk_chains} {incr level} {
  lset shares $level [expr {[lindex $shares $level] + 1}]
  incr given
}

# Take the free flip-flop nearest to a point out of the pool
set pool [dict get $flops clk]
proc take_nearest {x y} {
  global pool
  set best -1
  set best_distance 0
  set index 0
  foreach item $pool {
    set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$best < 0} {
    error "no flip-flop left for the chains"
  }
  set item [lindex $pool $best]
  set pool [lreplace $pool $best $best]
  return $item
}

proc port_centre {pattern index} {
  global block
  centre [[$block findBTerm [format $pattern $index]] getBBox]
}

# Give every clk chain its slice chains
# Each slice chain is wrapped between the top flip-flops nearest to its scan pins, since a slice's
# scan ports carry the budgets of its functional ports and a port or another slice is too far or
# too late to drive them directly. Each chain starts and ends on a flip-flop next to its scan ports.
set chain_blocks {}
set chain_lengths {}
foreach level_segments $segments share $shares {
  set doubles [expr {[llength $level_segments] - $share}]
  if {$doubles < 0 || $doubles > $share} {
    error "[llength $level_segments] slice chains do not fit $share chains"
  }
  set position 0
  for {set chain 0} {$chain < $share} {incr chain} {
    set count [expr {$chain < $doubles ? 2 : 1}]
    set blocks {}
    set length 0
    foreach segment [lrange $level_segments $position [expr {$position + $count - 1}]] {
      lassign $segment x y size kind inst slice_chain
      lassign [centre [[$inst findITerm [format $scan_out_pattern $slice_chain]] getBBox]] out_x out_y
      set before [take_nearest $x $y]
      set after [take_nearest $out_x $out_y]
      lappend blocks [list $x $y [list $before $segment $after]]
      incr length [expr {$size + 2}]
    }
    incr position $count
    lappend chain_blocks $blocks
    lappend chain_lengths $length
  }
}
set chain_ends {}
for {set index 0} {$index < $clk_chains} {incr index} {
  set first [take_nearest {*}[port_centre $scan_in_pattern $index]]
  set last [take_nearest {*}[port_centre $scan_out_pattern $index]]
  lappend chain_ends [list $first $last]
  lset chain_lengths $index [expr {[lindex $chain_lengths $index] + 2}]
}

# Fill the chains to an even length with the other flip-flops, south to north
# Chains whose slice chains already pass the level get none.
set fillable {}
for {set index 0} {$index < $clk_chains} {incr index} {
  lappend fillable $index
}
while 1 {
  set sum [llength $pool]
  foreach index $fillable {
    incr sum [lindex $chain_lengths $index]
  }
  set target [expr {double($sum) / [llength $fillable]}]
  set kept {}
  foreach index $fillable {
    if {[lindex $chain_lengths $index] < $target} {
      lappend kept $index
    }
  }
  if {[llength $kept] == [llength $fillable]} break
  set fillable $kept
}
set pool [lsort -real -index 1 $pool]
set given 0.0
foreach index $fillable {
  set given [expr {$given + $target - [lindex $chain_lengths $index]}]
  set count [expr {$index == [lindex $fillable end] ? [llength $pool] : int(round($given))}]
  set given [expr {$given - $count}]
  set blocks [lindex $chain_blocks $index]
  foreach item [lrange $pool 0 [expr {$count - 1}]] {
    lappend blocks [list [lindex $item 0] [lindex $item 1] [list $item]]
  }
  set pool [lrange $pool $count end]
  lset chain_blocks $index $blocks
}

# Order each chain north along the spine's west half and back south along its east half
set centre_x [expr {[[$block getDieArea] xMax] / 2}]
proc loop_order {blocks ends} {
  global centre_x
  set west {}
  set east {}
  foreach item $blocks {
    if {[lindex $item 0] < $centre_x} {
      lappend west $item
    } else {
      lappend east $item
    }
  }
  set members [list [lindex $ends 0]]
  foreach item [concat [lsort -real -index 1 $west] [lsort -real -decreasing -index 1 $east]] {
    lappend members {*}[lindex $item 2]
  }
  lappend members [lindex $ends 1]
}

set chains {}
for {set index 0} {$index < $clk_chains} {incr index} {
  lappend chains [loop_order [lindex $chain_blocks $index] [lindex $chain_ends $index]]
}

# Chain the cfg_clk flip-flops the same way
set pool [dict get $flops cfg_clk]
set first [take_nearest {*}[port_centre $scan_in_pattern $cfg_chain]]
set last [take_nearest {*}[port_centre $scan_out_pattern $cfg_chain]]
set blocks {}
foreach item $pool {
  lappend blocks [list [lindex $item 0] [lindex $item 1] [list $item]]
}
lappend chains [loop_order $blocks [list $first $last]]

proc chain_length {chain} {
  set total 0
  foreach item $chain {
    incr total [lindex $item 2]
  }
  return $total
}

# Connect the chains
# ASAP7's scan flip-flop has only QN, so each flip-flop's SI takes the previous one's QN and the
# chain inverts at every stage. Each scan output is taken off the tie cell that the RTL gave it.
proc remove_driver {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set inst [[lindex [$net getITerms] 0] getInst]
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc item_output {item net_name} {
  global block scan_out_pattern
  lassign $item x y length kind inst chain
  if {$kind eq "flop"} {
    set iterm [$inst findITerm QN]
  } else {
    set iterm [$inst findITerm [format $scan_out_pattern $chain]]
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $iterm connect $net
  }
  return $net
}

proc item_input {item} {
  global scan_in_pattern
  lassign $item x y length kind inst chain
  if {$kind eq "flop"} {
    return [$inst findITerm SI]
  }
  set iterm [$inst findITerm [format $scan_in_pattern $chain]]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  return $iterm
}

set chain_records {}
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  set length [chain_length $chain]
  if {[llength $chain] == 0 || $length >= $max_chain_length} {
    error "chain $index holds $length flip-flops"
  }
  set input_port [$block findBTerm [format $scan_in_pattern $index]]
  set output_port [$block findBTerm [format $scan_out_pattern $index]]
  set net [$input_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [format $scan_in_pattern $index]]
    $input_port connect $net
  }
  set members {}
  set position 0
  foreach item $chain {
    [item_input $item] connect $net
    set net [item_output $item scan_chain_${index}_$position]
    lassign $item x y size kind inst chain_index
    set name [string map {\\ {}} [$inst getName]]
    if {$kind eq "flop"} {
      lappend members $name
    } else {
      lappend members "$name/[format $scan_in_pattern $chain_index]"
    }
    incr position
  }

  set old_net [$output_port getNet]
  $output_port disconnect
  $output_port connect $net
  remove_driver $old_net

  set clock [expr {$index == $cfg_chain ? "cfg_clk" : "clk"}]
  lappend chain_records [list $index $clock $length $members]
  puts "Chain $index in $clock: $length flip-flops in [llength $chain] parts"
}

# Remove the tie cells that the slices' scan inputs left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      remove_driver [$iterm getNet]
    }
  }
}
global_connect

# Write the chains for the floorplan check and the shift simulation
set file [open $::env(STAGE_OUT).chains.txt w]
foreach record $chain_records {
  lassign $record index clock length members
  puts $file "chain $index clock $clock length $length first [lindex $members 0] last [lindex $members end]"
}
close $file

save_stage
