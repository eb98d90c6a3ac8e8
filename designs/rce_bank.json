{
 "top": "rce_bank",
 "files": [
  "rtl/rce_pkg.sv",
  "rtl/rce_bank.sv",
  "rtl/rce_bank_compare.sv",
  "rtl/rce_bank_issue.sv",
  "rtl/rce_bank_response.sv",
  "rtl/rce_bank_update.sv",
  "rtl/rce_pft.sv",
  "rtl/rce_plru.sv",
  "rtl/rce_sram_256x128.sv",
  "rtl/rce_sram_64x28.sv",
  "rtl/rce_clock_gate.sv",
  "rtl/rce_sync.sv",
  "rtl/rce_reset_sync.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "rce_tb",
  "files": [
   "rtl/rce_counters.sv",
   "rtl/rce_dispatch.sv",
   "rtl/rce_fifo.sv",
   "rtl/rce_fread_q.sv",
   "rtl/rce_host_if.sv",
   "rtl/rce_host_queue.sv",
   "rtl/rce_mbist.sv",
   "rtl/rce_prefetch.sv",
   "rtl/rce_regs.sv",
   "rtl/rce_regs_ahb.sv",
   "rtl/rce_resp_merge.sv",
   "rtl/rce_sram_64x256.sv",
   "rtl/rce_stream.sv",
   "rtl/rce_stream_update.sv",
   "rtl/rce_top.sv",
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
  "instance": "dut.u_bank0",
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
  "fakeram7_64x28"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/rce_bank.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}