{
  "top": "pepino_qpv",
  "files": [
    "build/eco/src/rtl/qpv_pkg.sv",
    "build/eco/src/rtl/droop_temp_sensor.sv",
    "build/eco/src/rtl/pepino_qpv.sv",
    "build/eco/src/rtl/qpv_budget.sv",
    "build/eco/src/rtl/qpv_budget_capcheck.sv",
    "build/eco/src/rtl/qpv_budget_engine.sv",
    "build/eco/src/rtl/qpv_budget_hash.sv",
    "build/eco/src/rtl/qpv_budget_lookup.sv",
    "build/eco/src/rtl/qpv_budget_partner.sv",
    "build/eco/src/rtl/qpv_clock_gate.sv",
    "build/eco/src/rtl/qpv_commit_ring.sv",
    "build/eco/src/rtl/qpv_core_config.sv",
    "build/eco/src/rtl/qpv_core_read.sv",
    "build/eco/src/rtl/qpv_counters.sv",
    "build/eco/src/rtl/qpv_delay_line.sv",
    "build/eco/src/rtl/qpv_egress.sv",
    "build/eco/src/rtl/qpv_ingress.sv",
    "build/eco/src/rtl/qpv_lane.sv",
    "build/eco/src/rtl/qpv_lane_extract.sv",
    "build/eco/src/rtl/qpv_lane_message.sv",
    "build/eco/src/rtl/qpv_lane_result.sv",
    "build/eco/src/rtl/qpv_lane_window.sv",
    "build/eco/src/rtl/qpv_ready_control.sv",
    "build/eco/src/rtl/qpv_reset_sync.sv",
    "build/eco/src/rtl/qpv_result_merge.sv",
    "build/eco/src/rtl/qpv_ring_node.sv",
    "build/eco/src/rtl/qpv_sensor_if.sv",
    "build/eco/src/rtl/qpv_shadow_regs.sv",
    "build/eco/src/rtl/qpv_siphash_round.sv",
    "build/eco/src/rtl/qpv_siphash_unit.sv",
    "build/eco/src/rtl/qpv_sram_128x64.sv",
    "build/eco/src/rtl/qpv_sram_64x64.sv",
    "build/eco/src/rtl/qpv_sync.sv",
    "build/eco/src/rtl/qpv_time_base.sv",
    "build/eco/src/rtl/qpv_trunk.sv",
    "build/eco/src/rtl/qpv_verdict.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/eco/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/cases",
      "+test=minsize +cases=build/eco/cases",
      "+test=key_rotation +cases=build/eco/cases",
      "+test=reset_core +cases=build/eco/cases",
      "+test=reset_ring +cases=build/eco/cases",
      "+test=charges +cases=build/eco/cases",
      "+test=table_fill +cases=build/eco/cases",
      "+test=idle_wrap +cases=build/eco/cases",
      "+test=protocols +cases=build/eco/cases",
      "+test=malformed +cases=build/eco/cases",
      "+test=ring_config +cases=build/eco/cases",
      "+test=flood +cases=build/eco/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/qpv_model.py",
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
