{
  "top": "pepino_qpv",
  "files": [
    "rtl/qpv_pkg.sv",
    "rtl/droop_temp_sensor.sv",
    "rtl/pepino_qpv.sv",
    "rtl/qpv_budget.sv",
    "rtl/qpv_budget_capcheck.sv",
    "rtl/qpv_budget_engine.sv",
    "rtl/qpv_budget_hash.sv",
    "rtl/qpv_budget_lookup.sv",
    "rtl/qpv_budget_partner.sv",
    "rtl/qpv_clock_gate.sv",
    "rtl/qpv_commit_ring.sv",
    "rtl/qpv_core_config.sv",
    "rtl/qpv_core_read.sv",
    "rtl/qpv_counters.sv",
    "rtl/qpv_delay_line.sv",
    "rtl/qpv_egress.sv",
    "rtl/qpv_ingress.sv",
    "rtl/qpv_lane.sv",
    "rtl/qpv_lane_extract.sv",
    "rtl/qpv_lane_message.sv",
    "rtl/qpv_lane_result.sv",
    "rtl/qpv_lane_window.sv",
    "rtl/qpv_ready_control.sv",
    "rtl/qpv_reset_sync.sv",
    "rtl/qpv_result_merge.sv",
    "rtl/qpv_ring_node.sv",
    "rtl/qpv_sensor_if.sv",
    "rtl/qpv_shadow_regs.sv",
    "rtl/qpv_siphash_round.sv",
    "rtl/qpv_siphash_unit.sv",
    "rtl/qpv_sram_128x64.sv",
    "rtl/qpv_sram_64x64.sv",
    "rtl/qpv_sync.sv",
    "rtl/qpv_time_base.sv",
    "rtl/qpv_trunk.sv",
    "rtl/qpv_verdict.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "pepino_qpv_tb",
    "files": [
      "tb/qpv_sensor_pkg.sv",
      "tb/pepino_qpv_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=minsize",
      "+test=key_rotation",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=charges",
      "+test=table_fill",
      "+test=idle_wrap",
      "+test=protocols",
      "+test=malformed",
      "+test=ring_config",
      "+test=flood"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/qpv_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "droop_temp_sensor",
    "qpv_lane",
    "qpv_budget"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/pepino_qpv_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
