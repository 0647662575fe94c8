// Four-channel optical ranging correlator receiver.
module montijo_orx (
  input  logic        clk_adc0,
  input  logic        clk_adc1,
  input  logic        clk_adc2,
  input  logic        clk_adc3,
  input  logic [19:0] adc0_data,
  input  logic [19:0] adc1_data,
  input  logic [19:0] adc2_data,
  input  logic [19:0] adc3_data,
  input  logic        adc0_valid,
  input  logic        adc1_valid,
  input  logic        adc2_valid,
  input  logic        adc3_valid,
  output logic [3:0]  chan_idle,

  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        clk_scan,
  input  logic        test_mode,
  input  logic        scan_en,
  // The top chains 16 to 20 are inserted by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [20:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [20:0] scan_out,

  output logic [31:0] m_axis_meas_tdata,
  output logic        m_axis_meas_tvalid,
  input  logic        m_axis_meas_tready,
  output logic        m_axis_meas_tlast,

  input  logic [31:0] s_axis_cmd_tdata,
  input  logic        s_axis_cmd_tvalid,
  output logic        s_axis_cmd_tready,
  input  logic        s_axis_cmd_tlast
);

  // CLOCKS AND RESETS
  logic             core_clk;
  logic             core_rst_n;
  logic [3:0]       clk_adc;
  logic [3:0]       adc_clk;
  logic [3:0]       adc_rst_n;              // global reset in the clk_adc slice
  logic [3:0]       slice_rst_n;            // channel reset in the clk_adc slice
  logic [3:0]       chan_rst_n;

  // PARTITION PORTS
  logic [3:0][19:0] smp_data;
  logic [3:0]       smp_valid;
  logic [3:0]       cfg_en;
  logic [3:0]       cfg_we;
  logic [3:0][7:0]  cfg_addr;
  logic [3:0][31:0] cfg_wdata;
  logic [3:0]       cfg_ack;
  logic [3:0][31:0] cfg_rdata;
  logic [3:0]       dump_valid;
  logic [3:0]       dump_ready;
  logic [3:0][31:0] dump_data;
  logic [3:0]       dump_last;
  logic [3:0]       start_go;
  logic [3:0]       start_stop;
  logic [3:0]       stat_running;
  logic [3:0]       stat_int_toggle;

  // CORE SIDE
  logic [47:0]      time_base;
  logic             time_load;
  logic [47:0]      time_value;
  logic             register_write;
  logic             register_read;
  logic [7:0]       register_address;
  logic [23:0]      register_wdata;
  logic [31:0]      register_rdata;
  logic [23:0]      min_idle;

  logic [3:0]       access_valid;
  logic             access_write;
  logic [7:0]       access_address;
  logic [31:0]      access_wdata;
  logic [3:0]       access_done;
  logic [3:0][31:0] access_rdata;

  logic [3:0][2:0]  chan_state;
  logic [3:0]       command_ready;
  logic [3:0]       command_stop;
  logic [3:0]       command_start;
  logic [47:0]      start_time;
  logic [30:0]      start_phase;
  logic [31:0]      start_rate;
  logic [31:0]      start_header;

  logic [3:0][47:0] request_time;
  logic [3:0][30:0] request_phase;
  logic [3:0][31:0] request_rate;
  logic [3:0]       calc_request;
  logic [3:0]       calc_begun;
  logic [3:0]       calc_done;
  logic             calc_in_range;
  logic [14:0]      calc_code_aid;

  logic [3:0]       control_claim;
  logic [3:0]       control_grant;
  logic [3:0]       control_valid;
  logic [3:0][7:0]  control_address;
  logic [3:0][31:0] control_wdata;
  logic [3:0]       control_done;
  logic [3:0]       cfg_idle;

  logic [3:0]       start_toggle;
  logic [3:0]       stop_toggle;
  logic [3:0]       clear;
  logic [3:0]       marker_consumed;

  logic [3:0]       word_valid;
  logic [3:0][31:0] word_data;
  logic [3:0]       word_last;
  logic [3:0]       word_pop;
  logic [3:0]       tag_valid;
  logic [3:0][47:0] tag;
  logic [3:0]       tag_pop;

  logic [3:0]       event_valid;
  logic [3:0][63:0] event_record;
  logic [3:0]       event_ready;
  logic             response_valid;
  logic [63:0]      response_record;
  logic             response_ready;

  logic             buffer_write_valid;
  logic [63:0]      buffer_write_data;
  logic             buffer_write_ready;
  logic             stream_valid;
  logic [63:0]      stream_record;
  logic             stream_pop;

  assign clk_adc = {clk_adc3, clk_adc2, clk_adc1, clk_adc0};
  assign smp_data = {adc3_data, adc2_data, adc1_data, adc0_data};
  assign smp_valid = {adc3_valid, adc2_valid, adc1_valid, adc0_valid};

  assign scan_out[20:16] = '0;

  // CORE CLOCK DOMAIN
  orx_clk_mux u_core_clk_mux (
    .clk_func  (clk_core),
    .clk_scan  (clk_scan),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  orx_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  orx_timebase u_timebase (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .load       (time_load),
    .load_value (time_value),
    .time_base  (time_base)
  );

  orx_regs u_regs (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .write      (register_write),
    .read       (register_read),
    .address    (register_address),
    .wdata      (register_wdata),
    .rdata      (register_rdata),
    .time_base  (time_base),
    .chan_state (chan_state),
    .min_idle   (min_idle)
  );

  orx_cmd_parser u_cmd_parser (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .s_axis_cmd_tdata  (s_axis_cmd_tdata),
    .s_axis_cmd_tvalid (s_axis_cmd_tvalid),
    .s_axis_cmd_tready (s_axis_cmd_tready),
    .s_axis_cmd_tlast  (s_axis_cmd_tlast),
    .register_write    (register_write),
    .register_read     (register_read),
    .register_address  (register_address),
    .register_wdata    (register_wdata),
    .register_rdata    (register_rdata),
    .time_load         (time_load),
    .time_value        (time_value),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .chan_state        (chan_state),
    .command_ready     (command_ready),
    .command_stop      (command_stop),
    .command_start     (command_start),
    .start_time        (start_time),
    .start_phase       (start_phase),
    .start_rate        (start_rate),
    .start_header      (start_header),
    .record_valid      (response_valid),
    .record_data       (response_record),
    .record_ready      (response_ready)
  );

  orx_start_calc u_start_calc (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .request     (calc_request),
    .start_time  (request_time),
    .start_phase (request_phase),
    .start_rate  (request_rate),
    .time_base   (time_base),
    .begun       (calc_begun),
    .done        (calc_done),
    .in_range    (calc_in_range),
    .code_aid    (calc_code_aid)
  );

  orx_meas_fmt u_meas_fmt (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_last       (word_last),
    .word_pop        (word_pop),
    .channel_active  (~clear),
    .tag_valid       (tag_valid),
    .tag             (tag),
    .tag_pop         (tag_pop),
    .time_base       (time_base),
    .marker_consumed (marker_consumed),
    .event_valid     (event_valid),
    .event_record    (event_record),
    .event_ready     (event_ready),
    .response_valid  (response_valid),
    .response_record (response_record),
    .response_ready  (response_ready),
    .record_valid    (buffer_write_valid),
    .record_data     (buffer_write_data),
    .record_ready    (buffer_write_ready)
  );

  orx_meas_buf u_meas_buf (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .write_valid  (buffer_write_valid),
    .write_data   (buffer_write_data),
    .write_ready  (buffer_write_ready),
    .record_valid (stream_valid),
    .record_data  (stream_record),
    .record_pop   (stream_pop)
  );

  orx_out_stream u_out_stream (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .record_valid       (stream_valid),
    .record_data        (stream_record),
    .record_pop         (stream_pop),
    .m_axis_meas_tdata  (m_axis_meas_tdata),
    .m_axis_meas_tvalid (m_axis_meas_tvalid),
    .m_axis_meas_tready (m_axis_meas_tready),
    .m_axis_meas_tlast  (m_axis_meas_tlast)
  );

  // CHANNEL SLICES
  for (genvar channel = 0; channel < 4; channel++) begin : g_slice
    logic        fifo_valid;
    logic [31:0] fifo_data;
    logic        fifo_last;
    logic        fifo_ready;

    orx_clk_mux u_adc_clk_mux (
      .clk_func  (clk_adc[channel]),
      .clk_scan  (clk_scan),
      .test_mode (test_mode),
      .clk_out   (adc_clk[channel])
    );

    orx_reset_sync u_adc_reset_sync (
      .clk       (adc_clk[channel]),
      .rst_in_n  (rst_n),
      .test_mode (test_mode),
      .rst_out_n (adc_rst_n[channel])
    );

    orx_reset_sync u_slice_reset_sync (
      .clk       (adc_clk[channel]),
      .rst_in_n  (chan_rst_n[channel]),
      .test_mode (test_mode),
      .rst_out_n (slice_rst_n[channel])
    );

    orx_chan_ctrl #(
      .CHANNEL (2'(channel))
    ) u_chan_ctrl (
      .clk             (core_clk),
      .rst_n           (core_rst_n),
      .rst_async_n     (rst_n),
      .test_mode       (test_mode),
      .scan_en         (scan_en),
      .command_stop    (command_stop[channel]),
      .command_start   (command_start[channel]),
      .start_time      (start_time),
      .start_phase     (start_phase),
      .start_rate      (start_rate),
      .start_header    (start_header),
      .command_ready   (command_ready[channel]),
      .state_code      (chan_state[channel]),
      .request_time    (request_time[channel]),
      .request_phase   (request_phase[channel]),
      .request_rate    (request_rate[channel]),
      .min_idle        (min_idle),
      .time_base       (time_base),
      .calc_request    (calc_request[channel]),
      .calc_begun      (calc_begun[channel]),
      .calc_done       (calc_done[channel]),
      .calc_in_range   (calc_in_range),
      .calc_code_aid   (calc_code_aid),
      .cfg_claim       (control_claim[channel]),
      .cfg_grant       (control_grant[channel]),
      .cfg_valid       (control_valid[channel]),
      .cfg_address     (control_address[channel]),
      .cfg_wdata       (control_wdata[channel]),
      .cfg_done        (control_done[channel]),
      .cfg_idle        (cfg_idle[channel]),
      .stat_running    (stat_running[channel]),
      .marker_consumed (marker_consumed[channel]),
      .start_toggle    (start_toggle[channel]),
      .stop_toggle     (stop_toggle[channel]),
      .chan_rst_n      (chan_rst_n[channel]),
      .chan_idle       (chan_idle[channel]),
      .clear           (clear[channel]),
      .record_valid    (event_valid[channel]),
      .record_data     (event_record[channel]),
      .record_ready    (event_ready[channel])
    );

    orx_cfg_cdc u_cfg_cdc (
      .core_clk        (core_clk),
      .core_rst_n      (core_rst_n),
      .adc_clk         (adc_clk[channel]),
      .adc_rst_n       (adc_rst_n[channel]),
      .scan_en         (scan_en),
      .parser_valid    (access_valid[channel]),
      .parser_write    (access_write),
      .parser_address  (access_address),
      .parser_wdata    (access_wdata),
      .parser_done     (access_done[channel]),
      .control_claim   (control_claim[channel]),
      .control_grant   (control_grant[channel]),
      .control_valid   (control_valid[channel]),
      .control_address (control_address[channel]),
      .control_wdata   (control_wdata[channel]),
      .control_done    (control_done[channel]),
      .read_data       (access_rdata[channel]),
      .idle            (cfg_idle[channel]),
      .cfg_en          (cfg_en[channel]),
      .cfg_we          (cfg_we[channel]),
      .cfg_addr        (cfg_addr[channel]),
      .cfg_wdata       (cfg_wdata[channel]),
      .cfg_ack         (cfg_ack[channel]),
      .cfg_rdata       (cfg_rdata[channel])
    );

    orx_pulse_sync u_stop_sync (
      .clk    (adc_clk[channel]),
      .rst_n  (slice_rst_n[channel]),
      .toggle (stop_toggle[channel]),
      .pulse  (start_stop[channel])
    );

    orx_pulse_sync u_start_sync (
      .clk    (adc_clk[channel]),
      .rst_n  (slice_rst_n[channel]),
      .toggle (start_toggle[channel]),
      .pulse  (start_go[channel])
    );

    orx_dump_fifo u_dump_fifo (
      .write_clk   (adc_clk[channel]),
      .write_rst_n (slice_rst_n[channel]),
      .scan_en     (scan_en),
      .dump_valid  (dump_valid[channel]),
      .dump_data   (dump_data[channel]),
      .dump_last   (dump_last[channel]),
      .dump_ready  (dump_ready[channel]),
      .read_clk    (core_clk),
      .read_rst_n  (core_rst_n),
      .read_clear  (clear[channel]),
      .word_valid  (fifo_valid),
      .word_data   (fifo_data),
      .word_last   (fifo_last),
      .word_pop    (fifo_ready)
    );

    // The FIFO's output register lies with its storage beside the partition,
    // far from the formatter, so the formatter's pop decision is cut here
    orx_word_buffer u_word_buffer (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .clear     (clear[channel]),
      .scan_en   (scan_en),
      .in_valid  (fifo_valid),
      .in_data   (fifo_data),
      .in_last   (fifo_last),
      .in_ready  (fifo_ready),
      .out_valid (word_valid[channel]),
      .out_data  (word_data[channel]),
      .out_last  (word_last[channel]),
      .out_pop   (word_pop[channel])
    );

    orx_time_tag u_time_tag (
      .clk             (core_clk),
      .rst_n           (core_rst_n),
      .clear           (clear[channel]),
      .scan_en         (scan_en),
      .stat_int_toggle (stat_int_toggle[channel]),
      .time_base       (time_base),
      .tag_valid       (tag_valid[channel]),
      .tag             (tag[channel]),
      .tag_pop         (tag_pop[channel])
    );
  end

  // CHANNEL PARTITIONS
  orx_channel u_chan0 (
    .clk_adc         (adc_clk[0]),
    .smp_data        (smp_data[0]),
    .smp_valid       (smp_valid[0]),
    .rst_n           (rst_n),
    .chan_rst_n      (chan_rst_n[0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .cfg_en          (cfg_en[0]),
    .cfg_we          (cfg_we[0]),
    .cfg_addr        (cfg_addr[0]),
    .cfg_wdata       (cfg_wdata[0]),
    .cfg_ack         (cfg_ack[0]),
    .cfg_rdata       (cfg_rdata[0]),
    .dump_valid      (dump_valid[0]),
    .dump_ready      (dump_ready[0]),
    .dump_data       (dump_data[0]),
    .dump_last       (dump_last[0]),
    .start_go        (start_go[0]),
    .start_stop      (start_stop[0]),
    .stat_running    (stat_running[0]),
    .stat_int_toggle (stat_int_toggle[0])
  );

  orx_channel u_chan1 (
    .clk_adc         (adc_clk[1]),
    .smp_data        (smp_data[1]),
    .smp_valid       (smp_valid[1]),
    .rst_n           (rst_n),
    .chan_rst_n      (chan_rst_n[1]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .cfg_en          (cfg_en[1]),
    .cfg_we          (cfg_we[1]),
    .cfg_addr        (cfg_addr[1]),
    .cfg_wdata       (cfg_wdata[1]),
    .cfg_ack         (cfg_ack[1]),
    .cfg_rdata       (cfg_rdata[1]),
    .dump_valid      (dump_valid[1]),
    .dump_ready      (dump_ready[1]),
    .dump_data       (dump_data[1]),
    .dump_last       (dump_last[1]),
    .start_go        (start_go[1]),
    .start_stop      (start_stop[1]),
    .stat_running    (stat_running[1]),
    .stat_int_toggle (stat_int_toggle[1])
  );

  orx_channel u_chan2 (
    .clk_adc         (adc_clk[2]),
    .smp_data        (smp_data[2]),
    .smp_valid       (smp_valid[2]),
    .rst_n           (rst_n),
    .chan_rst_n      (chan_rst_n[2]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .cfg_en          (cfg_en[2]),
    .cfg_we          (cfg_we[2]),
    .cfg_addr        (cfg_addr[2]),
    .cfg_wdata       (cfg_wdata[2]),
    .cfg_ack         (cfg_ack[2]),
    .cfg_rdata       (cfg_rdata[2]),
    .dump_valid      (dump_valid[2]),
    .dump_ready      (dump_ready[2]),
    .dump_data       (dump_data[2]),
    .dump_last       (dump_last[2]),
    .start_go        (start_go[2]),
    .start_stop      (start_stop[2]),
    .stat_running    (stat_running[2]),
    .stat_int_toggle (stat_int_toggle[2])
  );

  orx_channel u_chan3 (
    .clk_adc         (adc_clk[3]),
    .smp_data        (smp_data[3]),
    .smp_valid       (smp_valid[3]),
    .rst_n           (rst_n),
    .chan_rst_n      (chan_rst_n[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .cfg_en          (cfg_en[3]),
    .cfg_we          (cfg_we[3]),
    .cfg_addr        (cfg_addr[3]),
    .cfg_wdata       (cfg_wdata[3]),
    .cfg_ack         (cfg_ack[3]),
    .cfg_rdata       (cfg_rdata[3]),
    .dump_valid      (dump_valid[3]),
    .dump_ready      (dump_ready[3]),
    .dump_data       (dump_data[3]),
    .dump_last       (dump_last[3]),
    .start_go        (start_go[3]),
    .start_stop      (start_stop[3]),
    .stat_running    (stat_running[3]),
    .stat_int_toggle (stat_int_toggle[3])
  );

endmodule
