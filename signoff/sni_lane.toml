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

# inputs that the lane leaves unread
[[allow]]
what = "unread_input"
names = ["disp_side[55]", "disp_side[58]", "disp_side[59]", "disp_side[60]", "disp_side[61]", "disp_side[62]", "disp_side[63]"]
reason = "the top's stream check judges a beat's last flag and reserved bits before dispatch, and no lane unit uses them"

[[allow]]
what = "unread_input"
names = ["lreg_wdata[16]", "lreg_wdata[17]", "lreg_wdata[18]", "lreg_wdata[19]", "lreg_wdata[20]", "lreg_wdata[21]", "lreg_wdata[22]", "lreg_wdata[23]", "lreg_wdata[24]", "lreg_wdata[25]", "lreg_wdata[26]", "lreg_wdata[27]", "lreg_wdata[28]", "lreg_wdata[29]", "lreg_wdata[30]", "lreg_wdata[31]"]
reason = "the lane's only writable field, IDLE_TIMEOUT, is bits 15:0 of the register map"

[[goal]]
figure = "bench_bist_cycles"
max = 12000

# reordered flows at CONTEXTS / 2 in flight into one lane (Panaro-SNI specification, Contexts)
[[goal]]
figure = "bench_reorder_beats_per_kcycle"
min = 1000

# interleaved in-order flows into one lane, the worst of the reorder run's draws and its padded flows
[[goal]]
figure = "bench_inorder_beats_per_kcycle"
min = 1000

# long names into one lane, the worst of the latency run's draws
[[goal]]
figure = "bench_long_name_beats_per_kcycle"
min = 1000

# in-order flows of 3, 4 and 6 beats, four in flight into one lane, the worst of the reorder run's draws
[[goal]]
figure = "bench_short_flow_beats_per_kcycle"
min = 1000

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
text = ["end else if (sum[32]) begin"]
reason = "BYTES_BELOW and BYTES_BEYOND step by up to 32 a cycle and saturate only after 2^32 / 32 beats (0.12 s at 1.125 GHz), and the event counters only after 2^32 events (3.8 s), far beyond the testbench's runs, which may not preset a counter inside the design. The infrastructure unit bench presets the counters and steps them onto and over 0xFFFFFFFF."
