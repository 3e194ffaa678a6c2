include = "signoff/panaro_sni.limits.toml"
design = "designs/panaro_sni.json"
patience = 4

[files]
synth = "build/panaro_sni/synth.v"
def = "build/panaro_sni/final.def"
gds = "build/panaro_sni/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/panaro_sni/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/panaro_sni/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/panaro_sni/shift.sdc"]

[[macro]]
name = "sni_lane"
lef = "build/sni_lane/sni_lane.lef"
gds = "build/sni_lane/final.gds"
lib = { slow = "build/sni_lane/sni_lane_slow.lib", typical = "build/sni_lane/sni_lane_typical.lib", fast = "build/sni_lane/sni_lane_fast.lib" }

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by location after the first placement"

# scan ports outside shift mode, gated by scan_en low; the segment stream's budgets
[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.355]

# scan stitching puts a lockup latch where a top chain passes from one clock's flops to the other's
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between the core clock's and the fabric clock's flops of a top chain, open in the low phase so that shift has no hold race"

# AHB-Lite inputs that the slave ignores by its interface
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hburst", "hprot"]
reason = "transfers are 32 bits wide, so the low address bits are ignored; SEQ and NONSEQ are treated alike; burst and protection are ignored (Panaro-SNI interface, Registers)"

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

# clock-domain crossings between the fabric and core clocks (Panaro-SNI specification, Registers and crossing)
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
modes = ["func", "mbist"]
reason = "each reset pin is asserted asynchronously and released through the two-flop synchronizer of the clock it resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_rst.u_core_reset_sync.held"]
reason = "the released core reset, a level, crosses into the fabric clock through a two-flop synchronizer so that the core state register reports it"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.xfer_req", "u_regs.xfer_ack"]
reason = "request and acknowledge of the four-phase handshake that carries a register access between the fabric and core clocks"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.xfer_addr", "u_ahb.xfer_write", "u_ahb.xfer_wdata"]
reason = "held by the fabric side from before the request rises until the acknowledge is seen, and taken by the core side only once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.xfer_rdata"]
reason = "written by the core side before the acknowledge rises and held until the request falls, and taken by the fabric side only once the synchronized acknowledge is high"
