# Pool slice, scan shift mode

source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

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

# The block macros have only a typical view, so they take twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Port budgets
# The tester's 3 ns each way holds for every port while the chains shift.
set inside [at_mean_arrival clk]
set input_ports [all_inputs -no_clocks]
set output_ports [all_outputs]
set_input_delay {*}$inside -max 3000 $input_ports
set_input_delay {*}$inside -min 0 $input_ports
set_output_delay {*}$inside -max 3000 $output_ports
set_output_delay {*}$inside -min 0 $output_ports
