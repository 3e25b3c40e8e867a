# Global placement

source flow/common/open.tcl

# Apply the level's placement regions
if {[file exists $::env(LEVEL_DIR)/regions.tcl]} {
  source $::env(LEVEL_DIR)/regions.tcl
}

global_placement -timing_driven -density $placement_density -random_seed 1

save_stage
report_stage
