{
  "top": "vxb_lane_pair",
  "files": [
    "rtl/vxb_pkg.sv",
    "rtl/lane/vxb_bank_grant.sv",
    "rtl/lane/vxb_chunk_address.sv",
    "rtl/lane/vxb_credit_source.sv",
    "rtl/lane/vxb_dest_write.sv",
    "rtl/lane/vxb_gated_fifo.sv",
    "rtl/lane/vxb_gather_plan.sv",
    "rtl/lane/vxb_index_address.sv",
    "rtl/lane/vxb_index_unit.sv",
    "rtl/lane/vxb_lane.sv",
    "rtl/lane/vxb_operand_ports.sv",
    "rtl/lane/vxb_request_queue.sv",
    "rtl/lane/vxb_response_out.sv",
    "rtl/lane/vxb_word_pending.sv",
    "rtl/vxb_bank.sv",
    "rtl/vxb_clock_gate.sv",
    "rtl/vxb_fifo.sv",
    "rtl/vxb_lane_pair.sv",
    "rtl/vxb_reset_sync.sv",
    "rtl/vxb_ring_node.sv",
    "rtl/vxb_sync.sv",
    "rtl/models/fakeram_256x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_ring",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vxb_tb",
    "files": [
      "rtl/top/vxb_credit_counter.sv",
      "rtl/top/vxb_req_xbar.sv",
      "rtl/top/vxb_rr_arbiter.sv",
      "rtl/top/vxb_rsp_buffer.sv",
      "rtl/top/vxb_rsp_xbar.sv",
      "rtl/top/vxb_sequencer.sv",
      "rtl/top/vxb_top_counters.sv",
      "rtl/top/vxb_xbar_stage.sv",
      "rtl/vxb_rsp_ram.sv",
      "rtl/vxb_top.sv",
      "rtl/models/fakeregfile_32x46.sv",
      "tb/vxb_ref_pkg.sv",
      "tb/vxb_tb_if.sv",
      "tb/vxb_env_pkg.sv",
      "tb/vxb_tests_pkg.sv",
      "tb/vxb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_pair0",
    "plusargs": [
      "+test=gather+stale_tail+reuse",
      "+test=reserved+immediate",
      "+test=dependent+interlock",
      "+test=traffic",
      "+test=ring+pair_count",
      "+test=core_reset+ring_reset+pair_reset",
      "+test=latency+identity64",
      "+test=workload",
      "+test=phase_rate+stream",
      "+test=layout+reshuffle",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/vxb_ref_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vxb_lane_pair.func_fast.sdc",
      "constraints/vxb_lane_pair.shift.sdc"
    ]
  },
  "goal": {
    "figure": "gather_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
