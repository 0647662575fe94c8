module orx_channel_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHECK_CYCLES = 400;
  localparam int SETTLE_EDGES = 3;        // clk_adc edges after both resets are high

  string       start;
  logic        clk_adc = 1'b0;
  logic [19:0] smp_data = 20'h0_1234;
  logic        smp_valid = 1'b1;
  logic        rst_n;
  logic        chan_rst_n;
  logic        checking = 1'b0;
  int          errors = 0;

  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  wire         dump_valid;
  wire  [31:0] dump_data;
  wire         dump_last;
  wire         stat_running;
  wire         stat_int_toggle;
  wire  [3:0]  scan_out;

  // DEVICE UNDER TEST
  orx_channel dut (
    .clk_adc         (clk_adc),
    .smp_data        (smp_data),
    .smp_valid       (smp_valid),
    .rst_n           (rst_n),
    .chan_rst_n      (chan_rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out),
    .cfg_en          (1'b0),
    .cfg_we          (1'b0),
    .cfg_addr        (8'd0),
    .cfg_wdata       (32'd0),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .dump_valid      (dump_valid),
    .dump_ready      (1'b1),
    .dump_data       (dump_data),
    .dump_last       (dump_last),
    .start_go        (1'b0),
    .start_stop      (1'b0),
    .stat_running    (stat_running),
    .stat_int_toggle (stat_int_toggle)
  );

  always #4.1665 clk_adc = ~clk_adc;

  // Samples change every cycle, so the front end sees known activity
  always @(posedge clk_adc) begin
    smp_data <= smp_data + 20'h0_0401;
  end

  // CONTROL OUTPUTS
  always @(clk_adc) begin
    if (checking) begin
      check("cfg_ack", cfg_ack);
      check("dump_valid", dump_valid);
      check("dump_last", dump_last);
      check("stat_running", stat_running);
      check("stat_int_toggle", stat_int_toggle);
      for (int chain = 0; chain < 4; chain++) begin
        check($sformatf("scan_out[%0d]", chain), scan_out[chain]);
      end
    end
  end

  task automatic check(string name, logic value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 10) begin
        $display("%0d ns: %s is %b", $time, name, value);
      end
    end
  endtask

  // RESET SEQUENCE
  // +start=zero asserts both resets from time zero. +start=late lets the
  // clock run with the resets high first, so every register starts unknown.
  initial begin
    if (!$value$plusargs("start=%s", start)) begin
      start = "zero";
    end
    if (start == "zero") begin
      rst_n = 1'b0;
      chan_rst_n = 1'b0;
    end else begin
      rst_n = 1'b1;
      chan_rst_n = 1'b1;
      repeat (5) @(posedge clk_adc);
      #1;
      rst_n = 1'b0;
      chan_rst_n = 1'b0;
    end
    repeat (4) @(posedge clk_adc);
    #1;
    rst_n = 1'b1;

    // The channel reset follows a few cycles later, as the top's run bit does
    repeat (3) @(posedge clk_adc);
    #2;
    chan_rst_n = 1'b1;

    repeat (SETTLE_EDGES) @(posedge clk_adc);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk_adc);

    if (errors == 0) begin
      $display("xcheck: PASS orx_channel start=%s, %0d cycles", start, CHECK_CYCLES);
    end else begin
      $display("xcheck: FAIL orx_channel start=%s, %0d unknown values", start, errors);
    end
    $finish;
  end

endmodule
