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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by location after the first placement"

[[goal]]
figure = "bench_bist_cycles"
max = 12000
