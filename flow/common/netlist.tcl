# Netlist of a stage

source flow/common/open.tcl

# Leave out the taps, which carry no logic
write_verilog -remove_cells [list $tap_cell] $::env(STAGE_OUT).v
