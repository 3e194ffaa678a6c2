include = "signoff/sni_lane.limits.toml"
design = "designs/sni_lane.json"
patience = 3

[files]
synth = "build/sni_lane/synth.v"
def = "build/sni_lane/final.def"
gds = "build/sni_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sni_lane/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/sni_lane/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sni_lane/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# the top's macros, for the top-level testbench that tests the lane where it stands
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by location after the first placement"

# port budgets from the top floorplan's wire lengths, derived in the specification
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8
[[timing.port]]
name = "core_rst_n"
modes = ["shift"]
input_ns = [0.0, 4.3]
driver = "BUFx4_ASAP7_75t_L"
[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_L"
[[timing.port]]
name = "disp_*"
input_ns = [0.0, 0.15]
output_ns = [0.0, 0.10]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.15]
output_ns = [0.0, 0.10]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8
[[timing.port]]
name = "res_*"
input_ns = [0.0, 0.20]
output_ns = [0.0, 0.15]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 15
[[timing.port]]
name = "slot_free*"
input_ns = [0.0, 0.20]
driver = "BUFx4_ASAP7_75t_L"
[[timing.port]]
name = "lreg_*"
input_ns = [0.0, 0.20]
output_ns = [0.0, 0.15]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 15
[[timing.port]]
name = "bist_*"
input_ns = [0.0, 0.20]
output_ns = [0.0, 0.15]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 15
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"

[[goal]]
figure = "bench_bist_cycles"
max = 12000
