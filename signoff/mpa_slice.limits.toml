# Pool slice (hardened partition, eight instances of one abstract)
kind = "block"
kit = "asap7"
cells = 36000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# 2.5% shared as 2.0% top and 0.5% slice
[limits]
ir_drop_pct = 0.5

# drop and power at SS, 0.63 V, 100 C, the corner of every target; idle figure on every macro,
# and the Liberty's clock energy carries an access
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 0.1

# Outline at the specification's start utilization of 62%: sixteen macros of 16.72 by 42 um
# (11,235.84 um2) and 3,401.75 um2 of standard cells at RTL freeze, over 0.62
[[goal]]
figure = "die_area_um2"
max = 23610
