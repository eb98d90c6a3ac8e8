include = ["signoff/rce_top.limits.toml", "signoff/rce_top.bumps.toml", "signoff/rce_top.$workload.toml"]
design = "designs/rce_top.json"
# a large design: every tool's time-out is multiplied
patience = 3

# The workload of the power and IR checks: peak (the sign-off one), quarter
# or idle, each with its [power] table in signoff/rce_top.WORKLOAD.toml.
# Each bank copy counts with the power of a bank run: the one that
# bank_report names (that run's report.json), or when it is empty the best
# bank run under build/signoff. A run at another workload names the bank's
# run at that workload.
[vars]
workload = "peak"
bank_report = ""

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
model = ["tb/models/fakeram_256x128.v"]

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

# clock and reset crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.meta_reg"]
reason = "core reset: rce_reset_sync passes both its fall and its rise through two flops on clk, so the registers see either edge two clk edges later and clk must run while rst_n is low; in test mode the flops are bypassed"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_en"]
to = ["u_mbist_en_sync.meta_reg"]
reason = "test pin, asynchronous to clk"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_loaded_reg", "mbist_done_reg", "mbist_fail_reg", "ready_reg", "status_busy_reg",
  "u_core_reset_sync.sync_reg"]
to = ["u_regs.u_ahb.u_status_sync.meta*"]
reason = "status bits read over AHB, each a level that changes rarely"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_request_reg", "u_regs.snapshot_request_reg", "u_regs.bist_request_reg"]
to = ["u_regs.u_request_sync.meta*"]
reason = "four-phase request from the AHB side"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_acknowledge_reg", "u_regs.snapshot_acknowledge_reg", "u_regs.bist_acknowledge_reg"]
to = ["u_regs.u_ahb.u_acknowledge_sync.meta*"]
reason = "acknowledge of the four-phase request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_pf_en_reg", "u_regs.held_pf_dist*", "u_regs.held_pf_conf*", "u_regs.held_window*"]
reason = "held on the AHB side while the configuration request is high; loaded on clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.count_snapshot*"]
reason = "held on clk after the snapshot request; AHB reads them only once the synchronized acknowledge has fallen, and they stay still through a core reset until the initialization ends"

# AHB inputs that no register reads
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[13]",
  "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]",
  "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]",
  "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]",
  "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]",
  "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "NONSEQ and SEQ transfers are handled alike, and no register field lies in write-data bits 6, 7 or 13 to 31"

[[macro]]
name = "rce_bank"
lef = "build/rce_bank/rce_bank.lef"
gds = "build/rce_bank/6_final.gds"
lib = { slow = "build/rce_bank/rce_bank_ss.lib", typical = "build/rce_bank/rce_bank_tt.lib", fast = "build/rce_bank/rce_bank_ff.lib" }
report = "$bank_report"

# hresetn is released synchronously to hclk (AHB-Lite), so it has the AHB
# inputs' budget (the project's own)
[[timing.port]]
name = "hresetn"
modes = ["func", "mbist"]
input_ns = [0.0, 1.25]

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

# shift mode: the clocks run at 10 ns and the test ports get 40% of that
# period; the functional ports and hresetn keep their func figures (the
# project's own)
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "mbist_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "lookup_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "resp_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "winv_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "fread_*"
modes = ["shift"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "hresetn"
modes = ["shift"]
input_ns = [0.0, 1.25]
