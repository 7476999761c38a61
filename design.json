{
  "top": "inr_slice",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/acc_macro.sv",
    "rtl/undo_macro.sv",
    "rtl/acc_buffer.sv",
    "rtl/bf16_round.sv",
    "rtl/context_table.sv",
    "rtl/drain.sv",
    "rtl/fp32_lane.sv",
    "rtl/hazard_ctrl.sv",
    "rtl/inr_slice.sv",
    "rtl/lane_pair.sv",
    "rtl/reg_bridge.sv",
    "rtl/reg_file.sv",
    "rtl/rx_ingress.sv",
    "rtl/tx_egress.sv",
    "rtl/undo_log.sv"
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
      "tb/tb_inr_slice.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=crc_rollback",
      "+test=forwarding",
      "+test=lanes_values",
      "+test=backpressure",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=reset_min",
      "+test=contexts",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/inr_model.py",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": "rtl/macros/fakeregfile_128x64.sv"
    },
    {
      "name": "fakeram_256x128",
      "model": "rtl/macros/fakeram_256x128.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
