{
 "top": "orx_channel",
 "files": [
  "rtl/orx_ch_cfg.sv",
  "rtl/orx_ch_code_gen.sv",
  "rtl/orx_ch_corr_bank.sv",
  "rtl/orx_ch_correlator.sv",
  "rtl/orx_ch_dc_agc.sv",
  "rtl/orx_ch_dll.sv",
  "rtl/orx_ch_dump.sv",
  "rtl/orx_ch_integ.sv",
  "rtl/orx_ch_interp.sv",
  "rtl/orx_ch_loop_filter.sv",
  "rtl/orx_ch_nco.sv",
  "rtl/orx_ch_prefix_adder.sv",
  "rtl/orx_ch_reset.sv",
  "rtl/orx_ch_sample_in.sv",
  "rtl/orx_ch_ted.sv",
  "rtl/orx_channel.sv",
  "rtl/orx_clk_gate.sv",
  "rtl/orx_reset_sync.sv",
  "rtl/orx_sram_512x32.sv",
  "rtl/orx_sram_512x64.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_adc",
   "period_ns": 8.333,
   "target_ns": 8.333
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "chan_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "montijo_orx_tb",
  "files": [
   "rtl/montijo_orx.sv",
   "rtl/orx_cfg_cdc.sv",
   "rtl/orx_chan_ctrl.sv",
   "rtl/orx_clk_mux.sv",
   "rtl/orx_cmd_parser.sv",
   "rtl/orx_dump_fifo.sv",
   "rtl/orx_meas_buf.sv",
   "rtl/orx_meas_fmt.sv",
   "rtl/orx_out_stream.sv",
   "rtl/orx_pulse_sync.sv",
   "rtl/orx_regs.sv",
   "rtl/orx_start_calc.sv",
   "rtl/orx_sync.sv",
   "rtl/orx_time_tag.sv",
   "rtl/orx_timebase.sv",
   "rtl/orx_word_buffer.sv",
   "model/orx_model_pkg.sv",
   "tb/orx_tb_pkg.sv",
   "tb/montijo_orx_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_chan0",
  "plusargs": [
   "+test=workload",
   "+test=stop_restart",
   "+test=reset_global",
   "+test=reset_channel",
   "+test=search",
   "+test=backpressure",
   "+test=cmd_errors",
   "+test=stop_cases",
   "+test=restart_late",
   "+test=clock_cut",
   "+test=test_mode",
   "+test=reset_alone"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/orx_model_pkg.sv",
 "macros": [
  "RM_IHPSG13_1P_512x32_c2_bm_bist",
  "RM_IHPSG13_1P_512x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/orx_channel/setup.tcl",
  "sdc": [
   "constraints/orx_channel_func.sdc"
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
