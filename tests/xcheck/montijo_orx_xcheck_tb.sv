module montijo_orx_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHECK_CYCLES = 400;
  localparam int SETTLE_EDGES = 3;        // clk_core edges after rst_n rises

  string       start;
  logic        clk_adc0 = 1'b0;
  logic        clk_adc1 = 1'b0;
  logic        clk_adc2 = 1'b0;
  logic        clk_adc3 = 1'b0;
  logic        clk_core = 1'b0;
  logic        clk_scan = 1'b0;
  logic [19:0] adc_data = 20'h0_1234;
  logic        rst_n;
  logic        checking = 1'b0;
  int          errors = 0;

  wire  [3:0]  chan_idle;
  wire  [20:0] scan_out;
  wire  [31:0] meas_tdata;
  wire         meas_tvalid;
  wire         meas_tlast;
  wire         cmd_tready;

  // DEVICE UNDER TEST
  montijo_orx dut (
    .clk_adc0           (clk_adc0),
    .clk_adc1           (clk_adc1),
    .clk_adc2           (clk_adc2),
    .clk_adc3           (clk_adc3),
    .adc0_data          (adc_data),
    .adc1_data          (adc_data),
    .adc2_data          (adc_data),
    .adc3_data          (adc_data),
    .adc0_valid         (1'b1),
    .adc1_valid         (1'b1),
    .adc2_valid         (1'b1),
    .adc3_valid         (1'b1),
    .chan_idle          (chan_idle),
    .clk_core           (clk_core),
    .rst_n              (rst_n),
    .clk_scan           (clk_scan),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (21'd0),
    .scan_out           (scan_out),
    .s_axis_cmd_tdata   (32'd0),
    .s_axis_cmd_tvalid  (1'b0),
    .s_axis_cmd_tready  (cmd_tready),
    .s_axis_cmd_tlast   (1'b0),
    .m_axis_meas_tdata  (meas_tdata),
    .m_axis_meas_tvalid (meas_tvalid),
    .m_axis_meas_tready (1'b1),
    .m_axis_meas_tlast  (meas_tlast)
  );

  // CLOCKS
  // The four sample clocks start at different phases and differ slightly
  // in period, as unrelated oscillators do.
  initial begin
    #1.3 forever #4.1665 clk_adc0 = ~clk_adc0;
  end
  initial begin
    #2.9 forever #4.1670 clk_adc1 = ~clk_adc1;
  end
  initial begin
    #0.7 forever #4.1660 clk_adc2 = ~clk_adc2;
  end
  initial begin
    #3.4 forever #4.1668 clk_adc3 = ~clk_adc3;
  end
  always #5 clk_core = ~clk_core;
  always #20 clk_scan = ~clk_scan;

  always @(posedge clk_adc0) begin
    adc_data <= adc_data + 20'h0_0401;
  end

  // CONTROL OUTPUTS
  always @(clk_core or clk_adc0 or clk_adc1 or clk_adc2 or clk_adc3 or clk_scan) begin
    if (checking) begin
      for (int channel = 0; channel < 4; channel++) begin
        check($sformatf("chan_idle[%0d]", channel), chan_idle[channel]);
      end
      check("m_axis_meas_tvalid", meas_tvalid);
      check("m_axis_meas_tlast", meas_tlast);
      check("s_axis_cmd_tready", cmd_tready);
      for (int chain = 0; chain < 21; chain++) begin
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
  // +start=zero asserts rst_n from time zero. +start=late lets every clock
  // run with rst_n high first, so every register starts unknown.
  initial begin
    if (!$value$plusargs("start=%s", start)) begin
      start = "zero";
    end
    if (start == "zero") begin
      rst_n = 1'b0;
    end else begin
      rst_n = 1'b1;
      repeat (5) @(posedge clk_core);
      #1.7;
      rst_n = 1'b0;
    end
    repeat (4) @(posedge clk_core);
    #1.7;
    rst_n = 1'b1;

    repeat (SETTLE_EDGES) @(posedge clk_core);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk_core);

    if (errors == 0) begin
      $display("xcheck: PASS montijo_orx start=%s, %0d cycles", start, CHECK_CYCLES);
    end else begin
      $display("xcheck: FAIL montijo_orx start=%s, %0d unknown values", start, errors);
    end
    $finish;
  end

endmodule
