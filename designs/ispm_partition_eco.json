{
 "top": "ispm_partition",
 "files": [
  "build/eco_src/rtl/common/ispm_clock_gate.sv",
  "build/eco_src/rtl/common/ispm_sram_256x128.sv",
  "build/eco_src/rtl/partition/ispm_bank.sv",
  "build/eco_src/rtl/partition/ispm_bank_arbiter.sv",
  "build/eco_src/rtl/partition/ispm_fill_buffer.sv",
  "build/eco_src/rtl/partition/ispm_loop_buffer.sv",
  "build/eco_src/rtl/partition/ispm_partition.sv",
  "build/eco_src/rtl/partition/ispm_prefetch_buffer.sv",
  "build/eco_src/rtl/partition/ispm_prefetcher.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.176,
   "target_ns": 1.176
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "ispm_tb",
  "files": [
   "build/eco_src/rtl/top/ispm_fill_decoder.sv",
   "build/eco_src/rtl/top/ispm_fill_distribution.sv",
   "build/eco_src/rtl/top/ispm_request_crossbar.sv",
   "build/eco_src/rtl/top/ispm_reset_pipeline.sv",
   "build/eco_src/rtl/top/ispm_return_crossbar.sv",
   "build/eco_src/rtl/top/ispm_top.sv",
   "build/eco_src/tb/ispm_ref_model.sv",
   "build/eco_src/tb/ispm_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_partition0",
  "plusargs": [
   "+test=workload",
   "+test=loop",
   "+test=latency",
   "+test=conflict",
   "+test=fill",
   "+test=reset",
   "+test=range",
   "+test=ready",
   "+test=redirect",
   "+test=lbdisable",
   "+test=random +seed=1",
   "+test=fill_starve"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "build/eco_src/doc/specification.rst",
 "model": "build/eco_src/tb/ispm_ref_model.sv",
 "macros": [
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/partition/config.mk",
  "sdc": [
   "constraints/ispm_partition.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
