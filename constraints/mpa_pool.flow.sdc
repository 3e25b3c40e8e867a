# Pool top level, layout constraints

# Take the functional constraints and free scan_en. A clock gate whose test enable is held high
# passes no edge in the timer, and held low it hides the shift paths, so with either value the
# hold repair at the chain ends and slice boundaries would be skipped.
source [file join [file dirname [info script]] mpa_pool.func.sdc]
unset_case_analysis [get_ports scan_en]

# scan_en switches only between shift and capture, at the shift clock of 10 ns, and sign-off holds
# it constant in both modes. Bound its wires to that period rather than the core clock's, so that
# the tree to the northern slices' scan_en pins, over 400 um from the pin, is built and repaired
# for slew and load, while no repair chases the 200 ps that the slices' view asks at those pins.
set_max_delay 10000 -from [get_ports scan_en]

# Hold the clock gates' test enables low, so that the timer checks their enables as it does in
# functional mode. scan_en itself stays free for the shift paths.
set_case_analysis 0 [get_pins -quiet *clock_gate*/SE]

# write_valid enables the write lane's input gate copies, and sign-off reads that enable arriving
# later than this timer does, and it missed by 15 ps at SS on the spine floorplan. Here it is due 30 ps
# earlier, so that repair leaves that much more on its paths.
set_input_delay {*}$core -max 400 [get_ports write_valid]

# write_ready leaves from the core reset synchroniser, whose clock leaf shares only the first
# levels of the tree with the registers near the mean arrival, and which of those registers the
# port budgets count from differs between sessions. The flat timing counts from one whose clock
# pessimism removal on this path is 39 ps less than in the layout's timer. Once the tree is built,
# the port is due 30 ps earlier here, so that repair leaves that much more on it. Before the tree
# it stays as it is, since the repair it brought then changed the tree and the slices' budgets.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_output_delay {*}$core -max 400 [get_ports write_ready]
}
