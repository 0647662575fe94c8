// Directed testbench of the channel partition against the reference model.
module orx_channel_tb;

  import orx_model_pkg::*;

  localparam int  N_CORR = 24;           // the partition's own size, checked against SIZE
  localparam real PERIOD = 8.333;
  localparam int  TRACK_INTEGRATIONS = 10;
  localparam int  SEARCH_INTEGRATIONS = 8;
  localparam int  SATURATION_INTEGRATIONS = 12;
  localparam int  GAIN_INTEGRATIONS = 4;
  localparam int  LINGER_CYCLES = 2000;   // about three integrations

  // DEVICE UNDER TEST
  logic        clk_adc = 1'b0;
  logic [19:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  logic        rst_n = 1'b1;
  logic        chan_rst_n = 1'b1;
  logic        test_mode = 1'b0;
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
    .test_mode(test_mode),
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
  int               ack_delay;          // cfg_en to cfg_ack of the last access, cycles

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
  int          level_one = 660;
  int          level_zero = 360;
  int          noise = 40;

  function automatic bit [9:0] sample_value();
    int unsigned chip;
    int          level;
    chip = (sample_count * 5) / 24 + 3000;
    level = code_words[(chip / 32) % 512][chip % 32] ? level_one : level_zero;
    level += int'($urandom_range(0, 2 * noise)) - noise;
    sample_count++;
    return 10'(sat(0, 1023, level));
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
  always @(posedge clk_adc) begin
    if (!rst_n && cfg_ack) begin
      fail("cfg_ack high while rst_n is asserted");
    end
  end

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
    ack_delay = wait_cycles;
    result = cfg_rdata;
  endtask

  task automatic write_register(bit [7:0] address, bit [31:0] data);
    bit [31:0] unused;
    cfg_access(1'b1, address, data, unused);
    if (address <= 8'h09) begin
      model.regs[address] = data;
    end
  endtask

  // Reads carry random write data, which must never reach a register.
  task automatic read_register(bit [7:0] address, output bit [31:0] data);
    cfg_access(1'b0, address, $urandom(), data);
  endtask

  task automatic expect_register(bit [7:0] address, bit [31:0] expected);
    bit [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
    end
  endtask

  // A CODE_DATA access to a closed code RAM completes as a register access.
  task automatic expect_code_closed(bit write, bit [31:0] data);
    bit [31:0] value;
    cfg_access(write, 8'h0B, data, value);
    if (ack_delay != 2) begin
      fail($sformatf("closed CODE_DATA %0s acknowledged at c+%0d, expected c+2", write ? "write" : "read",
                     ack_delay));
    end
    if (value !== '0) begin
      fail($sformatf("closed CODE_DATA %0s returns %h, expected 0", write ? "write" : "read", value));
    end
  endtask

  // cfg_en of a CODE_DATA access is high in cycle 0 and start_stop in cycle
  // stop_cycle. Returns the cycle of cfg_ack and its read data.
  task automatic code_access_at_stop(input bit write, input bit [31:0] data, input int stop_cycle,
                                     output int ack_cycle, output bit [31:0] result);
    @(negedge clk_adc);
    cfg_en <= 1'b1;
    cfg_we <= write;
    cfg_addr <= 8'h0B;
    cfg_wdata <= data;
    ack_cycle = 0;
    result = '0;
    for (int cycle = 1; cycle <= 64; cycle++) begin
      @(negedge clk_adc);
      cfg_en <= 1'b0;
      start_stop <= (cycle == stop_cycle);
      if (cycle == stop_cycle) begin
        model.stop();
      end
      if (cfg_ack && ack_cycle == 0) begin
        ack_cycle = cycle;
        result = cfg_rdata;
      end
      if (ack_cycle != 0 && cycle > stop_cycle) begin
        break;
      end
    end
    if (ack_cycle == 0) begin
      fail("CODE_DATA access at a stop never acknowledged");
    end
  endtask

  // SEQUENCES
  task automatic release_channel();
    chan_rst_n <= 1'b1;
    wait (stat_running);
    @(negedge clk_adc);
    stepping = 1'b1;
  endtask

  task automatic restart_channel();
    stepping = 1'b0;
    chan_rst_n <= 1'b0;
    repeat (5) @(negedge clk_adc);
    model.reset();
    model.dumps.delete();
    model.dump_cycle.delete();
    quiet = 1'b1;
    release_channel();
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

  // stat_int_toggle may still change at the edge that takes start_stop, and
  // never later. After the marker the channel keeps its pairs for the given
  // number of cycles and must send nothing.
  task automatic stop_channel(int linger = 0);
    int marker_count;
    marker_count = markers;
    @(negedge clk_adc);
    start_stop <= 1'b1;
    model.stop();
    @(negedge clk_adc);
    start_stop <= 1'b0;
    wait_stop_marker(marker_count, stat_int_toggle, linger);
  endtask

  // Takes the markers counted and stat_int_toggle as they were just after
  // start_stop.
  task automatic wait_stop_marker(int marker_count, bit toggle, int linger = 0);
    int wait_cycles;
    if (stat_int_toggle != toggle) begin
      fail("stat_int_toggle changed after the stop");
      toggle = stat_int_toggle;
    end
    wait_cycles = 0;
    while (markers == marker_count && wait_cycles < 2000) begin
      @(negedge clk_adc);
      wait_cycles++;
      if (stat_int_toggle != toggle) begin
        fail("stat_int_toggle changed after the stop");
        toggle = stat_int_toggle;
      end
    end
    if (markers == marker_count) begin
      fail("no stop marker");
    end
    repeat (linger) begin
      @(negedge clk_adc);
      if (dump_valid) begin
        fail("dump word after the stop marker");
      end
      if (stat_int_toggle != toggle) begin
        fail("stat_int_toggle changed after the stop marker");
        toggle = stat_int_toggle;
      end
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

  // Returns at the falling edge after the model step that ended an
  // integration, so in the cycle of its tagged pair.
  task automatic wait_model_end();
    int count;
    count = model.dump_cycle.size();
    while (model.dump_cycle.size() == count) begin
      @(negedge clk_adc);
    end
  endtask

  // A global reset also clears the registers, so the model starts afresh
  // except for the RAM contents, which the reset keeps.
  task automatic reset_model_registers();
    orx_channel_model fresh;
    fresh = new(N_CORR);
    model.regs = fresh.regs;
  endtask

  bit [31:0] value;
  bit [31:0] word;
  bit [31:0] address;
  bit        toggle;
  int        first_bin;
  int        marker_count;
  int        ack_cycle;
  int        waits;
  bit        granted;
  bit        closed;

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
    restart_channel();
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

    // one integration per dwell over the bins of the first search
    // Bins of the dwell before last are final in the model, so they are read
    // while the channel updates the latest dwell.
    restart_channel();
    write_register(8'h09, 32'd0);
    start_channel();
    repeat (SEARCH_INTEGRATIONS) begin
      wait_integrations(1);
      if (model.bin_base >= 2 * N_CORR) begin
        first_bin = model.bin_base - 2 * N_CORR;
        write_register(8'h0C, 32'(first_bin));
        for (int bin = first_bin; bin < first_bin + 4; bin++) begin
          expect_register(8'h0D, model.bin_values[bin]);
        end
      end
    end
    stop_channel(LINGER_CYCLES);
    expect_register(8'h11, 32'(model.search_bin));
    expect_register(8'h12, model.search_value);
    write_register(8'h0C, 32'd0);
    for (int bin = 0; bin < model.bin_base; bin++) begin
      expect_register(8'h0D, model.bin_values[bin]);
    end

    // stops around the end of the first integration
    // The edge that takes start_stop falls 4, 5 and 6 cycles after the tagged
    // pair, just before, on and just after the integration end strobe.
    write_register(8'h00, 32'h3);
    for (int offset = 2; offset <= 4; offset++) begin
      restart_channel();
      start_channel();
      wait_model_end();
      repeat (offset) @(negedge clk_adc);
      stop_channel(LINGER_CYCLES);
    end

    // integrator pushed into both limits by a noisy input with ki at 28
    // NCO_INC above 2^31 keeps the NCO running while the integrator sits at
    // its negative limit. The increment then goes well past the 50 Mchip/s
    // of normal settings.
    restart_channel();
    write_register(8'h00, 32'h1);
    write_register(8'h01, 32'hC000_0000);
    write_register(8'h02, 32'(64'h100_0000_0000 / 64'hC000_0000));
    write_register(8'h03, {19'd0, 5'd28, 3'd0, 5'd0});
    level_one = 512;
    level_zero = 512;
    noise = 511;
    start_channel();
    wait_integrations(SATURATION_INTEGRATIONS);
    stop_channel();

    // AGC gain climbing from 250 past 255 on a weak input
    // AGC_GAIN is written while the AGC is still off, so the climb starts there.
    restart_channel();
    write_register(8'h01, 32'd1789569707);
    write_register(8'h02, 32'(64'h100_0000_0000 / 64'd1789569707));
    write_register(8'h03, {19'd0, 5'd2, 3'd0, 5'd6});
    write_register(8'h05, 32'd250);
    write_register(8'h06, 32'h0080_0010);
    write_register(8'h00, 32'h3);
    level_one = 530;
    level_zero = 494;
    noise = 8;
    start_channel();
    wait_integrations(GAIN_INTEGRATIONS);
    stop_channel();

    // channel reset in test mode on the integration end strobe
    // The reset is shorter than half a clock period, so no clock edge falls
    // inside it and only the reset itself clears the strobe.
    restart_channel();
    level_one = 660;
    level_zero = 360;
    noise = 40;
    start_channel();
    wait_model_end();
    repeat (4) @(negedge clk_adc);
    test_mode <= 1'b1;
    @(negedge clk_adc);
    chan_rst_n = 1'b0;
    #(PERIOD / 8);
    chan_rst_n = 1'b1;
    stepping = 1'b0;
    quiet = 1'b1;
    toggle = stat_int_toggle;
    repeat (100) begin
      @(negedge clk_adc);
      if (dump_valid) begin
        fail("dump word after a channel reset");
      end
      if (stat_int_toggle != toggle) begin
        fail("stat_int_toggle changed after a channel reset");
        toggle = stat_int_toggle;
      end
    end
    test_mode <= 1'b0;
    restart_channel();

    // CODE_DATA between start_stop and the channel reset
    // dump_ready falls with start_stop and holds the marker back until the
    // accesses are done.
    start_channel();
    wait_integrations(2);
    marker_count = markers;
    @(negedge clk_adc);
    start_stop <= 1'b1;
    dump_ready <= 1'b0;
    model.stop();
    @(negedge clk_adc);
    start_stop <= 1'b0;
    toggle = stat_int_toggle;
    repeat (2) @(negedge clk_adc);
    write_register(8'h0A, 32'd509);
    expect_code_closed(1'b0, '0);
    expect_register(8'h0A, 32'd509);
    write_register(8'h0C, 32'd5);
    expect_register(8'h0D, model.bin_values[5]);
    if (ack_delay != 6) begin
      fail($sformatf("BIN_DATA read after start_stop acknowledged at c+%0d, expected c+6", ack_delay));
    end
    write_register(8'h0A, 32'd509);
    expect_code_closed(1'b1, 32'h3510_bcc8);
    expect_register(8'h0A, 32'd509);
    dump_ready <= 1'b1;
    wait_stop_marker(marker_count, toggle);
    restart_channel();
    write_register(8'h0A, 32'd509);
    expect_register(8'h0B, code_words[509]);
    expect_register(8'h0A, 32'd510);

    // start_stop on a CODE_DATA access that waits for the window fill
    // cfg_en comes five cycles after start_go, so that the request meets the
    // reads of the first window, and start_stop follows it by 1 to 5 cycles.
    // Each access must either complete normally or be closed in the cycle
    // after start_stop. A closed one with start_stop at c+3 or later had
    // missed its free RAM cycle, so it was waiting, and at least one must be.
    // Word 510 is read first, so that a read of word 511 that gets no RAM
    // cycle cannot pick up a matching word left on the RAM output.
    waits = 0;
    for (int write = 0; write < 2; write++) begin
      for (int offset = 1; offset <= 5; offset++) begin
        restart_channel();
        write_register(8'h0A, 32'd510);
        expect_register(8'h0B, code_words[510]);
        start_channel();
        repeat (3) @(negedge clk_adc);
        marker_count = markers;
        code_access_at_stop(write[0], 32'h3510_bcc8, offset, ack_cycle, value);
        wait_stop_marker(marker_count, stat_int_toggle);
        restart_channel();
        read_register(8'h0A, address);
        write_register(8'h0A, 32'd511);
        read_register(8'h0B, word);
        if (write) begin
          granted = address == 0 && value == 0 && word == 32'h3510_bcc8;
        end else begin
          granted = address == 0 && value == code_words[511] && word == code_words[511];
        end
        closed = address == 511 && value == 0 && word == code_words[511] && ack_cycle == offset + 1;
        if (!granted && !closed) begin
          fail($sformatf("CODE_DATA %0s with start_stop at c+%0d: ack c+%0d, data %h, CODE_ADDR %0d, word %h",
                         write ? "write" : "read", offset, ack_cycle, value, address, word));
        end
        if (closed && offset >= 3) begin
          waits++;
        end
        if (write) begin
          write_register(8'h0A, 32'd511);
          write_register(8'h0B, code_words[511]);
        end
      end
    end
    if (waits == 0) begin
      fail("no CODE_DATA access was waiting for the RAM at start_stop");
    end

    // global reset in the cycle of an ack, then a request inside the reset
    stepping = 1'b0;
    read_register(8'h13, value);
    rst_n = 1'b0;
    #(PERIOD / 8);
    if (cfg_ack) begin
      fail("cfg_ack high after rst_n fell");
    end
    @(negedge clk_adc);
    cfg_en <= 1'b1;
    cfg_we <= 1'b1;
    cfg_addr <= 8'h00;
    cfg_wdata <= 32'h7;
    @(negedge clk_adc);
    cfg_en <= 1'b0;
    repeat (4) @(negedge clk_adc);
    rst_n <= 1'b1;
    wait (stat_running);
    reset_model_registers();
    model.reset();
    expect_register(8'h00, 32'd0);
    expect_register(8'h04, 32'd255);
    expect_register(8'h06, 32'h0200_0000);
    expect_register(8'h13, N_CORR);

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
