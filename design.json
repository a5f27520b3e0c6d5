{
 "top": "besra_tc",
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
  "rtl/besra_tile.v",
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
  "rtl/besra_tc.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "clk_fabric",
   "period_ns": 2.0,
   "target_ns": 2.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_fabric_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "besra_tc_tb",
  "files": [
   "tb/besra_tc_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=formats",
   "+test=vsweep",
   "+test=backpressure",
   "+test=holdsweep",
   "+test=reset_core",
   "+test=reset_fabric",
   "+test=reset_both",
   "+test=axi",
   "+test=flags",
   "+test=flags_reset"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/besra_model.py",
 "macros": [
  "fakeram_256x64",
  "besra_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/besra_tc/setup.tcl",
  "sdc": [
   "flow/besra_tc/func.sdc"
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
