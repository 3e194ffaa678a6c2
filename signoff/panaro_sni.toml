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

[[goal]]
figure = "bench_bist_cycles"
max = 12000
