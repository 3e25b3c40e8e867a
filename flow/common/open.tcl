# Open a stage

source flow/common/platform.tcl
source $::env(LEVEL_DIR)/settings.tcl

# Read the views at one corner, the slow one unless the make file names another
# A stage that repairs hold names both corners in CORNERS, and every view is then read per corner.
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set corners [list $corner]
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  set corners $::env(CORNERS)
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {[llength $corners] == 1} {
  foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty $lib
  }
} else {
  define_corners {*}$corners
  foreach view_corner $corners {
    foreach lib [concat [corner_libs $view_corner] [block_libs $view_corner]] {
      read_liberty -corner $view_corner $lib
    }
  }
}

# Read the design
if {[file extension $::env(STAGE_IN)] eq ".v"} {
  read_verilog $::env(STAGE_IN)
  link_design $::env(DESIGN)
} else {
  read_db $::env(STAGE_IN)
}

# Read the constraints, counting the port budgets from the built tree once there is one
# The port budgets count from the register nearest the mean clock arrival, which is chosen as the
# constraints are read, so a stage that times extracted wires may read them after its parasitics
# (defer_constraints), as sign-off does.
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
source $platform_dir/setRC.tcl
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
  }
}
if {![info exists ::defer_constraints]} {
  read_constraints
}
set_dont_use $dont_use_cells

# Run a hook of the router's own, where the tool folder holds one
proc run_hook {name} {
  set hook tools/hooks/$name.tcl
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  }
}
run_hook open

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
