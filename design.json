{
  "top": "ldc",
  "files": [
    "rtl/ldc_sync.sv",
    "rtl/ldc_reset_sync.sv",
    "rtl/ldc_clock_gate.sv",
    "rtl/ldc_sram_256x256.sv",
    "rtl/ldc_sram_256x64.sv",
    "rtl/ldc_ring.sv",
    "rtl/ldc_config.sv",
    "rtl/ldc_frame_ctrl.sv",
    "rtl/ldc_axi_master.sv",
    "rtl/ldc_mesh.sv",
    "rtl/ldc_tile_tags.sv",
    "rtl/ldc_walker.sv",
    "rtl/ldc_decoder.sv",
    "rtl/ldc_fill.sv",
    "rtl/ldc_lane.sv",
    "rtl/ldc_sample_file.sv",
    "rtl/ldc_blender.sv",
    "rtl/ldc_pixel_out.sv",
    "rtl/ldc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    }
  ],
  "bench": {
    "top": "ldc_tb",
    "files": [
      "tb/ldc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=hits",
      "+test=workload",
      "+test=workload_offset",
      "+test=standby",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=errors",
      "+test=edges",
      "+test=frames",
      "+test=ring",
      "+test=skew",
      "+test=stalls"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ldc_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/ldc_func.sdc"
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
