{
  "top": "chives_dbf",
  "files": [
    "build/chives_dbf_lowpower/src/rtl/chives_pkg.sv",
    "build/chives_dbf_lowpower/src/rtl/clk_gate.sv",
    "build/chives_dbf_lowpower/src/rtl/sync_2ff.sv",
    "build/chives_dbf_lowpower/src/rtl/rst_sync.sv",
    "build/chives_dbf_lowpower/src/rtl/sram_ckpt.sv",
    "build/chives_dbf_lowpower/src/rtl/sram_step.sv",
    "build/chives_dbf_lowpower/src/rtl/dlb_stage.sv",
    "build/chives_dbf_lowpower/src/rtl/ring_cdc.sv",
    "build/chives_dbf_lowpower/src/rtl/ring_node.sv",
    "build/chives_dbf_lowpower/src/rtl/tap_ctrl.sv",
    "build/chives_dbf_lowpower/src/rtl/mbist_ctrl.sv",
    "build/chives_dbf_lowpower/src/rtl/smp_stage.sv",
    "build/chives_dbf_lowpower/src/rtl/rot_lane.sv",
    "build/chives_dbf_lowpower/src/rtl/mac_lane.sv",
    "build/chives_dbf_lowpower/src/rtl/beam_tree.sv",
    "build/chives_dbf_lowpower/src/rtl/out_round.sv",
    "build/chives_dbf_lowpower/src/rtl/coef_mem.sv",
    "build/chives_dbf_lowpower/src/rtl/chives_dbf.sv"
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
      "build/chives_dbf_lowpower/src/tb/chives_dbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/chives_dbf_overflow/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stall +seed=1",
      "+test=sets",
      "+test=short",
      "+test=overflow +next=errors",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_min +seed=1",
      "+test=ring",
      "+test=tap",
      "+test=bist",
      "+test=fullscale"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/chives_dbf_overflow/src/model/chives_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "lowpower/lowpower.mk",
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
