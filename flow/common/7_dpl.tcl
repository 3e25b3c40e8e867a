# Repair and detailed placement

source flow/common/open.tcl

# Buffer the ports, repair slew, load and fanout, and legalize
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# Repair setup on the legal placement, then the limits that sizing broke
estimate_parasitics -placement
repair_timing -setup
repair_design
detailed_placement
optimize_mirroring
check_placement

save_stage
report_stage
