{
 "top": "gae",
 "files": [
  "rtl/gae_schedule_pkg.sv",
  "rtl/gae.sv",
  "rtl/gae_reset_sync.sv",
  "rtl/gae_sync.sv",
  "rtl/gae_clock_gate.sv",
  "rtl/gae_apb.sv",
  "rtl/gae_regs.sv",
  "rtl/gae_frame.sv",
  "rtl/gae_pair_input.sv",
  "rtl/gae_map_loader.sv",
  "rtl/gae_map_store.sv",
  "rtl/gae_sram_256x128.sv",
  "rtl/gae_sram_256x34.sv",
  "rtl/gae_datapath.sv",
  "rtl/gae_slot_ring.sv",
  "rtl/gae_multiplier.sv",
  "rtl/gae_value_chain.sv",
  "rtl/gae_round.sv",
  "rtl/gae_normalize.sv",
  "rtl/gae_seed_table.sv",
  "rtl/gae_align_lane.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.889,
   "target_ns": 0.889
  },
  {
   "port": "apb_pclk",
   "period_ns": 10,
   "target_ns": 10
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "apb_presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "gae_tb",
  "files": [
   "tb/gae_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases",
   "doc/schedule_table.rst"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=frames",
   "+test=map",
   "+test=corner",
   "+test=short,end_pending,end_after_tlast",
   "+test=readout",
   "+test=long",
   "+test=registers",
   "+test=reset_core,reset_edge",
   "+test=reset_apb",
   "+test=reset_both",
   "+test=reset_random +seed=1 +verilator+rand+reset+2 +verilator+seed+1"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/gae_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram7_256x34"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
