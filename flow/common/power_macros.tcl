# Drop of the slice's macros alone

source flow/common/open.tcl

set block [ord::get_db_block]

set supply $::env(POWER_SUPPLY)
set busy_lanes $::env(POWER_BUSY_LANES)

# Load the busy lanes' macros and leave every other cell without power
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp $macro_path_pattern $name -> lane]} {
    set milliwatts [expr {$lane in $busy_lanes ? $::env(POWER_ACTIVE_MW) : $::env(POWER_IDLE_MW)}]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts * 1e-3}]
  } elseif {[$inst isPlaced] && ![$inst isFixed]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
  }
}

# Solve each rail and print the drop at every macro
foreach net_name {VDD VSS} {
  set voltages $::env(POWER_RESULTS).$net_name.csv
  analyze_power_grid -net $net_name -vsrc $::env(POWER_SOURCES)/$net_name.vsrc -voltage_file $voltages
  set file [open $voltages]
  gets $file
  foreach line [split [read -nonewline $file] \n] {
    lassign [split $line ,] inst terminal layer x y volts
    set name [string map {\\ ""} $inst]
    if {[regexp $macro_path_pattern $name -> lane side]} {
      set drop [expr {$net_name eq "VSS" ? $volts : $supply - $volts}]
      puts [format "macros: %s lane %s %-4s %6.3f mV at %s %s" $net_name $lane $side [expr {$drop * 1e3}] $x $y]
    }
  }
  close $file
}
