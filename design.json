{
  "top": "etretat_hdr",
  "files": [
    "rtl/hdr_pkg.sv",
    "rtl/hdr_clock_gate.sv",
    "rtl/hdr_clock_mux.sv",
    "rtl/hdr_clock_divider.sv",
    "rtl/hdr_reset_sync.sv",
    "rtl/hdr_sram_256x32.sv",
    "rtl/hdr_sram_512x64.sv",
    "rtl/hdr_axi_slave.sv",
    "rtl/hdr_regs.sv",
    "rtl/hdr_table_port.sv",
    "rtl/hdr_frame_timing.sv",
    "rtl/hdr_linearize.sv",
    "rtl/hdr_merge.sv",
    "rtl/hdr_splat.sv",
    "rtl/hdr_blur.sv",
    "rtl/hdr_slice.sv",
    "rtl/hdr_compress.sv",
    "rtl/etretat_hdr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.142, "target_ns": 8.695},
    {"port": "scan_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "rst_axi_n", "active": "low", "sync": true}],
  "bench": {
    "top": "etretat_hdr_tb",
    "files": ["tb/hdr_model_pkg.sv", "tb/etretat_hdr_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mute_reload,wide,long_lines",
      "+test=extremes,bin_edges",
      "+test=blanking,hblank_break",
      "+test=geometry,stray_lines +phase=1",
      "+test=tables,short_lines,mute_frames +phase=1",
      "+test=axi,early_sof,sof_eol,mute_registers",
      "+test=reset_core,reset_broken,mute_cut",
      "+test=reset_axi,bad_geometry,mute_resets +phase=1",
      "+test=reset_sweep,restart_short_frame +phase=1",
      "+test=grid_timing,last_line_gap +phase=1",
      "+test=scan,restart"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/hdr_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/etretat_hdr_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
