# Pool slice, functional mode

source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period 740 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Scan enable is held low in functional mode, which opens every scan flop's data input and leaves
# the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]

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
# Each budget is the time outside the slice, counted from the mean clock arrival at its registers,
# as the integration notes derive it from the top floorplan (Budgets at the slice boundary). A
# station flip-flop of the slice's own beside its pins drives each input, and each output goes to
# an RM register that stands toward the merge chain north of it.
set inside [at_mean_arrival clk]

# Requests and writes
# The key, row and write data go straight into the PI registers. The valids and block numbers feed
# the grant decode before PI, so they keep 245 ps outside. Every input may change 10 ps before the
# registers' mean clock, since the station's flip-flops beside the pins have almost no wire to them.
set data_ports [get_ports {lookup*_key* lookup*_row* write_data* write_row* reset}]
set_input_delay {*}$inside -max 320 $data_ports
set_input_delay {*}$inside -min -10 $data_ports
set select_ports [get_ports {lookup*_valid lookup*_block* write_valid write_block*}]
set_input_delay {*}$inside -max 245 $select_ports
set_input_delay {*}$inside -min -10 $select_ports

# Clock enable
# The enable meets the entry gate at the root of the slice's tree, about 300 ps ahead of the
# registers, and the gate takes about 100 ps of setup at SS.
set_input_delay {*}$inside -max 235 [get_ports clock_enable]
set_input_delay {*}$inside -min -10 [get_ports clock_enable]

# Results
# The RM registers may be clocked after the slice's registers, so the results hold 20 ps past the
# mean clock.
set_output_delay {*}$inside -max 380 [get_ports result*]
set_output_delay {*}$inside -min -20 [get_ports result*]

# Scan ports
# Outside shift the chains carry no data: a scan input is read only while scan_en is high, and
# scan_en is held low. The chain ports keep 340 ps outside the slice in the functional mode, where
# the top's hold buffers for the shift mode may stand on their wires, which bounds their paths by
# the period and keeps their hold checks. scan_en keeps a nominal 100 ps.
set_input_delay {*}$inside -max 100 [get_ports scan_en]
set_input_delay {*}$inside -min 0 [get_ports scan_en]
set_input_delay {*}$inside -max 340 [get_ports scan_in*]
set_input_delay {*}$inside -min -10 [get_ports scan_in*]
set_output_delay {*}$inside -max 340 [get_ports scan_out*]
set_output_delay {*}$inside -min -25 [get_ports scan_out*]
