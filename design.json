{
  "top": "bimini_top",
  "files": [
    "rtl/bimini_pkg.sv",
    "rtl/spine/bimini_spine_pkg.sv",
    "rtl/common/bimini_clock_gate.sv",
    "rtl/common/bimini_bank_ram.sv",
    "rtl/common/bimini_left_ram.sv",
    "rtl/common/bimini_hypothesis_ram.sv",
    "rtl/slice/bimini_warp.sv",
    "rtl/slice/bimini_read_aligner.sv",
    "rtl/slice/bimini_cost_lane.sv",
    "rtl/slice/bimini_cost_array.sv",
    "rtl/slice/bimini_selector.sv",
    "rtl/slice/bimini_bank_loader.sv",
    "rtl/slice/bimini_hypothesis_rows.sv",
    "rtl/slice/bimini_tile_control.sv",
    "rtl/slice/bimini_slice.sv",
    "rtl/common/bimini_sync.sv",
    "rtl/spine/bimini_reset_sync.sv",
    "rtl/spine/bimini_reset_pipeline.sv",
    "rtl/spine/bimini_register_port.sv",
    "rtl/spine/bimini_registers.sv",
    "rtl/spine/bimini_band_sequencer.sv",
    "rtl/spine/bimini_feature_feed.sv",
    "rtl/spine/bimini_hypothesis_split.sv",
    "rtl/spine/bimini_hypothesis_merge.sv",
    "rtl/bimini_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bimini_tb",
    "files": [
      "tb/bimini_scene_pkg.sv",
      "tb/bimini_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=init",
      "+test=stalls",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=config_writes",
      "+test=borders_clamps",
      "+test=tall",
      "+test=shapes",
      "+test=odd_packing",
      "+test=registers",
      "+test=meet"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/bimini_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_128x64",
    "bimini_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bimini_top.mk",
    "sdc": [
      "constraints/bimini_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
