{
  "top": "puffin_ptr",
  "files": [
    "rtl/puffin_pkg.sv",
    "rtl/puffin_clock_gate.sv",
    "rtl/puffin_sync.sv",
    "rtl/puffin_sync_free.sv",
    "rtl/puffin_reset_control.sv",
    "rtl/puffin_ingress_fifo.sv",
    "rtl/puffin_packet_parser.sv",
    "rtl/puffin_config.sv",
    "rtl/puffin_frame_control.sv",
    "rtl/puffin_tile_writer.sv",
    "rtl/puffin_ray_setup.sv",
    "rtl/puffin_march_lane.sv",
    "rtl/puffin_bank_arbiter.sv",
    "rtl/puffin_elev_bank.sv",
    "rtl/puffin_albedo_bank.sv",
    "rtl/puffin_shader.sv",
    "rtl/puffin_reorder_buffer.sv",
    "rtl/puffin_pixel_port.sv",
    "rtl/puffin_ptr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "fabric_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "puffin_ptr_tb",
    "files": [
      "tb/puffin_ptr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_mid",
      "+test=reset_min +verilator+rand+reset+2",
      "+test=sweep_fabric",
      "+test=sweep_core",
      "+test=reset_stream",
      "+test=reset_stream +test_mode",
      "+test=conflict",
      "+test=tiles",
      "+test=packets",
      "+test=edges +test_mode",
      "+test=shading"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/puffin_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/puffin_ptr_func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
