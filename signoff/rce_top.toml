include = "signoff/rce_top.limits.toml"
design = "designs/rce_top.json"

[files]
synth = "build/rce_top/1_synth.v"
odb = "build/rce_top/6_final.odb"
gds = "build/rce_top/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/rce_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rce_top.sdc"]
vars = { MODE = "shift" }

[[mode]]
name = "mbist"
sdc = ["constraints/rce_top.sdc"]
vars = { MODE = "mbist" }

# memories and the hardened bank
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after placement"

[power]
workload = "test=peak"
