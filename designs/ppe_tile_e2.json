{
 "top": "ppe_tile",
 "files": [
  "build/e2/src/rtl/ppe_sram_256x128.sv",
  "build/e2/src/rtl/ppe_sram_64x256.sv",
  "build/e2/src/rtl/ppe_regfile_64x64.sv",
  "build/e2/src/rtl/ppe_clock_gate.sv",
  "build/e2/src/rtl/ppe_metal_revision.sv",
  "build/e2/src/rtl/ppe_reset_sync.sv",
  "build/e2/src/rtl/ppe_ifetch.sv",
  "build/e2/src/rtl/ppe_csr.sv",
  "build/e2/src/rtl/ppe_axil_slave.sv",
  "build/e2/src/rtl/ppe_lookup.sv",
  "build/e2/src/rtl/ppe_ingress.sv",
  "build/e2/src/rtl/ppe_egress.sv",
  "build/e2/src/rtl/ppe_branch.sv",
  "build/e2/src/rtl/ppe_datapath.sv",
  "build/e2/src/rtl/ppe_sched.sv",
  "build/e2/src/rtl/ppe_engine.sv",
  "build/e2/src/rtl/ppe_tile.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.176,
   "target_ns": 1.176
  },
  {
   "port": "lite_clk",
   "period_ns": 2.352,
   "target_ns": 2.352
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "lite_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "ppe_tile_tb",
  "files": [
   "build/e2/src/tb/ppe_tb_pkg.sv",
   "build/e2/src/tb/ppe_model_pkg.sv",
   "build/e2/src/tb/ppe_programs_pkg.sv",
   "build/e2/src/tb/ppe_tile_tb.sv"
  ],
  "inc": [
   "build/e2/src/tb"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=conflict",
   "+test=axil",
   "+test=core_reset",
   "+test=lite_reset",
   "+test=first_access",
   "+test=hazards",
   "+test=uneven",
   "+test=egress_full",
   "+test=framing"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "build/e2/src/tb/ppe_model_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram7_64x256",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "build/e2/src/flow/settings.tcl",
  "sdc": [
   "build/e2/src/constraints/ppe_tile.func.sdc"
  ]
 },
 "goal": {
  "figure": "engine_cycles_per_packet",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
