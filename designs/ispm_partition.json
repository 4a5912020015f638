{
 "top": "ispm_partition",
 "files": [
  "rtl/common/ispm_clock_gate.sv",
  "rtl/common/ispm_sram_256x128.sv",
  "rtl/partition/ispm_bank.sv",
  "rtl/partition/ispm_bank_arbiter.sv",
  "rtl/partition/ispm_fill_buffer.sv",
  "rtl/partition/ispm_loop_buffer.sv",
  "rtl/partition/ispm_partition.sv",
  "rtl/partition/ispm_prefetch_buffer.sv",
  "rtl/partition/ispm_prefetcher.sv"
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
   "rtl/top/ispm_fill_decoder.sv",
   "rtl/top/ispm_fill_distribution.sv",
   "rtl/top/ispm_request_crossbar.sv",
   "rtl/top/ispm_reset_pipeline.sv",
   "rtl/top/ispm_return_crossbar.sv",
   "rtl/top/ispm_top.sv",
   "tb/ispm_ref_model.sv",
   "tb/ispm_tb.sv"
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
   "+test=random +seed=2"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "tb/ispm_ref_model.sv",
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
