{
  "top": "arauca_gv",
  "files": [
    "rtl/agv_sync.sv",
    "rtl/agv_reset_sync.sv",
    "rtl/agv_clock_gate.sv",
    "rtl/agv_bist_collar.sv",
    "rtl/agv_bank.sv",
    "rtl/agv_ram32.sv",
    "rtl/agv_scratch.sv",
    "rtl/agv_fwb_stage.sv",
    "rtl/agv_ahb.sv",
    "rtl/agv_bist.sv",
    "rtl/agv_tap.sv",
    "rtl/agv_fma.sv",
    "rtl/agv_solver_seed.sv",
    "rtl/agv_solver.sv",
    "rtl/agv_stop_table.sv",
    "rtl/agv_load.sv",
    "rtl/agv_sampler.sv",
    "rtl/agv_lane.sv",
    "rtl/agv_tracker.sv",
    "rtl/agv_ctrl.sv",
    "rtl/arauca_gv.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "tck",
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
      "port": "fab_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "arauca_gv_tb",
    "files": [
      "tb/agv_model_pkg.sv",
      "tb/arauca_gv_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=homography",
      "+test=small_sets",
      "+test=resets",
      "+test=ahb",
      "+test=bist_tap",
      "+test=degenerate",
      "+test=collinear",
      "+test=bist_faults"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/agv_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/arauca_gv.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_match",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}