# Pool top level, functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 740 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 25 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk cfg_clk}]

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

# The block macros have only a typical view, so they take twice the derate of the cells. They are
# seen only in flat timing, since the slice abstract hides them, so the derate is set where they are.
if {[llength [get_lib_cells -quiet */fakeram_256x64]]} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
}

# Register port crossing
# The register port hands its request and acknowledge across as four-phase levels through two-flop
# synchronisers, and address, write data and read data wait held until the other side has seen the
# level. Bound each direction to one clk period so a held word settles before the level that
# qualifies it leaves its synchroniser, and drop hold, which a held word does not need.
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

# Request and write ports
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 330 [get_ports lookup*]
set_input_delay {*}$core -min 0 [get_ports lookup*]
set write_inputs [get_ports write_* -filter "direction == input"]
set_input_delay {*}$core -max 370 $write_inputs
set_input_delay {*}$core -min 0 $write_inputs
set_output_delay {*}$core -max 370 [get_ports write_ready]
set_output_delay {*}$core -min 0 [get_ports write_ready]

# Result ports
set_output_delay {*}$core -max 300 [get_ports result*]
set_output_delay {*}$core -min 0 [get_ports result*]

# Register port
set host [at_mean_arrival cfg_clk]
set_input_delay {*}$host -max 2500 [get_ports reg_* -filter "direction == input"]
set_input_delay {*}$host -min 0 [get_ports reg_* -filter "direction == input"]
set_output_delay {*}$host -max 2500 [get_ports reg_* -filter "direction == output"]
set_output_delay {*}$host -min 0 [get_ports reg_* -filter "direction == output"]

# Scan ports
# Outside shift the chains carry no data: a scan input is read only while scan_en is high. The scan
# ports keep a nominal 100 ps outside the pool, which bounds their paths by the period and keeps
# their hold checks. Chain 23 shifts in cfg_clk and the others in clk.
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_scan_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 100 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 100 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$host -max 100 [get_ports {scan_in[23]}]
set_input_delay {*}$host -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$host -max 100 [get_ports {scan_out[23]}]
set_output_delay {*}$host -min 0 [get_ports {scan_out[23]}]
