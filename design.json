{
  "top": "axm_demod",
  "files": [
    "rtl/axm_pkg.sv",
    "rtl/axm_tables_pkg.sv",
    "rtl/constellation_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux_test.sv",
    "rtl/clock_mux_glitchfree.sv",
    "rtl/sram_sp_512x32.sv",
    "rtl/sram_sp_512x64.sv",
    "rtl/sram_tp_512x32.sv",
    "rtl/clock_reset.sv",
    "rtl/reg_port.sv",
    "rtl/csr.sv",
    "rtl/burst_writer.sv",
    "rtl/burst_buffer.sv",
    "rtl/pilot_correlator.sv",
    "rtl/symbol_accumulator.sv",
    "rtl/param_fifo.sv",
    "rtl/serial_divider.sv",
    "rtl/radius_scale_stage.sv",
    "rtl/serial_sqrt.sv",
    "rtl/vectoring_unit.sv",
    "rtl/decibel_unit.sv",
    "rtl/sine_cosine_table.sv",
    "rtl/uw_derotator.sv",
    "rtl/angle_snr_stage.sv",
    "rtl/estimator.sv",
    "rtl/context_ctrl.sv",
    "rtl/rate_ctrl.sv",
    "rtl/equalizer.sv",
    "rtl/slicer.sv",
    "rtl/phase_tracker.sv",
    "rtl/point_scaler.sv",
    "rtl/point_builder.sv",
    "rtl/point_table.sv",
    "rtl/distance_unit.sv",
    "rtl/minimum_search.sv",
    "rtl/demapper.sv",
    "rtl/llr_packer.sv",
    "rtl/descriptor_fifo.sv",
    "rtl/output_fifo_write.sv",
    "rtl/output_fifo_read.sv",
    "rtl/output_buffer.sv",
    "rtl/axm_demod.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_a", "period_ns": 8.5106, "target_ns": 8.5106},
    {"port": "clk_b", "period_ns": 10.6383, "target_ns": 10.6383},
    {"port": "dec_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "reg_clk", "period_ns": 40.0, "target_ns": 40.0},
    {"port": "scan_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_dec_n", "active": "low", "sync": false},
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "axm_tb",
    "files": [
      "model/axm_model_pkg.sv",
      "tb/axm_tb_pkg.sv",
      "tb/axm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=short_bursts",
      "+test=modulations",
      "+test=framing",
      "+test=backpressure",
      "+test=host",
      "+test=frequency_offsets,ring_offsets",
      "+test=requests",
      "+test=reset_core,reset_port",
      "+test=reset_dec",
      "+test=reset_reg,reset_windows",
      "+test=plan_switch"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/axm_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/axm_demod/setup.tcl", "sdc": ["constraints/plan_a.sdc"]},
  "goal": {"figure": "bench_cycles_per_ksym", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
