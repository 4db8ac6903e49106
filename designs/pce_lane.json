{
 "top": "pce_lane",
 "files": [
  "rtl/pce_pkg.sv",
  "rtl/pce_clock_gate.sv",
  "rtl/pce_cull_decision.sv",
  "rtl/pce_edge_vectors.sv",
  "rtl/pce_lane.sv",
  "rtl/pce_mul25.sv",
  "rtl/pce_position_cache.sv",
  "rtl/pce_tri_queue.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.943,
   "target_ns": 0.943
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "pce_tb",
  "files": [
   "rtl/pce_pkg.sv",
   "rtl/pce_assembly.sv",
   "rtl/pce_axi_master.sv",
   "rtl/pce_back.sv",
   "rtl/pce_distributor.sv",
   "rtl/pce_draw_fifo.sv",
   "rtl/pce_front.sv",
   "rtl/pce_idx_input.sv",
   "rtl/pce_lane_queue.sv",
   "rtl/pce_packer.sv",
   "rtl/pce_prefix_sum.sv",
   "rtl/pce_range_check.sv",
   "rtl/pce_reset_pipe.sv",
   "rtl/pce_result_fifo.sv",
   "rtl/pce_staging.sv",
   "rtl/pce_top.sv",
   "rtl/pce_tri_span.sv",
   "rtl/pce_vertex_pipe.sv",
   "tb/pce_tb_pkg.sv",
   "tb/pce_tb_idx_source.sv",
   "tb/pce_tb_vtx_source.sv",
   "tb/pce_tb_axi_slave.sv",
   "tb/pce_tb_scoreboard.sv",
   "tb/pce_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases"
  ],
  "timescale": "1ns/1ps",
  "seconds": 40,
  "instance": "dut.u_lane0",
  "plusargs": [
   "+test=workload",
   "+test=index32 +seed=3",
   "+test=cull",
   "+test=alignment",
   "+test=window",
   "+test=boundary",
   "+test=empty_open",
   "+test=axi",
   "+test=reset",
   "+test=random +seed=1",
   "+test=random +seed=2 +rounds=2",
   "+test=model +case=back_to_back,boundary_4k,cull_modes,dropped,errors,grid16,grid32,index_sizes,last_beat,random,residency,short_draws,test_order,vertex_stream,workload"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/pce_model.py",
 "macros": [
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/pce_lane/settings.tcl",
  "sdc": [
   "constraints/pce_lane.sdc"
  ]
 },
 "goal": {
  "figure": "cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
