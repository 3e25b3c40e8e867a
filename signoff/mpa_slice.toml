# Pool slice

include = ["signoff/mpa_slice.limits.toml", "signoff/mpa_slice.landing.toml"]
design = "designs/mpa_slice.json"

[files]
synth = "build/mpa_slice/1_synth.v"
def = "build/mpa_slice/final.def"
gds = "build/mpa_slice/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by place after global placement"

# Port budgets
# The slice's budgets follow from the top floorplan and are not locked. The integration notes
# derive them (Budgets at the slice boundary), and the functional SDC gives the same figures. Each
# row gives the least and the most time outside the slice, counted from the mean clock arrival at
# its registers.
[[timing.port]]
name = "lookup*_key"
modes = ["func"]
input_ns = [-0.010, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lookup*_row"
modes = ["func"]
input_ns = [-0.010, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "write_data*"
modes = ["func"]
input_ns = [-0.010, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "write_row*"
modes = ["func"]
input_ns = [-0.010, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The valids and block numbers feed the slice's grant decode, so they have less time outside.
[[timing.port]]
name = "lookup*_valid"
modes = ["func"]
input_ns = [-0.010, 0.245]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lookup*_block"
modes = ["func"]
input_ns = [-0.010, 0.245]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "write_valid"
modes = ["func"]
input_ns = [-0.010, 0.245]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "write_block*"
modes = ["func"]
input_ns = [-0.010, 0.245]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The clock enable meets the entry gate at the root of the tree.
[[timing.port]]
name = "clock_enable"
modes = ["func"]
input_ns = [-0.010, 0.235]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reset"
modes = ["func"]
input_ns = [-0.010, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "result*"
modes = ["func"]
output_ns = [-0.020, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan ports carry no data outside shift, and scan_en is held low in the functional mode.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.010, 0.340]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.025, 0.340]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.100]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/mpa_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mpa_slice.shift.sdc"]

# Coverage exclusions

[[coverage.exclude]]
module = "mpa_pkg"
text = ["data_position(int index)", "position < 2 ** HAMMING_BITS", "(position & (position - 1)) != 0", "count == index"]
reason = "data_position is called only to set the localparam POSITION in mpa_secded_correct, so it runs at elaboration and never in simulation"
