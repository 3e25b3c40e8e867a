# Synthesis

# Inputs come from the make include: the top, its RTL files, the layout SDC and the output folder.
set top $::env(DESIGN)
set rtl_files $::env(RTL_FILES)
set sdc_file $::env(SDC_FILE)
set out_dir $::env(OUT_DIR)
source flow/common/platform.tcl

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, macros last because the first library sets the units
foreach lib [corner_libs SS] {
  read_liberty $lib
}
foreach lib $macro_libs {
  read_liberty $lib
}

# Read the hardened blocks' timing views, when the level has any
if {[info exists ::env(SYNTH_BLOCK_LIBS)]} {
  foreach lib $::env(SYNTH_BLOCK_LIBS) {
    read_liberty $lib
  }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set_dont_use $dont_use_cells

# Keep every register of the RTL under its own name and polarity, so the sign-off RTL check can
# pair them. Constant and equal registers would otherwise be dropped or joined.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Read the design
read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Build
synthesize -effort high
report_results > $out_dir/1_synth.results.txt
report_cell_usage > $out_dir/1_synth.cells.txt
report_checks -path_count 20 > $out_dir/1_synth.paths.txt
report_estimate -path_count 4 > $out_dir/1_synth.estimate.txt
write_netlist $out_dir/1_synth.v
