{
 "top": "rop_slice",
 "files": [
  "rtl/common/rop_bank.v",
  "rtl/common/rop_clock_gate.v",
  "rtl/common/rop_reset_sync.v",
  "rtl/common/rop_sync.v",
  "rtl/slice/rop_blend_table.v",
  "rtl/slice/rop_blender.v",
  "rtl/slice/rop_input_buffer.v",
  "rtl/slice/rop_lane.v",
  "rtl/slice/rop_output_fifo.v",
  "rtl/slice/rop_resolve.v",
  "rtl/slice/rop_slice.v",
  "rtl/slice/rop_tile_control.v",
  "rtl/slice/rop_valid_bits.v"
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
  "top": "rop_tb",
  "files": [
   "rtl/top/rop_async_fifo.v",
   "rtl/top/rop_axi_master.v",
   "rtl/top/rop_core_registers.v",
   "rtl/top/rop_descriptor_queue.v",
   "rtl/top/rop_distributor.v",
   "rtl/top/rop_fragment_input.v",
   "rtl/top/rop_link_stage.v",
   "rtl/top/rop_merge.v",
   "rtl/top/rop_receive_fifo.v",
   "rtl/top/rop_register_ring.v",
   "rtl/top/rop_ring_node.v",
   "rtl/top/rop_ring_register.v",
   "rtl/top/rop_status_sync.v",
   "rtl/top/rop_top.v",
   "model/rop_model.sv",
   "tb/rop_bench_pkg.sv",
   "tb/rop_scoreboard_pkg.sv",
   "tb/rop_frag_driver.sv",
   "tb/rop_axi_slave.sv",
   "tb/rop_ring_host.sv",
   "tb/rop_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=blend",
   "+test=same_pixel",
   "+test=formats",
   "+test=one_slice",
   "+test=ring",
   "+test=axi",
   "+test=reset_core",
   "+test=reset_ring",
   "+test=reset_both",
   "+test=latency",
   "+test=workload",
   "+test=random +seed=1"
  ],
  "timescale": "1ns/1ps",
  "instance": "dut.u_slice0"
 },
 "spec": "doc/spec.rst",
 "model": "model/rop_model.sv",
 "macros": ["fakeram7_128x64"],
 "platform": "asap7",
 "flow": {
  "config": "flow/rop_slice/config.mk",
  "sdc": [
   "constraints/rop_slice.sdc"
  ]
 },
 "goal": {
  "figure": "bench_samples_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}