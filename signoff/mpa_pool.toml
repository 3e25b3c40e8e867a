# Pool top level

include = "signoff/mpa_pool.limits.toml"
design = "designs/mpa_pool.json"
patience = 3

[files]
synth = "build/mpa_pool/1_synth.v"
def = "build/mpa_pool/final.def"
gds = "build/mpa_pool/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "mpa_slice"
lef = "build/mpa_slice/mpa_slice.lef"
gds = "build/mpa_slice/final.gds"
lib = { slow = "build/mpa_slice/mpa_slice_SS.lib", typical = "build/mpa_slice/mpa_slice_TT.lib", fast = "build/mpa_slice/mpa_slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by place after global placement"

[[mode]]
name = "func"
sdc = ["constraints/mpa_pool.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mpa_pool.shift.sdc"]

# Scan ports carry no data outside shift, so their functional budget is nominal.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
