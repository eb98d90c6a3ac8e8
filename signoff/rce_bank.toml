include = ["signoff/rce_bank.limits.toml", "signoff/rce_bank.$workload.toml"]
design = "designs/rce_bank.json"
# a large design: every tool's time-out is multiplied
patience = 3

# The workload of the power and IR checks: peak (the sign-off one), quarter
# or idle, each with its [power] table in signoff/rce_bank.WORKLOAD.toml.
[vars]
workload = "peak"

[files]
synth = "build/rce_bank/1_synth.v"
odb = "build/rce_bank/6_final.odb"
gds = "build/rce_bank/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/rce_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rce_bank.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rce_bank.sdc"]

# memories
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

# the top's stream macros, needed where the bank is tested in place
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after placement"

# port budgets of the bank (the project's own)
[[timing.port]]
name = "bist_*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.876]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.6]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.876]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
