# Scan flip-flop swap

source flow/common/open.tcl

# Swap each flip-flop for its scan twin
# No swap command takes a cell with other pins, so each flip-flop is rebuilt under its own name with
# its old connections, and SE joins the scan enable. The twins have only QN, as the plain cells that
# synthesis chose, so the data path is unchanged. SI stays open until the chains are stitched.
set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} continue
  set name [$inst getName]
  set path [string map {\\ {}} $name]
  set excluded 0
  foreach pattern $scan_exclude_patterns {
    if {[string match $pattern $path]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twins $master_name]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable_net
  incr swapped
}
global_connect
puts "Swapped $swapped flip-flops for scan flip-flops, kept $kept out of scan"

save_stage
