include = ["signoff/rce_top.limits.toml", "signoff/rce_top.bumps.toml"]
design = "designs/rce_top.json"
# a large design: every tool's time-out is multiplied
patience = 3

[files]
synth = "build/rce_top/1_synth.v"
odb = "build/rce_top/6_final.odb"
gds = "build/rce_top/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/rce_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rce_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rce_top.sdc"]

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
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
# The stream macros count at the 3.0 mW estimate for IR: their Liberty power
# in the peak run is 2.547 mW each (trial R of route-4), so 0.453 mW is added
# to each. The banks count at their own run's power.
macro_mw.fakeram7_64x256 = 0.453

[[macro]]
name = "rce_bank"
lef = "build/rce_bank/rce_bank.lef"
gds = "build/rce_bank/6_final.gds"
lib = { slow = "build/rce_bank/rce_bank_ss.lib", typical = "build/rce_bank/rce_bank_tt.lib", fast = "build/rce_bank/rce_bank_ff.lib" }

# test ports: 40% of the core clock's period (the project's own)
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.4444]
output_ns = [0.0, 0.4444]

[[timing.port]]
name = "mbist_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.4444]
output_ns = [0.0, 0.4444]

[[timing.port]]
name = "test_mode"
modes = ["func", "mbist"]
input_ns = [0.0, 0.4444]

# shift mode: test ports at 40% of 10 ns, functional ports as in func
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
