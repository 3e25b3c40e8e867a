# Pool top level, scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 25 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk cfg_clk}]

# Scan enable is held high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The block macros have only a typical view, so they take twice the derate of the cells. They are
# seen only in flat timing, since the slice abstract hides them, so the derate is set where they are.
if {[llength [get_lib_cells -quiet */fakeram_256x64]]} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
}

# Register port crossing
# The clocks stay asynchronous while the chains shift, and each chain stays in one clock, so the
# crossing keeps the functional bound of one clk period and drops hold as there.
set_max_delay 740 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 740 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# Reset pins
# rst_n and cfg_rst_n are asserted without regard to either clock and enter only the first stage of
# their reset synchronisers. Bound their wires to one clk period and drop hold, which a
# synchroniser's first stage does not need.
set_max_delay 740 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Port budgets
# The tester's 3 ns each way holds for every port while the chains shift. The register port and
# chain 23 belong to cfg_clk, the rest to clk.
set core [at_mean_arrival clk]
set host [at_mean_arrival cfg_clk]
set host_inputs [get_ports {reg_* scan_in[23]} -filter "direction == input"]
set host_outputs [get_ports {reg_* scan_out[23]} -filter "direction == output"]
set core_inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_name $port]
  if {$name ni {rst_n cfg_rst_n scan_in[23]} && ![string match reg_* $name]} {
    lappend core_inputs $port
  }
}
set core_outputs {}
foreach port [all_outputs] {
  set name [get_name $port]
  if {$name ne "scan_out\[23\]" && ![string match reg_* $name]} {
    lappend core_outputs $port
  }
}
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$host -max 3000 $host_inputs
set_input_delay {*}$host -min 0 $host_inputs
set_output_delay {*}$host -max 3000 $host_outputs
set_output_delay {*}$host -min 0 $host_outputs
