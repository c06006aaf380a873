{
  "top": "chives_dbf",
  "files": [
    "rtl/chives_pkg.sv",
    "rtl/clk_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/rst_sync.sv",
    "rtl/sram_ckpt.sv",
    "rtl/sram_step.sv",
    "rtl/dlb_stage.sv",
    "rtl/ring_cdc.sv",
    "rtl/ring_node.sv",
    "rtl/tap_ctrl.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/smp_stage.sv",
    "rtl/rot_lane.sv",
    "rtl/mac_lane.sv",
    "rtl/beam_tree.sv",
    "rtl/out_round.sv",
    "rtl/coef_mem.sv",
    "rtl/chives_dbf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tap_tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chives_dbf_tb",
    "files": [
      "tb/chives_dbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stall +seed=1",
      "+test=sets",
      "+test=short",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_min +seed=1",
      "+test=ring",
      "+test=tap",
      "+test=bist"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/chives_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "subcarrier_rate_mps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
