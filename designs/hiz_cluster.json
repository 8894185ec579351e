{
  "top": "hiz_cluster",
  "files": [
    "rtl/hiz_pkg.sv",
    "rtl/hiz_slice_pkg.sv",
    "rtl/hiz_clock_gate.sv",
    "rtl/hiz_cluster.sv",
    "rtl/hiz_ram.sv",
    "rtl/hiz_regfile.sv",
    "rtl/hiz_reset_reg.sv",
    "rtl/hiz_slice.sv",
    "rtl/hiz_slice_cache.sv",
    "rtl/hiz_slice_config.sv",
    "rtl/hiz_slice_decide.sv",
    "rtl/hiz_slice_intake.sv",
    "rtl/hiz_slice_lookup.sv",
    "rtl/hiz_slice_pending.sv",
    "rtl/hiz_slice_plane.sv",
    "rtl/hiz_slice_service.sv",
    "rtl/hiz_slice_update.sv",
    "rtl/hiz_top_axi_slave.sv",
    "rtl/hiz_top_backing.sv",
    "rtl/hiz_top_bank_busy.sv",
    "rtl/hiz_top_cpl_router.sv",
    "rtl/hiz_top_crossbar.sv",
    "rtl/hiz_top_flush.sv",
    "rtl/hiz_top_gate_ctrl.sv",
    "rtl/hiz_top_input.sv",
    "rtl/hiz_top_l2.sv",
    "rtl/hiz_top_outputs.sv",
    "rtl/hiz_top_regfile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "hiz_cluster_tb",
    "files": [
      "tb/hiz_ref_pkg.sv",
      "tb/hiz_scoreboard_pkg.sv",
      "tb/hiz_traffic_pkg.sv",
      "tb/hiz_axi_master.sv",
      "tb/hiz_l2_model.sv",
      "tb/hiz_quad_driver.sv",
      "tb/hiz_rmw_model.sv",
      "tb/hiz_shader_monitor.sv",
      "tb/hiz_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=quarter",
      "+test=mixed +then=l2_fill",
      "+test=reset_start",
      "+test=same_tile",
      "+test=ambiguous",
      "+test=bundle",
      "+test=core_reset +then=credit_edge",
      "+test=flush +then=stray_cpl",
      "+test=axi_reset",
      "+test=decision"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/hiz_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "hiz_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hiz_cluster.tcl",
    "sdc": [
      "constraints/hiz_cluster.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
