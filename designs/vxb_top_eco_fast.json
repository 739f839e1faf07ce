{
  "top": "vxb_top",
  "files": [
    "build/eco/src/rtl/vxb_pkg.sv",
    "build/eco/src/rtl/lane/vxb_bank_grant.sv",
    "build/eco/src/rtl/lane/vxb_chunk_address.sv",
    "build/eco/src/rtl/lane/vxb_credit_source.sv",
    "build/eco/src/rtl/lane/vxb_dest_write.sv",
    "build/eco/src/rtl/lane/vxb_gated_fifo.sv",
    "build/eco/src/rtl/lane/vxb_gather_plan.sv",
    "build/eco/src/rtl/lane/vxb_index_address.sv",
    "build/eco/src/rtl/lane/vxb_index_unit.sv",
    "build/eco/src/rtl/lane/vxb_lane.sv",
    "build/eco/src/rtl/lane/vxb_operand_ports.sv",
    "build/eco/src/rtl/lane/vxb_queue_wait.sv",
    "build/eco/src/rtl/lane/vxb_request_queue.sv",
    "build/eco/src/rtl/lane/vxb_response_out.sv",
    "build/eco/src/rtl/lane/vxb_word_pending.sv",
    "build/eco/src/rtl/top/vxb_credit_counter.sv",
    "build/eco/src/rtl/top/vxb_req_xbar.sv",
    "build/eco/src/rtl/top/vxb_rr_arbiter.sv",
    "build/eco/src/rtl/top/vxb_rsp_buffer.sv",
    "build/eco/src/rtl/top/vxb_rsp_xbar.sv",
    "build/eco/src/rtl/top/vxb_sequencer.sv",
    "build/eco/src/rtl/top/vxb_top_counters.sv",
    "build/eco/src/rtl/top/vxb_xbar_stage.sv",
    "build/eco/src/rtl/vxb_bank.sv",
    "build/eco/src/rtl/vxb_clock_gate.sv",
    "build/eco/src/rtl/vxb_fifo.sv",
    "build/eco/src/rtl/vxb_lane_pair.sv",
    "build/eco/src/rtl/vxb_reset_sync.sv",
    "build/eco/src/rtl/vxb_ring_node.sv",
    "build/eco/src/rtl/vxb_rsp_ram.sv",
    "build/eco/src/rtl/vxb_sync.sv",
    "build/eco/src/rtl/vxb_top.sv",
    "build/eco/src/rtl/models/fakeram_256x64.sv",
    "build/eco/src/rtl/models/fakeregfile_32x46.sv"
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
      "build/eco/src/tb/vxb_ref_pkg.sv",
      "build/eco/src/tb/vxb_tb_if.sv",
      "build/eco/src/tb/vxb_env_pkg.sv",
      "build/eco/src/tb/vxb_tests_pkg.sv",
      "build/eco/src/tb/vxb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=gather+stale_tail+reuse",
      "+test=reserved+immediate",
      "+test=dependent+interlock",
      "+test=traffic+starvation",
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
  "model": "build/eco/src/tb/vxb_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_32x46",
    "vxb_lane_pair"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vxb_top/stages.mk",
    "sdc": [
      "constraints/vxb_top.func_fast.sdc",
      "constraints/vxb_top.shift.sdc"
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
