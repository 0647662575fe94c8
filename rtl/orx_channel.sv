// Channel partition: timing recovery, correlators, search bins and dumps.
module orx_channel #(
  parameter int N_CORR = 24
) (
  input  logic        clk_adc,
  input  logic [19:0] smp_data,
  input  logic        smp_valid,
  input  logic        rst_n,
  input  logic        chan_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,          // chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,
  input  logic        cfg_en,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        dump_valid,
  input  logic        dump_ready,
  output logic [31:0] dump_data,
  output logic        dump_last,
  input  logic        start_go,
  input  logic        start_stop,
  output logic        stat_running,
  output logic        stat_int_toggle
);

  localparam int INDEX_WIDTH = $clog2(N_CORR);

  assign scan_out = '0;

  // RESETS
  logic cfg_rst_n;
  logic channel_rst_n;

  orx_ch_reset u_reset (
    .clk(clk_adc),
    .rst_n(rst_n),
    .chan_rst_n(chan_rst_n),
    .test_mode(test_mode),
    .cfg_rst_n(cfg_rst_n),
    .channel_rst_n(channel_rst_n),
    .stat_running(stat_running)
  );

  // CONFIGURATION
  logic        loop_en;
  logic        agc_en;
  logic        search;
  logic [31:0] nco_inc;
  logic [15:0] mu_recip;
  logic [4:0]  kp;
  logic [4:0]  ki;
  logic [15:0] int_len;
  logic [9:0]  agc_gain;
  logic [9:0]  agc_low;
  logic [9:0]  agc_high;
  logic [23:0] valid_threshold;
  logic [14:0] code_aid;
  logic [7:0]  dwell;
  logic        code_request;
  logic [8:0]  code_address;
  logic        code_grant;
  logic        code_closed;
  logic        code_rdone;
  logic [31:0] code_rdata;
  logic        bin_request;
  logic [9:0]  bin_address;
  logic        bin_grant;
  logic        bin_done;
  logic [31:0] bin_rdata;
  logic        started;
  logic [7:0]  overrun_count;
  logic [15:0] integration_count;
  logic [9:0]  search_bin;
  logic [31:0] search_value;

  logic        access_we;
  logic [31:0] access_wdata;

  orx_ch_cfg #(
    .N_CORR(N_CORR)
  ) u_cfg (
    .clk(clk_adc),
    .rst_n(cfg_rst_n),
    .scan_en(scan_en),
    .cfg_en(cfg_en),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .access_we(access_we),
    .access_wdata(access_wdata),
    .loop_en(loop_en),
    .agc_en(agc_en),
    .search(search),
    .nco_inc(nco_inc),
    .mu_recip(mu_recip),
    .kp(kp),
    .ki(ki),
    .int_len(int_len),
    .agc_gain(agc_gain),
    .agc_low(agc_low),
    .agc_high(agc_high),
    .valid_threshold(valid_threshold),
    .code_aid(code_aid),
    .dwell(dwell),
    .code_request(code_request),
    .code_address(code_address),
    .code_grant(code_grant),
    .code_closed(code_closed),
    .code_rdone(code_rdone),
    .code_rdata(code_rdata),
    .bin_request(bin_request),
    .bin_address(bin_address),
    .bin_grant(bin_grant),
    .bin_done(bin_done),
    .bin_rdata(bin_rdata),
    .stat_running(stat_running),
    .started(started),
    .overrun_count(overrun_count),
    .integration_count(integration_count),
    .search_bin(search_bin),
    .search_value(search_value)
  );

  // FRONT END
  logic              pair_valid;
  logic [9:0]        pair_s0;
  logic [9:0]        pair_s1;
  logic [31:0]       pair_tag;
  logic              dc_valid;
  logic              quant_valid;
  logic signed [3:0] quant_q0;
  logic signed [3:0] quant_q1;
  logic [31:0]       quant_tag;
  logic              nco_cross;
  logic              nco_ontime;
  logic [30:0]       nco_residue;
  logic [30:0]       increment;
  logic              interp_valid;
  logic              interp_ontime;
  logic signed [8:0] interp_y;
  logic [4:0]        interp_f;
  logic [31:0]       interp_tag;
  logic              error_load;
  logic signed [11:0] error_next;

  orx_ch_sample_in u_sample_in (
    .clk(clk_adc),
    .rst_n(channel_rst_n),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .pair_valid(pair_valid),
    .pair_s0(pair_s0),
    .pair_s1(pair_s1),
    .pair_tag(pair_tag)
  );

  orx_ch_dc_agc u_dc_agc (
    .clk(clk_adc),
    .rst_n(channel_rst_n),
    .agc_en(agc_en),
    .agc_gain(agc_gain),
    .agc_low(agc_low),
    .agc_high(agc_high),
    .pair_valid(pair_valid),
    .pair_s0(pair_s0),
    .pair_s1(pair_s1),
    .pair_tag(pair_tag),
    .dc_valid(dc_valid),
    .quant_valid(quant_valid),
    .quant_q0(quant_q0),
    .quant_q1(quant_q1),
    .quant_tag(quant_tag)
  );

  orx_ch_nco u_nco (
    .clk(clk_adc),
    .rst_n(channel_rst_n),
    .step(dc_valid),
    .increment(increment),
    .nco_cross(nco_cross),
    .nco_ontime(nco_ontime),
    .nco_residue(nco_residue)
  );

  orx_ch_interp u_interp (
    .clk(clk_adc),
    .rst_n(channel_rst_n),
    .mu_recip(mu_recip),
    .quant_valid(quant_valid),
    .quant_q0(quant_q0),
    .quant_q1(quant_q1),
    .quant_tag(quant_tag),
    .nco_cross(nco_cross),
    .nco_ontime(nco_ontime),
    .nco_residue(nco_residue),
    .interp_valid(interp_valid),
    .interp_ontime(interp_ontime),
    .interp_y(interp_y),
    .interp_f(interp_f),
    .interp_tag(interp_tag)
  );

  orx_ch_ted u_ted (
    .clk(clk_adc),
    .rst_n(channel_rst_n),
    .interp_valid(interp_valid),
    .interp_ontime(interp_ontime),
    .interp_y(interp_y),
    .error_load(error_load),
    .error_next(error_next),
    .error_valid(),
    .error()
  );

  orx_ch_loop_filter u_loop_filter (
    .clk(clk_adc),
    .rst_n(channel_rst_n),
    .loop_en(loop_en),
    .nco_inc(nco_inc),
    .kp(kp),
    .ki(ki),
    .error_load(error_load),
    .error_next(error_next),
    .increment(increment)
  );

  // CODE GENERATOR
  logic                   slip_valid;
  logic signed [7:0]      slip;
  logic                   accumulate;
  logic                   restart;
  logic [N_CORR-1:0]      replica;
  logic                   int_end;
  logic [14:0]            end_index;
  logic [31:0]            end_tag;
  logic [4:0]             end_fraction;
  logic                   end_search;
  logic                   end_dwell_first;
  logic                   end_dwell_end;
  logic                   end_first;

  orx_ch_code_gen #(
    .N_CORR(N_CORR)
  ) u_code_gen (
    .clk(clk_adc),
    .rst_n(channel_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .code_aid(code_aid),
    .int_len(int_len),
    .search(search),
    .dwell(dwell),
    .start_go(start_go),
    .start_stop(start_stop),
    .interp_valid(interp_valid),
    .interp_f(interp_f),
    .interp_tag(interp_tag),
    .slip_valid(slip_valid),
    .slip(slip),
    .code_request(code_request),
    .code_write(access_we),
    .code_address(code_address),
    .code_wdata(access_wdata),
    .code_grant(code_grant),
    .code_closed(code_closed),
    .code_rdone(code_rdone),
    .code_rdata(code_rdata),
    .accumulate(accumulate),
    .restart(restart),
    .replica(replica),
    .int_end(int_end),
    .end_index(end_index),
    .end_tag(end_tag),
    .end_fraction(end_fraction),
    .end_search(end_search),
    .end_dwell_first(end_dwell_first),
    .end_dwell_end(end_dwell_end),
    .end_first(end_first),
    .started(started)
  );

  // CORRELATORS
  logic                     shadow_load;
  logic                     sweep_active;
  logic [INDEX_WIDTH-1:0]   sweep_index;
  logic signed [23:0]       sweep_value;
  logic [N_CORR*24-1:0]     shadow;

  orx_ch_corr_bank #(
    .N_CORR(N_CORR)
  ) u_corr_bank (
    .clk(clk_adc),
    .rst_n(channel_rst_n),
    .scan_en(scan_en),
    .accumulate(accumulate),
    .restart(restart),
    .replica(replica),
    .sample(interp_y),
    .shadow_load(shadow_load),
    .sweep_active(sweep_active),
    .sweep_index(sweep_index),
    .sweep_value(sweep_value),
    .shadow(shadow)
  );

  // PEAK SEARCH
  logic                   value_valid;
  logic [INDEX_WIDTH-1:0] value_index;
  logic                   peak_done;
  logic [INDEX_WIDTH-1:0] peak_index;
  logic                   peak_valid;
  logic [14:0]            peak_phase;

  orx_ch_dll #(
    .N_CORR(N_CORR)
  ) u_dll (
    .clk(clk_adc),
    .rst_n(channel_rst_n),
    .scan_en(scan_en),
    .int_end(int_end),
    .end_index(end_index),
    .end_search(end_search),
    .end_dwell_end(end_dwell_end),
    .valid_threshold(valid_threshold),
    .sweep_value(sweep_value),
    .sweep_active(sweep_active),
    .sweep_index(sweep_index),
    .value_valid(value_valid),
    .value_index(value_index),
    .peak_done(peak_done),
    .peak_index(peak_index),
    .peak_valid(peak_valid),
    .peak_phase(peak_phase),
    .slip_valid(slip_valid),
    .slip(slip)
  );

  // SEARCH BINS
  logic search_done;
  logic integ_idle;

  orx_ch_integ #(
    .N_CORR(N_CORR)
  ) u_integ (
    .clk(clk_adc),
    .rst_n(channel_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .int_end(int_end),
    .end_search(end_search),
    .end_dwell_first(end_dwell_first),
    .end_dwell_end(end_dwell_end),
    .value_valid(value_valid),
    .value_index(value_index),
    .sweep_value(sweep_value),
    .bin_request(bin_request),
    .bin_address(bin_address),
    .bin_grant(bin_grant),
    .bin_done(bin_done),
    .bin_rdata(bin_rdata),
    .search_done(search_done),
    .search_bin(search_bin),
    .search_value(search_value),
    .idle(integ_idle)
  );

  // DUMP PORT
  orx_ch_dump #(
    .N_CORR(N_CORR)
  ) u_dump (
    .clk(clk_adc),
    .rst_n(channel_rst_n),
    .scan_en(scan_en),
    .start_stop(start_stop),
    .int_end(int_end),
    .end_tag(end_tag),
    .end_fraction(end_fraction),
    .end_search(end_search),
    .end_dwell_end(end_dwell_end),
    .end_first(end_first),
    .peak_done(peak_done),
    .peak_index(peak_index),
    .peak_valid(peak_valid),
    .peak_phase(peak_phase),
    .search_done(search_done),
    .search_bin(search_bin),
    .search_value(search_value),
    .integ_idle(integ_idle),
    .shadow(shadow),
    .dump_ready(dump_ready),
    .dump_valid(dump_valid),
    .dump_data(dump_data),
    .dump_last(dump_last),
    .shadow_load(shadow_load),
    .stat_int_toggle(stat_int_toggle),
    .overrun_count(overrun_count),
    .integration_count(integration_count)
  );

endmodule
