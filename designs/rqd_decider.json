{
  "top": "rqd_decider",
  "files": [
    "rtl/rqd_pkg.sv",
    "rtl/rqd_decider.sv",
    "rtl/rqd_decider_action.sv",
    "rtl/rqd_decider_code.sv",
    "rtl/rqd_decider_evaluate.sv",
    "rtl/rqd_decider_intake.sv",
    "rtl/rqd_decider_multiply.sv",
    "rtl/rqd_decider_score.sv",
    "rtl/rqd_decider_select.sv",
    "rtl/rqd_decider_tables.sv",
    "rtl/rqd_decider_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9697,
      "target_ns": 0.9697
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rqd_tb",
    "files": [
      "rtl/rqd_pkg.sv",
      "rtl/rqd_clock_gate.sv",
      "rtl/rqd_config_port.sv",
      "rtl/rqd_crossbar_slice.sv",
      "rtl/rqd_feed_input.sv",
      "rtl/rqd_gate_control.sv",
      "rtl/rqd_lane.sv",
      "rtl/rqd_lane_clear.sv",
      "rtl/rqd_lane_code.sv",
      "rtl/rqd_lane_rmw.sv",
      "rtl/rqd_lane_rules.sv",
      "rtl/rqd_lane_sender.sv",
      "rtl/rqd_lane_state.sv",
      "rtl/rqd_replay_control.sv",
      "rtl/rqd_reset_control.sv",
      "rtl/rqd_reset_sync.sv",
      "rtl/rqd_ring.sv",
      "rtl/rqd_ring_node_config.sv",
      "rtl/rqd_ring_node_status.sv",
      "rtl/rqd_sram_1r1w_128x64.sv",
      "rtl/rqd_status.sv",
      "rtl/rqd_sync.sv",
      "rtl/rqd_top.sv",
      "rtl/rqd_update_arbiter.sv",
      "model/rqd_model_pkg.sv",
      "tb/rqd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=resets",
      "+test=transfer",
      "+test=stall",
      "+test=sequences",
      "+test=burst",
      "+test=wake",
      "+test=cold +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=cold +first=both +seed=3 +verilator+rand+reset+2 +verilator+seed+3"
    ],
    "instance": "dut.u_decider"
  },
  "spec": "doc/specification.rst",
  "model": "model/rqd_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rqd_decider/config.mk",
    "sdc": [
      "constraints/rqd_decider.sdc"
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