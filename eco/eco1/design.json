{
  "top": "inr_slice",
  "files": [
    "build/eco1/tree/rtl/sync_2ff.sv",
    "build/eco1/tree/rtl/clock_gate.sv",
    "build/eco1/tree/rtl/acc_macro.sv",
    "build/eco1/tree/rtl/undo_macro.sv",
    "build/eco1/tree/rtl/acc_buffer.sv",
    "build/eco1/tree/rtl/bf16_round.sv",
    "build/eco1/tree/rtl/context_table.sv",
    "build/eco1/tree/rtl/drain.sv",
    "build/eco1/tree/rtl/fp32_lane.sv",
    "build/eco1/tree/rtl/hazard_ctrl.sv",
    "build/eco1/tree/rtl/inr_slice.sv",
    "build/eco1/tree/rtl/lane_pair.sv",
    "build/eco1/tree/rtl/reg_bridge.sv",
    "build/eco1/tree/rtl/reg_file.sv",
    "build/eco1/tree/rtl/rx_ingress.sv",
    "build/eco1/tree/rtl/tx_egress.sv",
    "build/eco1/tree/rtl/tx_stall_counter.sv",
    "build/eco1/tree/rtl/undo_log.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_inr_slice",
    "files": [
      "build/eco1/tree/tb/tb_inr_slice.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/tree/tests/cases"
    ],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco1/tree/tests/cases",
      "+test=partial +cases=build/eco1/tree/tests/cases",
      "+test=idle +cases=build/eco1/tree/tests/cases",
      "+test=crc_rollback +cases=build/eco1/tree/tests/cases",
      "+test=forwarding +cases=build/eco1/tree/tests/cases",
      "+test=lanes_values +cases=build/eco1/tree/tests/cases",
      "+test=backpressure_rev2 +cases=build/eco1/tree/tests/cases",
      "+test=core_reset_rev2 +cases=build/eco1/tree/tests/cases",
      "+test=cfg_reset +cases=build/eco1/tree/tests/cases",
      "+test=reset_min +cases=build/eco1/tree/tests/cases",
      "+test=contexts +cases=build/eco1/tree/tests/cases",
      "+test=random +seed=1 +cases=build/eco1/tree/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco1/tree/model/inr_model.py",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": "build/eco1/tree/rtl/macros/fakeregfile_128x64.sv"
    },
    {
      "name": "fakeram_256x128",
      "model": "build/eco1/tree/rtl/macros/fakeram_256x128.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "build/eco1/tree/constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
