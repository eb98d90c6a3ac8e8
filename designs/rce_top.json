{
 "top": "rce_top",
 "files": [
  "rtl/rce_pkg.sv",
  "rtl/rce_bank.sv",
  "rtl/rce_bank_compare.sv",
  "rtl/rce_bank_issue.sv",
  "rtl/rce_bank_response.sv",
  "rtl/rce_bank_update.sv",
  "rtl/rce_clock_gate.sv",
  "rtl/rce_counters.sv",
  "rtl/rce_dispatch.sv",
  "rtl/rce_fifo.sv",
  "rtl/rce_fread_q.sv",
  "rtl/rce_host_if.sv",
  "rtl/rce_host_queue.sv",
  "rtl/rce_mbist.sv",
  "rtl/rce_pft.sv",
  "rtl/rce_plru.sv",
  "rtl/rce_prefetch.sv",
  "rtl/rce_regs.sv",
  "rtl/rce_regs_ahb.sv",
  "rtl/rce_reset_reg.sv",
  "rtl/rce_reset_sync.sv",
  "rtl/rce_resp_merge.sv",
  "rtl/rce_sram_256x128.sv",
  "rtl/rce_sram_64x256.sv",
  "rtl/rce_sram_64x28.sv",
  "rtl/rce_stream.sv",
  "rtl/rce_stream_update.sv",
  "rtl/rce_sync.sv",
  "rtl/rce_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "hclk",
   "period_ns": 2.5,
   "target_ns": 2.5
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "rce_tb",
  "files": [
   "tb/rce_tb_fault_pkg.sv",
   "tb/rce_tb_model_pkg.sv",
   "tb/rce_tb_sb_pkg.sv",
   "tb/rce_tb_ahb_master.sv",
   "tb/rce_tb_ahb_check.sv",
   "tb/rce_tb_handshake_check.sv",
   "tb/rce_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=directed",
   "+test=random",
   "+test=fullrate",
   "+test=sequential",
   "+test=streams",
   "+test=quarter",
   "+test=idle",
   "+test=peak",
   "+test=mbist",
   "+test=ahb",
   "+test=resets"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/rce_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram7_64x28",
  "fakeram7_64x256",
  "rce_bank"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/rce_top.sdc"
  ]
 },
 "goal": {
  "figure": "bench_min_lookups_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
