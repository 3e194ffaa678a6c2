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

# coverage exclusions, each with its reason
[[coverage.exclude]]
module = "sni_bist"
text = ["default: code = 8'b0_0_0_00_00_0;"]
reason = "the march table lists every step and operation that the controller sequences, so its default is never selected"

[[coverage.exclude]]
module = "sni_bist"
text = ["if (index < DATA_BITS && index < int'(MACRO_DATA_BITS[i*10 +: 10])) begin"]
reason = "every macro of a controller is as wide as the controller (64 bits in a lane, 256 at the top), so no compared bit lies beyond a macro's width"

[[coverage.exclude]]
module = "sni_lane_regs"
text = ["end else if (sum[32]) begin", "count[i] <= '1;"]
reason = "a lane counter saturates only after 2^32 events, over 3.8 s of traffic at the core clock"
