module montijo_orx_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 21;

  int          cycles;
  logic        clk_scan;
  logic [20:0] scan_in;
  wire  [20:0] scan_out;
  string       sent [CHAINS];
  string       seen [CHAINS];
  logic [31:0] state [CHAINS];          // xorshift generator of each chain

  // DEVICE UNDER TEST
  // The functional clocks stay low, and rst_n stays high because test mode
  // passes it around every reset synchronizer.
  montijo_orx dut (
    .clk_adc0           (1'b0),
    .clk_adc1           (1'b0),
    .clk_adc2           (1'b0),
    .clk_adc3           (1'b0),
    .adc0_data          (20'd0),
    .adc1_data          (20'd0),
    .adc2_data          (20'd0),
    .adc3_data          (20'd0),
    .adc0_valid         (1'b0),
    .adc1_valid         (1'b0),
    .adc2_valid         (1'b0),
    .adc3_valid         (1'b0),
    .chan_idle          (),
    .clk_core           (1'b0),
    .rst_n              (1'b1),
    .clk_scan           (clk_scan),
    .test_mode          (1'b1),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .s_axis_cmd_tdata   (32'd0),
    .s_axis_cmd_tvalid  (1'b0),
    .s_axis_cmd_tready  (),
    .s_axis_cmd_tlast   (1'b0),
    .m_axis_meas_tdata  (),
    .m_axis_meas_tvalid (),
    .m_axis_meas_tready (1'b0),
    .m_axis_meas_tlast  ()
  );

  // SCAN CLOCK
  initial begin
    clk_scan = 1'b0;
    forever #20 clk_scan = ~clk_scan;
  end

  // SHIFT
  // Each chain gets its own pattern, so that two chains swapped at a port
  // cannot match each other. The output is read at the falling edge, so a
  // chain of N flops shows each bit N cycles after it went in.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 1000;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1234_5678 + 32'd7919 * chain;
      sent[chain] = "";
      seen[chain] = "";
    end
    scan_in = '0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_scan);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        scan_in[chain] = state[chain][0];
        sent[chain] = {sent[chain], state[chain][0] ? "1" : "0"};
        seen[chain] = {seen[chain], scan_out[chain] === 1'b1 ? "1" : scan_out[chain] === 1'b0 ? "0" : "x"};
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d sent %s", chain, sent[chain]);
      $display("chain %0d seen %s", chain, seen[chain]);
    end
    $finish;
  end

endmodule
