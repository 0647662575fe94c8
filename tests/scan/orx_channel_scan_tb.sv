module orx_channel_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 4;

  int          cycles;
  logic        clk_scan;
  logic [3:0]  scan_in;
  wire  [3:0]  scan_out;
  string       sent [CHAINS];
  string       seen [CHAINS];
  logic [31:0] state [CHAINS];          // xorshift generator of each chain

  // DEVICE UNDER TEST
  // In test mode the top drives clk_scan into clk_adc, and both resets stay high
  // because the reset synchronizers pass them straight through.
  orx_channel dut (
    .clk_adc         (clk_scan),
    .smp_data        (20'd0),
    .smp_valid       (1'b0),
    .rst_n           (1'b1),
    .chan_rst_n      (1'b1),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .cfg_en          (1'b0),
    .cfg_we          (1'b0),
    .cfg_addr        (8'd0),
    .cfg_wdata       (32'd0),
    .cfg_ack         (),
    .cfg_rdata       (),
    .dump_valid      (),
    .dump_ready      (1'b0),
    .dump_data       (),
    .dump_last       (),
    .start_go        (1'b0),
    .start_stop      (1'b0),
    .stat_running    (),
    .stat_int_toggle ()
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
