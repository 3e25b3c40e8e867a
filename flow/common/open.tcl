# Open a stage

source flow/common/platform.tcl
source $::env(LEVEL_DIR)/settings.tcl

# Read the views at one corner, the slow one unless the make file names another
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}

# Read the design
if {[file extension $::env(STAGE_IN)] eq ".v"} {
  read_verilog $::env(STAGE_IN)
  link_design $::env(DESIGN)
} else {
  read_db $::env(STAGE_IN)
}
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Save the stage as a database and a DEF, and report its timing
proc save_stage {} {
  write_db $::env(STAGE_OUT).odb
  write_def $::env(STAGE_OUT).def
}

proc report_stage {} {
  set name [file tail $::env(STAGE_OUT)]
  set report $::env(REPORTS_DIR)/$name.timing.txt
  puts "Timing of $name in $report"
  estimate_parasitics -placement
  report_worst_slack -max > $report
  report_tns >> $report
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area >> $report
}
