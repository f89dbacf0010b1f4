{
 "top": "l2t_slice",
 "files": [
  "rtl/best_of_four.sv",
  "rtl/best_of_halves.sv",
  "rtl/calorimeter_pipe.sv",
  "rtl/chamber_pipe.sv",
  "rtl/clock_gate.sv",
  "rtl/cluster_engine.sv",
  "rtl/cluster_queue.sv",
  "rtl/cluster_regfile.sv",
  "rtl/cluster_select.sv",
  "rtl/collector.sv",
  "rtl/config_regs.sv",
  "rtl/ev_receiver.sv",
  "rtl/event_timer.sv",
  "rtl/mac_lane.sv",
  "rtl/match_unit.sv",
  "rtl/max_test.sv",
  "rtl/network.sv",
  "rtl/object_builder.sv",
  "rtl/object_sorter.sv",
  "rtl/record_tx.sv",
  "rtl/reset_sync.sv",
  "rtl/ring_bridge.sv",
  "rtl/ring_node.sv",
  "rtl/sram_256x32.sv",
  "rtl/sram_64x64.sv",
  "rtl/sync_2ff.sv",
  "rtl/l2t_slice.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 7.5,
   "target_ns": 7.5
  },
  {
   "port": "ring_clk",
   "period_ns": 50,
   "target_ns": 50
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "l2t_tb",
  "files": [
   "model/l2t_model_pkg.sv",
   "tb/l2t_stimulus_pkg.sv",
   "tb/l2t_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=events",
   "+test=events +seed=2",
   "+test=workload",
   "+test=framing",
   "+test=core_reset",
   "+test=ring_reset",
   "+test=ring +ring_ns=50",
   "+test=matching",
   "+test=matching +seed=2"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/l2t_model_pkg.sv",
 "macros": [
  "RM_IHPSG13_1P_64x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/l2t_slice.flow.sdc"
  ]
 },
 "goal": {
  "figure": "latency_excess_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "H1 Level 2 DDB2 intelligent preprocessing",
   "H1 neural network trigger"
  ]
 }
}
