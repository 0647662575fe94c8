// Directed testbench of the channel partition against the reference model.
module orx_channel_tb;

  import orx_model_pkg::*;

  localparam int  N_CORR = 24;           // the partition's own size, checked against SIZE
  localparam real PERIOD = 8.333;
  localparam int  TRACK_INTEGRATIONS = 10;
  localparam int  SEARCH_INTEGRATIONS = 8;

  // DEVICE UNDER TEST
  logic        clk_adc = 1'b0;
  logic [19:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  logic        rst_n = 1'b1;
  logic        chan_rst_n = 1'b1;
  logic        cfg_en = 1'b0;
  logic        cfg_we = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        dump_valid;
  logic        dump_ready = 1'b1;
  logic [31:0] dump_data;
  logic        dump_last;
  logic        start_go = 1'b0;
  logic        start_stop = 1'b0;
  logic        stat_running;
  logic        stat_int_toggle;
  logic [3:0]  scan_out;

  orx_channel u_dut (
    .clk_adc(clk_adc),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .rst_n(rst_n),
    .chan_rst_n(chan_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out),
    .cfg_en(cfg_en),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .dump_valid(dump_valid),
    .dump_ready(dump_ready),
    .dump_data(dump_data),
    .dump_last(dump_last),
    .start_go(start_go),
    .start_stop(start_stop),
    .stat_running(stat_running),
    .stat_int_toggle(stat_int_toggle)
  );

  always #(PERIOD / 2) clk_adc = ~clk_adc;

  // MODEL AND SCOREBOARD
  orx_channel_model model;
  int               errors = 0;
  int               dumps_checked = 0;
  int               markers = 0;
  int               overrun_dumps = 0;
  bit               stepping = 1'b0;
  bit               quiet = 1'b1;
  bit [31:0]        received [$];
  bit [31:0]        code_words [512];

  task automatic fail(string text);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at %0t: %s", $time, text);
    end
  endtask

  // Every capture edge of the port register is one model step.
  always @(posedge clk_adc) begin
    if (stepping) begin
      model.step(smp_valid, smp_data[9:0], smp_data[19:10]);
    end
  end

  // A retained dump is matched by its tag, because the model also lists the
  // integrations that the channel discards.
  task automatic check_dump();
    bit [31:0] expected [$];
    orx_dump_t reference;
    bit        found;

    found = 1'b0;
    while (model.dumps.size() > 0 && !found) begin
      reference = model.dumps.pop_front();
      found = (reference.tag == received[1]);
    end
    if (!found) begin
      fail($sformatf("no model integration with tag %0d", received[1]));
      return;
    end
    overrun_dumps += int'(received[0][26]);
    dump_words(reference, N_CORR, received[0][26], expected);
    if (received.size() != expected.size()) begin
      fail($sformatf("dump of %0d words, expected %0d", received.size(), expected.size()));
      return;
    end
    foreach (expected[index]) begin
      if (received[index] !== expected[index]) begin
        fail($sformatf("dump tag %0d word %0d is %h, expected %h", received[1], index, received[index],
                       expected[index]));
      end
    end
    dumps_checked++;
  endtask

  always @(posedge clk_adc) begin
    if (dump_valid && dump_ready) begin
      received.push_back(dump_data);
      if (dump_last) begin
        if (received[0] == STOP_MARKER && received.size() == 1) begin
          markers++;
        end else begin
          check_dump();
        end
        received.delete();
      end
    end
  end

  // STIMULUS
  // Samples follow the code at 4.8 samples per chip with a little noise.
  // Registers are written while no pair is valid, so the model may take
  // them at any step of that gap.
  int unsigned sample_count = 0;

  function automatic bit [9:0] sample_value();
    int unsigned chip;
    int          level;
    chip = (sample_count * 5) / 24 + 3000;
    level = code_words[(chip / 32) % 512][chip % 32] ? 660 : 360;
    level += $urandom_range(0, 80) - 40;
    sample_count++;
    return 10'(level);
  endfunction

  always @(negedge clk_adc) begin
    if (stepping && !quiet) begin
      smp_valid <= ($urandom_range(0, 99) < 97);
      smp_data[9:0] <= sample_value();
      smp_data[19:10] <= sample_value();
    end else begin
      smp_valid <= 1'b0;
    end
  end

  // CONFIGURATION PORT
  task automatic cfg_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                            output bit [31:0] result);
    int wait_cycles;
    @(negedge clk_adc);
    cfg_en <= 1'b1;
    cfg_we <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    @(negedge clk_adc);
    cfg_en <= 1'b0;
    wait_cycles = 1;
    while (!cfg_ack) begin
      @(negedge clk_adc);
      wait_cycles++;
    end
    if (wait_cycles > 64) begin
      fail($sformatf("access to %h took %0d cycles", address, wait_cycles));
    end
    result = cfg_rdata;
  endtask

  task automatic write_register(bit [7:0] address, bit [31:0] data);
    bit [31:0] unused;
    cfg_access(1'b1, address, data, unused);
    if (address <= 8'h09) begin
      model.regs[address] = data;
    end
  endtask

  task automatic read_register(bit [7:0] address, output bit [31:0] data);
    cfg_access(1'b0, address, 32'd0, data);
  endtask

  task automatic expect_register(bit [7:0] address, bit [31:0] expected);
    bit [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
    end
  endtask

  // SEQUENCES
  task automatic release_channel();
    chan_rst_n <= 1'b1;
    wait (stat_running);
    @(negedge clk_adc);
    stepping = 1'b1;
  endtask

  task automatic start_channel();
    repeat (8) @(negedge clk_adc);
    quiet = 1'b0;
    repeat (200) @(negedge clk_adc);
    start_go <= 1'b1;
    model.start_after(1);
    @(negedge clk_adc);
    start_go <= 1'b0;
  endtask

  task automatic stop_channel();
    int wait_cycles;
    int marker_count;
    marker_count = markers;
    @(negedge clk_adc);
    start_stop <= 1'b1;
    model.stop();
    @(negedge clk_adc);
    start_stop <= 1'b0;
    wait_cycles = 0;
    while (markers == marker_count && wait_cycles < 2000) begin
      @(negedge clk_adc);
      wait_cycles++;
    end
    if (markers == marker_count) begin
      fail("no stop marker");
    end
  endtask

  task automatic wait_integrations(int count);
    bit last;
    last = stat_int_toggle;
    repeat (count) begin
      wait (stat_int_toggle != last);
      last = stat_int_toggle;
    end
  endtask

  bit [31:0] value;

  initial begin
    model = new(N_CORR);
    foreach (code_words[word]) begin
      code_words[word] = $urandom();
      model.code[word] = code_words[word];
    end

    // reset, registers and code RAM
    // Both resets fall only after the clock has run, so that the reset
    // synchronizers have released once and every register behind a closed
    // clock gate sees the falling edge of its reset.
    repeat (4) @(negedge clk_adc);
    rst_n <= 1'b0;
    chan_rst_n <= 1'b0;
    repeat (4) @(negedge clk_adc);
    rst_n <= 1'b1;
    repeat (3) @(negedge clk_adc);
    release_channel();
    expect_register(8'h04, 32'd255);
    expect_register(8'h06, 32'h0200_0000);
    expect_register(8'h13, N_CORR);
    write_register(8'h0A, 32'd0);
    foreach (code_words[word]) begin
      write_register(8'h0B, code_words[word]);
    end
    write_register(8'h0A, 32'd7);
    expect_register(8'h0B, code_words[7]);
    expect_register(8'h0A, 32'd8);

    // track mode with the loop closed
    write_register(8'h01, 32'd1789569707);
    write_register(8'h02, 32'(64'h100_0000_0000 / 64'd1789569707));
    write_register(8'h03, {19'd0, 5'd2, 3'd0, 5'd6});
    write_register(8'h07, 32'd200);
    write_register(8'h08, 32'd5990);
    write_register(8'h00, 32'h3);
    start_channel();
    wait_integrations(TRACK_INTEGRATIONS);

    // a long stall loses integrations and flags the next dump
    dump_ready <= 1'b0;
    repeat (2000) @(negedge clk_adc);
    dump_ready <= 1'b1;
    wait_integrations(2);
    read_register(8'h10, value);
    if (value[15:8] == 8'd0) begin
      fail("no overrun counted");
    end
    stop_channel();
    if (overrun_dumps != 1) begin
      fail($sformatf("%0d dumps carry the overrun flag, expected 1", overrun_dumps));
    end
    if (value[31:16] != model.integrations) begin
      fail($sformatf("STATUS counts %0d integrations, model %0d", value[31:16], model.integrations));
    end

    // restart in search mode, then read the bins back
    stepping = 1'b0;
    chan_rst_n <= 1'b0;
    repeat (5) @(negedge clk_adc);
    model.reset();
    model.dumps.delete();
    quiet = 1'b1;
    release_channel();
    write_register(8'h09, 32'd1);
    write_register(8'h00, 32'h7);
    start_channel();
    wait_integrations(SEARCH_INTEGRATIONS);
    stop_channel();
    expect_register(8'h11, 32'(model.search_bin));
    expect_register(8'h12, model.search_value);
    write_register(8'h0C, 32'd0);
    for (int bin = 0; bin < model.bin_base; bin++) begin
      expect_register(8'h0D, model.bin_values[bin]);
    end

    if (dumps_checked < TRACK_INTEGRATIONS + SEARCH_INTEGRATIONS - 2) begin
      fail($sformatf("only %0d dumps checked", dumps_checked));
    end
    $display("%0d dumps and %0d stop markers checked", dumps_checked, markers);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(PERIOD * 200000);
    $display("BENCH FAIL (time out)");
    $finish;
  end

endmodule
