{
 "top": "besra_tile",
 "files": [
  "rtl/besra_tile_add_align.v",
  "rtl/besra_tile_add_round.v",
  "rtl/besra_tile_align.v",
  "rtl/besra_tile_block_sum.v",
  "rtl/besra_tile_compress.v",
  "rtl/besra_tile_count.v",
  "rtl/besra_tile_csa.v",
  "rtl/besra_tile_decode.v",
  "rtl/besra_tile_leading_zeros.v",
  "rtl/besra_tile_maximum.v",
  "rtl/besra_tile_normalize.v",
  "rtl/besra_tile_product.v",
  "rtl/besra_tile.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 1.0,
   "target_ns": 1.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "besra_tc_tb",
  "files": [
   "rtl/besra_reset_sync.v",
   "rtl/besra_clock_gate.v",
   "rtl/besra_bank.v",
   "rtl/besra_tc_control.v",
   "rtl/besra_tc_drain.v",
   "rtl/besra_tc_fifo.v",
   "rtl/besra_tc_fill.v",
   "rtl/besra_tc_gating.v",
   "rtl/besra_tc_ingress.v",
   "rtl/besra_tc_issue.v",
   "rtl/besra_tc_regs.v",
   "rtl/besra_tc_reset.v",
   "rtl/besra_tc_sched.v",
   "rtl/besra_tc_xbar.v",
   "rtl/besra_tc.v",
   "tb/besra_tc_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_tile_0",
  "plusargs": [
   "+test=workload",
   "+test=formats",
   "+test=vsweep",
   "+test=backpressure",
   "+test=holdsweep",
   "+test=reset_core",
   "+test=reset_fabric",
   "+test=reset_both",
   "+test=axi"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/besra_model.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/besra_tile/setup.tcl",
  "sdc": [
   "flow/besra_tile/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_vectors_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
