{
  "top": "rohcd",
  "files": [
    "rtl/common/rohcd_pkg.sv",
    "rtl/common/rohcd_bist_march.sv",
    "rtl/common/rohcd_clock_gate.sv",
    "rtl/common/rohcd_reset_sync.sv",
    "rtl/common/rohcd_rf_64x64.sv",
    "rtl/common/rohcd_sram_256x128.sv",
    "rtl/common/rohcd_sram_256x256.sv",
    "rtl/common/rohcd_sram_256x64.sv",
    "rtl/common/rohcd_sync.sv",
    "rtl/lane/rohcd_lane_pkg.sv",
    "rtl/lane/rohcd_lane.sv",
    "rtl/lane/rohcd_lane_candidate.sv",
    "rtl/lane/rohcd_lane_common.sv",
    "rtl/lane/rohcd_lane_context.sv",
    "rtl/lane/rohcd_lane_control.sv",
    "rtl/lane/rohcd_lane_crc_term.sv",
    "rtl/lane/rohcd_lane_divider.sv",
    "rtl/lane/rohcd_lane_feedback.sv",
    "rtl/lane/rohcd_lane_front.sv",
    "rtl/lane/rohcd_lane_input.sv",
    "rtl/lane/rohcd_lane_parse_ir.sv",
    "rtl/lane/rohcd_lane_parse_uo.sv",
    "rtl/lane/rohcd_lane_queue.sv",
    "rtl/lane/rohcd_lane_rebuild.sv",
    "rtl/lane/rohcd_lane_registers.sv",
    "rtl/lane/rohcd_lane_select.sv",
    "rtl/lane/rohcd_lane_select_adder.sv",
    "rtl/lane/rohcd_lane_uo_fields.sv",
    "rtl/top/rohcd.sv",
    "rtl/top/rohcd_async_fifo.sv",
    "rtl/top/rohcd_egress.sv",
    "rtl/top/rohcd_egress_join.sv",
    "rtl/top/rohcd_feedback_builder.sv",
    "rtl/top/rohcd_ingress.sv",
    "rtl/top/rohcd_ingress_input.sv",
    "rtl/top/rohcd_order_fifo.sv",
    "rtl/top/rohcd_payload_buffer.sv",
    "rtl/top/rohcd_reset_control.sv",
    "rtl/top/rohcd_ring_bridge.sv",
    "rtl/top/rohcd_ring_shell.sv",
    "rtl/top/rohcd_row_bus.sv",
    "rtl/top/rohcd_tag_fifo.sv",
    "rtl/top/rohcd_top_bist.sv",
    "rtl/top/rohcd_top_node.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "rohcd_tb",
    "files": [
      "tb/top/rohcd_tb_egress.sv",
      "tb/top/rohcd_tb_feedback.sv",
      "tb/top/rohcd_tb_hold_check.sv",
      "tb/top/rohcd_tb_ingress.sv",
      "tb/top/rohcd_tb_ring.sv",
      "tb/rohcd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=ir_row",
      "+test=latency",
      "+test=order",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+5",
      "+test=bist",
      "+test=bist_fault +fakeram7_256x256_stuck_bit=200 +fakeram7_256x256_stuck_word=100",
      "+test=registers",
      "+test=errors",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rohcd_model/__init__.py",
  "macros": [
    "rohcd_lane",
    "fakeram7_256x256",
    "fakeregfile_64x64",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rohcd.cfg.tcl",
    "sdc": [
      "flow/sdc/rohcd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_packet_interval_cycles",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
