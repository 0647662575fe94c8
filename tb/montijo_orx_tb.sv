module montijo_orx_tb;

  import orx_model_pkg::*;
  import orx_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // SETTINGS
  localparam int  RING          = 1 << 17;  // pair log entries per channel
  localparam real ADC_PERIOD    = 8.333;
  localparam real SCAN_PERIOD   = 40.0;
  localparam int  RESUME_MARGIN = 8;        // clk_adc cycles after the started event
  localparam int  MIN_IDLE      = 300;

  localparam bit [31:0] NCO_INC_VALUE   = 32'd1789569707;  // 50 Mchip/s at 120 MHz
  localparam bit [31:0] MU_RECIP_VALUE  = 32'd614;
  localparam bit [31:0] LOOP_GAIN_VALUE = 32'h0000_060F;   // kp 15, ki 6
  localparam bit [31:0] AGC_LEVEL_VALUE = 32'h0080_0010;   // high 128, low 16
  localparam bit [31:0] VALID_VALUE     = 32'd8000;

  typedef bit [31:0] quad_t [4];

  localparam quad_t TRACKING = '{32'd3, 32'd3, 32'd3, 32'd3};  // loop and AGC on
  localparam quad_t NO_DWELL = '{32'd0, 32'd0, 32'd0, 32'd0};

  string test_name;
  int    seed;
  int    errors;
  bit    verbose;   // +verbose lists every command word and record
  bit    judging;   // set once the first reset has acted
  real   core_period;
  real   run_limit_ns;
  bit    core_stopped;  // clk_core held low, its edge grid kept

  // DEVICE UNDER TEST
  logic        clk_adc0;
  logic        clk_adc1;
  logic        clk_adc2;
  logic        clk_adc3;
  logic [19:0] adc_data [4];
  logic [3:0]  adc_valid;
  wire  [3:0]  chan_idle;
  logic        clk_core;
  logic        rst_n;
  logic        clk_scan;
  logic        test_mode;
  logic        scan_en;
  logic [20:0] scan_in;
  wire  [20:0] scan_out;
  logic [31:0] cmd_tdata;
  logic        cmd_tvalid;
  wire         cmd_tready;
  logic        cmd_tlast;
  wire  [31:0] meas_tdata;
  wire         meas_tvalid;
  logic        meas_tready;
  wire         meas_tlast;

  montijo_orx dut (
    .clk_adc0           (clk_adc0),
    .clk_adc1           (clk_adc1),
    .clk_adc2           (clk_adc2),
    .clk_adc3           (clk_adc3),
    .adc0_data          (adc_data[0]),
    .adc1_data          (adc_data[1]),
    .adc2_data          (adc_data[2]),
    .adc3_data          (adc_data[3]),
    .adc0_valid         (adc_valid[0]),
    .adc1_valid         (adc_valid[1]),
    .adc2_valid         (adc_valid[2]),
    .adc3_valid         (adc_valid[3]),
    .chan_idle          (chan_idle),
    .clk_core           (clk_core),
    .rst_n              (rst_n),
    .clk_scan           (clk_scan),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .s_axis_cmd_tdata   (cmd_tdata),
    .s_axis_cmd_tvalid  (cmd_tvalid),
    .s_axis_cmd_tready  (cmd_tready),
    .s_axis_cmd_tlast   (cmd_tlast),
    .m_axis_meas_tdata  (meas_tdata),
    .m_axis_meas_tvalid (meas_tvalid),
    .m_axis_meas_tready (meas_tready),
    .m_axis_meas_tlast  (meas_tlast)
  );

  // REPORTING
  // Record mismatches are listed apart, so that they cannot hide a control fault.
  int data_errors;

  function automatic void fail(string message);
    errors++;
    if (errors - data_errors <= 25)
      $display("ERROR %.3f ns: %s", $realtime, message);
  endfunction

  function automatic void fail_data(string message);
    data_errors++;
    errors++;
    if (data_errors <= 12)
      $display("ERROR %.3f ns: %s", $realtime, message);
  endfunction

  // CORE CLOCK AND TIME BASE
  real    core_first_edge;
  longint load_edge;
  longint load_value;
  longint last_handshake_edge;

  function automatic longint edge_at_or_before(real time_ns);
    return longint'($floor((time_ns - core_first_edge) / core_period + 1.0e-6));
  endfunction

  function automatic longint edge_after(real time_ns);
    return longint'($floor((time_ns - core_first_edge) / core_period)) + 1;
  endfunction

  function automatic real edge_time(longint edge_index);
    return core_first_edge + real'(edge_index) * core_period;
  endfunction

  // Time base held after a core edge, with LOAD_TIME taking effect after the
  // edge that took its last word.
  function automatic longint time_base(longint edge_index);
    return load_value + (edge_index - load_edge);
  endfunction

  function automatic longint time_base_now();
    return time_base(edge_at_or_before($realtime));
  endfunction

  // Middle of the core cycle in which the time base holds a value
  function automatic real time_of_base(longint value);
    return edge_time(load_edge + (value - load_value)) + 0.5 * core_period;
  endfunction

  // Clock counts and core phase at the present time, for the run log
  function automatic string clock_point(int chan);
    longint edge_index;
    edge_index = edge_at_or_before($realtime);
    return $sformatf("%.3f ns, clk_adc%0d cycle %0d, clk_core cycle %0d, %.3f ns after a clk_core rising edge",
                     $realtime, chan, adc_cycles[chan], edge_index + 1, $realtime - edge_time(edge_index));
  endfunction

  // In test mode every register runs on clk_scan, and clk_core copies it so
  // that the command and output ports keep their timing.
  initial begin
    clk_core = 0;
    #(1.0 + 0.001 * $urandom_range(7000));
    if (test_mode) begin
      @(posedge clk_scan);
      core_first_edge = $realtime;
      forever begin
        clk_core = clk_scan;
        @(clk_scan);
      end
    end
    core_first_edge = $realtime;
    forever begin
      clk_core = !core_stopped;
      #(core_period / 2.0);
      clk_core = 0;
      #(core_period / 2.0);
    end
  end

  initial begin
    clk_scan = 0;
    forever
      #(SCAN_PERIOD / 2.0) clk_scan = ~clk_scan;
  end

  // ADC CLOCKS
  real    adc_period [4];
  bit     adc_on [4];
  real    adc_phase [4];
  real    adc_stop_at [4];
  bit     adc_runt [4];
  real    adc_return_time [4];
  longint adc_cycles [4];
  real    adc_edge_time [4];
  real    adc_late_stop [4];    // clock stop this long after chan_idle rises, 0 for the usual draw
  int     adc_stops [4];
  logic   adc_clock [4];
  bit     adc_cut [4];          // clock masked at once, the generator stops behind it
  bit     adc_cut_at_once [4];  // the sequencer cuts the clock as chan_idle rises
  wire    [3:0] adc_pins;

  assign clk_adc0 = adc_pins[0];
  assign clk_adc1 = adc_pins[1];
  assign clk_adc2 = adc_pins[2];
  assign clk_adc3 = adc_pins[3];

  for (genvar n = 0; n < 4; n++) begin : g_adc
    initial begin
      real next_edge;
      real high_end;
      adc_clock[n] = 0;
      wait (adc_period[n] > 0.0);
      next_edge = -1.0;
      forever begin
        if (!adc_on[n] || next_edge < 0.0) begin
          adc_clock[n] = 0;
          wait (adc_on[n]);
          #(adc_phase[n]);
          adc_return_time[n] = $realtime;
          if (test_name == "stop_restart" && adc_stops[n] > 0)
            $display("clk_adc%0d returned at %s", n, clock_point(n));
          next_edge = $realtime;
        end
        adc_clock[n] = 1;
        high_end = next_edge + adc_period[n] / 2.0;

        // A stop inside the high phase cuts it short, a runt when it is early.
        if (adc_stop_at[n] >= 0.0 && adc_stop_at[n] < high_end) begin
          #((adc_stop_at[n] > $realtime + 0.2) ? adc_stop_at[n] - $realtime : 0.2);
          adc_clock[n] = 0;
          adc_on[n] = 0;
          adc_stop_at[n] = -1.0;
          adc_stops[n]++;
          if (test_name == "stop_restart")
            $display("clk_adc%0d stopped in its high phase at %s", n, clock_point(n));
          next_edge = -1.0;
          continue;
        end
        #(high_end - $realtime);
        adc_clock[n] = 0;
        next_edge = next_edge + adc_period[n];

        if (adc_stop_at[n] >= 0.0 && adc_stop_at[n] < next_edge) begin
          #(adc_stop_at[n] > $realtime ? adc_stop_at[n] - $realtime : 0.0);
          if (adc_runt[n]) begin
            adc_clock[n] = 1;
            #0.3;
            adc_clock[n] = 0;
          end
          adc_on[n] = 0;
          adc_stop_at[n] = -1.0;
          adc_stops[n]++;
          if (test_name == "stop_restart")
            $display("clk_adc%0d stopped in its low phase%s at %s", n,
                     adc_runt[n] ? string'(" after a runt") : string'(""), clock_point(n));
          next_edge = -1.0;
          continue;
        end
        #(next_edge - $realtime);
      end
    end

    assign adc_pins[n] = adc_clock[n] && !adc_cut[n];

    always @(posedge adc_pins[n])
      adc_edge(n);

    // In test mode the partitions run on clk_scan, so the pairs follow it
    always @(posedge clk_scan)
      if (test_mode)
        adc_edge(n);
  end

  // COMMAND AND OUTPUT PORT STATE
  orx_expect expects [$];
  bit        cmd_busy;
  bit        cmd_abort;
  bit        cmd_bubbles;
  bit        output_stalled;  // m_axis_meas_tready held low, else random

  // CHANNEL STATE
  orx_channel_model models [4];
  orx_signal        signals [4];
  int               n_corr;
  int               code_words;
  real              plan_ns;     // run time after the start
  bit               code_outrun;
  bit [31:0]        shadow [4][32];
  bit               drive_valid [4];
  int               gap_rate;
  int unsigned      pair_count [4];
  real              pair_time [4][RING];
  real              pair_truth [4][RING];
  longint           pair_valid_index [4][RING];
  longint           valid_captured [4];
  real              next_truth [4];
  bit               valid_in_reset [4];    // pairs valid whatever the reset and chan_idle
  int               forced_pairs [4];      // edges after the origin before valid_in_reset clears
  int               origin_countdown [4];  // clk_adc edges to the first pair counted
  real              origin_time [4];
  bit               keep_pairs [4];        // the start keeps the pairs counted since the origin
  bit               pair_logging [4];
  bit [20:0]        pair_log [4][$];       // valid and data of each edge while no model exists
  longint           pairs_before_start [4];
  int               int_ends [4];
  real              int_end_time [4];
  int               stops_in_dump;
  int               dumps_after_stop;

  // start and resume
  longint           start_ts [4];
  bit [30:0]        start_phi [4];
  bit [31:0]        start_rate [4];
  longint           start_edge [4];
  bit [14:0]        code_aid [4];
  int               aid_offset [4];
  bit               resume_due [4];
  longint           resume_cycle [4];
  bit               resumed [4];
  bit               restarting [4];
  bit               restart_watch [4];
  real              restart_clock [4];
  real              restart_worst;
  int               restarts_measured;

  // events and chan_idle
  int               started_events [4];
  longint           started_t0 [4];
  int               stopped_events [4];
  bit               stop_sent [4];
  real              stop_time [4];
  bit               idle_at_stop [4];
  int               rises_at_stop [4];
  bit               restart_sent [4];
  int               idle_rises [4];
  real              idle_rise_time [4];
  real              seq_return_delay [4];

  // dumps
  bit [63:0]        assembly [4][$];
  int               assembly_length [4];
  int               dumps_checked [4];
  int               dumps_since_resume [4];
  bit [31:0]        first_tag [4];
  bit [31:0]        first_model_tag [4];
  int               discards [4];
  int               overrun_dumps [4];
  bit               first_pending [4];
  longint           span_tags [4];
  longint           span_valid [4];
  bit [31:0]        previous_tag [4];
  bit               previous_tag_known [4];
  bit [47:0]        last_time_tag [4];     // time tag of the last dump checked
  int               min_corr_per_dump;
  int               finished;
  bit [63:0]        last_search [4];
  int               search_records [4];

  function automatic void clear_channel_view(int chan);
    assembly[chan].delete();
    assembly_length[chan] = 0;
    previous_tag_known[chan] = 0;
  endfunction

  // SAMPLE DRIVE
  // One call per rising edge of clk_adcN. The model steps with the pair that
  // the port register captures at this edge, then the next pair is driven.
  task automatic adc_edge(int chan);
    bit       valid;
    bit [9:0] sample0;
    bit [9:0] sample1;
    real      now;
    int       dumps_before;

    now = $realtime;
    adc_cycles[chan]++;
    adc_edge_time[chan] = now;
    if (resume_due[chan] && adc_cycles[chan] >= resume_cycle[chan])
      resume(chan);

    // first pair counted, at the 19th edge after the channel reset is released
    if (origin_countdown[chan] > 0) begin
      origin_countdown[chan]--;
      if (origin_countdown[chan] == 0)
        set_origin(chan);
    end
    else if (forced_pairs[chan] > 0) begin
      forced_pairs[chan]--;
      if (forced_pairs[chan] == 0)
        valid_in_reset[chan] = 0;
    end
    if (pair_logging[chan])
      pair_log[chan].push_back({adc_valid[chan], adc_data[chan]});

    if (models[chan] != null) begin
      dumps_before = models[chan].dumps.size();
      models[chan].step(adc_valid[chan], adc_data[chan][9:0], adc_data[chan][19:10]);
      if (models[chan].dumps.size() > dumps_before) begin
        int_ends[chan]++;
        int_end_time[chan] = now;
      end
    end
    if (adc_valid[chan]) begin
      pair_time[chan][pair_count[chan] % RING] = now;
      pair_truth[chan][pair_count[chan] % RING] = next_truth[chan];
      pair_valid_index[chan][pair_count[chan] % RING] = valid_captured[chan];
      valid_captured[chan]++;
      pair_count[chan]++;
    end

    valid = (drive_valid[chan] && rst_n) || valid_in_reset[chan];
    if (valid && !code_outrun && signals[chan].position(now) > real'(32 * code_words - 48)) begin
      fail($sformatf("channel %0d signal ran past the %0d code words loaded", chan, code_words));
      code_outrun = 1;
    end
    sample0 = signals[chan].sample(now);
    sample1 = signals[chan].sample(now + adc_period[chan] / 2.0);
    next_truth[chan] = signals[chan].half_chip(now);

    // An invalid cycle pauses the partner signal, so tracking is not disturbed.
    if (valid && !valid_in_reset[chan] && gap_rate > 0 && $urandom_range(gap_rate - 1) == 0) begin
      valid = 0;
      signals[chan].shift += adc_period[chan];
    end
    adc_data[chan] <= {sample1, sample0};
    adc_valid[chan] <= valid;
  endtask

  // The pair captured here is pair 0. A model that does not exist yet gets
  // the pairs from a log once it is made.
  function automatic void set_origin(int chan);
    origin_time[chan] = $realtime;
    pair_count[chan] = 0;
    keep_pairs[chan] = 1;
    if (models[chan] != null) begin
      models[chan].reset();
      models[chan].dumps.delete();
    end
    else begin
      pair_log[chan].delete();
      pair_logging[chan] = 1;
    end
  endfunction

  function automatic void replay_pairs();
    for (int chan = 0; chan < 4; chan++) begin
      if (!pair_logging[chan])
        continue;
      foreach (pair_log[chan][index])
        models[chan].step(pair_log[chan][index][20], pair_log[chan][index][9:0], pair_log[chan][index][19:10]);
      pair_log[chan].delete();
      pair_logging[chan] = 0;
    end
  endfunction

  // Valid pairs begin after the start pulse has passed. The partner signal is
  // delayed so that the first valid pair sees the code phase that the aid
  // predicted for the first pair after start_go.
  task automatic resume(int chan);
    longint    delta;
    longint    phase;
    real       target;
    bit [14:0] aid;

    resume_due[chan] = 0;
    delta = started_t0[chan] - start_ts[chan];
    phase = longint'(start_phi[chan]) + ((delta * longint'(start_rate[chan])) >>> 8);
    aid = phase[30:16];
    code_aid[chan] = aid;

    // Pairs counted before the start stay in the model and in the pair number.
    if (keep_pairs[chan])
      pairs_before_start[chan] = longint'(models[chan].pair_number);
    else begin
      models[chan].reset();
      pair_count[chan] = 0;
      pairs_before_start[chan] = 0;
    end
    keep_pairs[chan] = 0;
    models[chan].dumps.delete();
    for (int address = 0; address < 10; address++)
      models[chan].regs[address] = shadow[chan][address];
    models[chan].regs[CODE_AID] = 32'(aid);
    models[chan].start();

    target = time_of_base(started_t0[chan]) + 0.5 * core_period + 4.5 * adc_period[chan];
    signals[chan].shift += $realtime - target;

    drive_valid[chan] = 1;
    resumed[chan] = 1;
    first_pending[chan] = 1;
    dumps_since_resume[chan] = 0;
    span_tags[chan] = 0;
    span_valid[chan] = 0;
    previous_tag_known[chan] = 0;
    if (restarting[chan]) begin
      restarting[chan] = 0;
      restart_watch[chan] = 1;
      restart_clock[chan] = adc_return_time[chan];
      if (test_name == "stop_restart")
        $display("channel %0d released at %s, started at time base %0d", chan, clock_point(chan), started_t0[chan]);
    end
  endtask

  // COMMAND PORT
  // Command words change 1 ns after a rising edge and tready is sampled at the
  // falling edge, so neither side races the DUT's own clock edge.
  task automatic send_packet(bit [31:0] words [$], orx_expect outcome = null);
    int waited;
    while (cmd_busy)
      @(posedge clk_core);
    cmd_busy = 1;
    if (outcome != null)
      expects.push_back(outcome);
    @(posedge clk_core);
    #1;
    foreach (words[index]) begin
      if (cmd_bubbles && $urandom_range(15) == 0) begin
        cmd_tvalid = 0;
        repeat ($urandom_range(3, 1)) begin
          @(posedge clk_core);
          #1;
        end
      end
      cmd_tdata = words[index];
      cmd_tlast = (index == words.size() - 1);
      cmd_tvalid = 1;
      waited = 0;
      forever begin
        @(negedge clk_core);
        if (cmd_abort || cmd_tready)
          break;
        waited++;
        if (waited == 200000) begin
          fail($sformatf("s_axis_cmd_tready stuck low, word %0d of header %h", index, words[0]));
          cmd_abort = 1;
        end
      end
      if (cmd_abort)
        break;
      last_handshake_edge = edge_at_or_before($realtime) + 1;
      if (verbose)
        $display("%.3f cmd %h%s", $realtime, words[index], index == words.size() - 1 ? " last" : "");
      @(posedge clk_core);
      #1;
    end
    cmd_tvalid = 0;
    cmd_tlast = 0;
    cmd_busy = 0;
  endtask

  task automatic await(orx_expect outcome, real timeout_ns = 200000.0);
    real limit;
    limit = $realtime + timeout_ns;
    while (!outcome.done && $realtime < limit && !cmd_abort)
      @(posedge clk_core);
    if (!outcome.done && !cmd_abort)
      fail($sformatf("no answer to header %h", outcome.header));
  endtask

  task automatic write_regs(int chan, bit top, bit [7:0] address, bit [31:0] data [$]);
    bit [31:0] words [$];
    words.push_back(header(OP_WRITE, chan, top, address, data.size()));
    foreach (data[index]) begin
      words.push_back(data[index]);
      if (!top && address + index < 32)
        shadow[chan][address+index] = data[index];
    end
    send_packet(words);
  endtask

  task automatic write_reg(int chan, bit top, bit [7:0] address, bit [31:0] value);
    bit [31:0] data [$];
    data.push_back(value);
    write_regs(chan, top, address, data);
  endtask

  task automatic read_regs(int chan, bit top, bit [7:0] address, int count, bit fixed, output bit [31:0] data [$]);
    bit [31:0] words [$];
    orx_expect outcome;
    words.push_back(header(fixed ? OP_READ_FIXED : OP_READ, chan, top, address, count));
    outcome = new(words[0], count, 0);
    send_packet(words, outcome);
    await(outcome);
    data.delete();
    foreach (outcome.records[index])
      data.push_back(outcome.records[index][31:0]);
  endtask

  function automatic bit [31:0] read_word(bit [31:0] data [$], int index);
    return (index < data.size()) ? data[index] : 32'hDEAD_0000;
  endfunction

  task automatic expect_error(bit [31:0] words [$], int code);
    orx_expect outcome;
    outcome = new(words[0], 0, code);
    send_packet(words, outcome);
    await(outcome);
  endtask

  task automatic read_state(output int state [4]);
    bit [31:0] data [$];
    read_regs(0, 1, TOP_CHAN_STATE, 1, 0, data);
    for (int chan = 0; chan < 4; chan++)
      state[chan] = int'((read_word(data, 0) >> (3 * chan)) & 7);
  endtask

  task automatic check_state(int chan, int expected, string context_text);
    int state [4];
    read_state(state);
    if (state[chan] != expected)
      fail($sformatf("%s: channel %0d state %0d, expected %0d", context_text, chan, state[chan], expected));
  endtask

  // STATUS, SEARCH_BIN and SEARCH_VALUE after a reset and before any start
  task automatic check_status_reset(string context_text);
    bit [31:0] data [$];
    for (int chan = 0; chan < 4; chan++) begin
      read_regs(chan, 0, STATUS, 3, 0, data);
      if (read_word(data, 0) != 1 || read_word(data, 1) != 0 || read_word(data, 2) != 0)
        fail($sformatf("%s: channel %0d STATUS, SEARCH_BIN and SEARCH_VALUE read %h %h %h", context_text, chan,
                       read_word(data, 0), read_word(data, 1), read_word(data, 2)));
    end
  endtask

  task automatic wait_all_run();
    int state [4];
    for (int attempt = 0; attempt < 200; attempt++) begin
      read_state(state);
      if (state[0] == ST_RUN && state[1] == ST_RUN && state[2] == ST_RUN && state[3] == ST_RUN)
        return;
      #200;
    end
    fail($sformatf("channels not in RUN: %0d %0d %0d %0d", state[0], state[1], state[2], state[3]));
  endtask

  task automatic load_time(longint value);
    bit [31:0] words [$];
    words.push_back(header(OP_LOAD_TIME, 0, 1, 0, 1));
    words.push_back(value[31:0]);
    words.push_back({16'd0, value[47:32]});
    send_packet(words);
    load_edge = last_handshake_edge;
    load_value = value;
  endtask

  // START with the partner's code phase at Ts. The aid is advanced by the
  // start pulse latency, half a core cycle and 4.5 clk_adc cycles from the
  // middle of the t0 cycle to the first counted pair's earlier sample.
  task automatic start_channel(int chan, longint offset, bit [7:0] address = 0, int count = 1);
    bit [31:0] words [$];
    longint    ts;
    real       truth;
    real       latency;
    longint    phi;

    ts = time_base_now() + offset;
    latency = 0.5 * core_period + 4.5 * adc_period[chan];
    truth = signals[chan].half_chip(time_of_base(ts) + latency) + real'(aid_offset[chan]);
    truth = truth - 32768.0 * $floor(truth / 32768.0);
    phi = longint'(truth * 65536.0) & 64'h7FFF_FFFF;
    start_ts[chan] = ts;
    start_phi[chan] = phi[30:0];
    start_rate[chan] = signals[chan].rate_word(core_period);
    restarting[chan] = chan_idle[chan];
    restart_sent[chan] = chan_idle[chan];

    words.push_back(header(OP_START, chan, 0, address, count));
    words.push_back(ts[31:0]);
    words.push_back({16'd0, ts[47:32]});
    words.push_back({1'b0, phi[30:0]});
    words.push_back(start_rate[chan]);
    send_packet(words);
    start_edge[chan] = last_handshake_edge;
  endtask

  // A STOP to a started channel is held to the retention edge (see STOP
  // LATENCY). at_edge, when given, is the core edge that is to take it.
  task automatic stop_channel(int chan, bit [7:0] address = 0, int count = 1, longint at_edge = -1);
    bit [31:0] words [$];
    words.push_back(header(OP_STOP, chan, 0, address, count));
    stop_take_plan(chan, at_edge);
    stop_sent[chan] = 1;
    stop_time[chan] = 1.0e18;
    stop_exact[chan] = 0;
    retention_edge[chan] = -1.0;
    idle_at_stop[chan] = chan_idle[chan];
    rises_at_stop[chan] = idle_rises[chan];
    send_packet(words);
    stop_time[chan] = $realtime;
    stop_rule(chan);
    if (resumed[chan] && $realtime - int_end_time[chan] < 1500.0)
      stops_in_dump++;
  endtask

  // STOP LATENCY
  // A STOP taken at core edge k in RUN or STARTED, with the controller's
  // record register empty and the channel's handshake idle, toggles the stop
  // request at edge k+2. start_stop is high in the clk_adcN cycle from the
  // third clk_adcN edge after that, and the fourth (the retention edge) is the
  // last at which an integration is retained. An integration changes
  // stat_int_toggle six clk_adcN edges after its tagged pair is captured.
  // The bench takes the record register as empty once its started event has
  // arrived, and the handshake as idle when the command port has been quiet
  // for the 8 core cycles before the STOP.
  bit     stop_exact [4];       // the retention edge is held exactly
  real    retention_edge [4];   // time of the retention edge, -1 where no integration runs
  longint port_activity_edge;   // last core edge that took a command word or ended a cycle with tready low
  longint activity_before_take; // the same, before the last word taken
  real    stall_time;           // last core edge with the output held off
  int     exact_stops;

  always @(negedge clk_core) begin
    longint ending;
    ending = edge_at_or_before($realtime) + 1;
    if (cmd_tvalid && cmd_tready) begin
      activity_before_take = port_activity_edge;
      port_activity_edge = ending;
    end
    else if (!rst_n || cmd_tready !== 1'b1)
      port_activity_edge = ending;
  end

  always @(posedge clk_core)
    if (output_stalled)
      stall_time = $realtime;

  // At least 0.5 ns from every edge of a running clk_adcN
  function automatic bit adc_clear(int chan, real time_ns);
    real offset;
    offset = time_ns - adc_edge_time[chan];
    offset = offset - adc_period[chan] * $floor(offset / adc_period[chan]);
    return offset >= 0.5 && adc_period[chan] - offset >= 0.5;
  endfunction

  // A STOP is sent so that the edge two after the one that takes it lies
  // clear of the channel's clock edges, a few core cycles later at most, when
  // the port is free. It is sent at once when the port was busy just before,
  // so that a STOP behind an access stays behind it.
  task automatic stop_take_plan(int chan, longint at_edge);
    longint next;
    if (at_edge >= 0) begin
      if ($realtime < edge_time(at_edge - 2) + 0.5 * core_period)
        #(edge_time(at_edge - 2) + 0.5 * core_period - $realtime);
      return;
    end
    if (test_mode || !adc_on[chan] || !(resume_due[chan] || resumed[chan]))
      return;
    for (int tries = 0; tries < 4; tries++) begin
      next = edge_at_or_before($realtime) + 1;
      if (cmd_busy || port_activity_edge > next - 7 || adc_clear(chan, edge_time(next + 3)))
        return;
      #(core_period);
    end
  endtask

  // The retention edge of the STOP just taken
  function automatic void stop_rule(int chan);
    longint taken;
    real    request;
    real    first;
    taken = last_handshake_edge;
    if (cmd_abort || test_mode || !adc_on[chan] || !(resume_due[chan] || resumed[chan]))
      return;
    request = edge_time(taken + 2);
    first = adc_edge_time[chan] + adc_period[chan] * ($floor((request - adc_edge_time[chan]) / adc_period[chan]) + 1.0);
    stop_exact[chan] = activity_before_take <= taken - 8 && adc_clear(chan, request);
    // An edge in doubt could start the count one edge early
    retention_edge[chan] = first + (stop_exact[chan] ? 3.0 : 2.0) * adc_period[chan];
    if (stop_exact[chan])
      exact_stops++;
  endfunction

  // Time at which the integration with this tag changes stat_int_toggle
  function automatic real toggle_time(int chan, bit [31:0] tag);
    if (tag >= pair_count[chan] || pair_count[chan] - tag >= RING)
      return -1.0;
    return pair_time[chan][tag % RING] + 6.0 * adc_period[chan];
  endfunction

  // At the stopped event: every integration that changed stat_int_toggle at
  // or before the retention edge was dumped before the marker. Integrations
  // discarded for a full FIFO are excused while the output was held off.
  function automatic void check_retained(int chan);
    real toggle;
    if (retention_edge[chan] < 0.0 || $realtime - stall_time < 60000.0 || models[chan] == null)
      return;
    foreach (models[chan].dumps[index]) begin
      toggle = toggle_time(chan, models[chan].dumps[index].tag);
      if (toggle >= 0.0 && toggle < retention_edge[chan] + 0.5 * adc_period[chan])
        fail($sformatf("channel %0d: integration with tag %0d changed stat_int_toggle %0d clk_adc edges before the STOP's retention edge but was not dumped before the stop marker",
                       chan, models[chan].dumps[index].tag,
                       longint'((retention_edge[chan] - toggle) / adc_period[chan])));
    end
  endfunction

  task automatic wait_started(int chan, int count);
    real limit;
    limit = $realtime + 200000.0;
    while (started_events[chan] < count && $realtime < limit)
      @(posedge clk_core);
    if (started_events[chan] < count)
      fail($sformatf("channel %0d: no started event", chan));
  endtask

  task automatic wait_stopped(int chan, int count);
    real limit;
    limit = $realtime + 200000.0;
    while (stopped_events[chan] < count && $realtime < limit)
      @(posedge clk_core);
    if (stopped_events[chan] < count)
      fail($sformatf("channel %0d: no stopped event", chan));
  endtask

  task automatic wait_dumps(int chan, int count, real timeout_ns = 400000.0);
    real limit;
    limit = $realtime + timeout_ns;
    while (dumps_since_resume[chan] < count && $realtime < limit)
      @(posedge clk_core);
    if (dumps_since_resume[chan] < count)
      fail($sformatf("channel %0d: %0d dumps, expected %0d", chan, dumps_since_resume[chan], count));
  endtask

  task automatic wait_idle_low(int chan, real timeout_ns);
    real limit;
    limit = $realtime + timeout_ns;
    while (chan_idle[chan] !== 1'b0 && $realtime < limit)
      @(posedge clk_core);
    if (chan_idle[chan] !== 1'b0)
      fail($sformatf("chan_idle[%0d] still high %.0f ns after the START", chan, timeout_ns));
  endtask

  task automatic wait_integration_end(int chan);
    int seen;
    seen = int_ends[chan];
    while (int_ends[chan] == seen)
      @(posedge clk_core);
  endtask

  // MEASUREMENT STREAM
  bit        beat_pending;
  bit [31:0] beat_high;
  bit        hold_check;
  bit [31:0] hold_data;
  bit        hold_last;
  longint    release_edge;

  // Outputs are sampled at the falling edge, where they hold the values that
  // the next rising edge takes.
  always @(negedge clk_core) begin
    if (!rst_n) begin
      if (judging && (cmd_tready || meas_tvalid))
        fail("s_axis_cmd_tready or m_axis_meas_tvalid high in reset");
      hold_check = 0;
      beat_pending = 0;
    end
    // Nothing is judged before the first reset has acted, since the state
    // before it is whatever the simulator started from
    else if (judging) begin
      if (!test_mode && edge_at_or_before($realtime) + 1 <= release_edge + 2 && cmd_tready)
        fail($sformatf("s_axis_cmd_tready high for core edge %0d after the reset",
                       edge_at_or_before($realtime) + 1 - release_edge));
      if (edge_at_or_before($realtime) > release_edge + 4 && $isunknown({cmd_tready, meas_tvalid, chan_idle}))
        fail("unknown value on a control output");

      // AXI hold rule
      if (hold_check && (!meas_tvalid || meas_tdata !== hold_data || meas_tlast !== hold_last))
        fail("m_axis_meas changed while tvalid was high and tready low");
      hold_check = meas_tvalid && !meas_tready;
      hold_data = meas_tdata;
      hold_last = meas_tlast;

      if (meas_tvalid && meas_tready) begin
        if ($isunknown({meas_tdata, meas_tlast}))
          fail("unknown value on m_axis_meas_tdata");
        if (!beat_pending) begin
          if (meas_tlast)
            fail($sformatf("tlast on the first beat %h", meas_tdata));
          beat_high = meas_tdata;
          beat_pending = 1;
        end
        else begin
          if (!meas_tlast)
            fail($sformatf("no tlast on the second beat %h", meas_tdata));
          beat_pending = 0;
          take_record({beat_high, meas_tdata});
        end
      end
    end
  end

  // Every clk_core output comes from a flop on the rising edge, so what it
  // shows a quarter into the cycle must still hold at three quarters.
  int reset_changes;

  always @(rst_n)
    reset_changes++;

  always @(posedge clk_core) begin
    logic [38:0] early;
    logic [38:0] late;
    int          changes;
    #(0.25 * core_period);
    early = {meas_tdata, meas_tvalid, meas_tlast, cmd_tready, chan_idle};
    changes = reset_changes;
    #(0.5 * core_period);
    late = {meas_tdata, meas_tvalid, meas_tlast, cmd_tready, chan_idle};
    if (judging && rst_n && changes == reset_changes && early !== late)
      fail($sformatf("clk_core outputs moved inside the cycle, %h at 25%% and %h at 75%% %s", early, late,
                     "(tdata, tvalid, tlast, tready, chan_idle)"));
  end

  task automatic take_record(bit [63:0] record);
    int chan;
    chan = int'(record[59:58]);
    if (verbose)
      $display("%.3f record %h", $realtime, record);
    case (record[63:60])
      REC_MEAS, REC_TIME, REC_CORR, REC_SEARCH:
        take_dump_record(chan, record);
      REC_RESPONSE, REC_ERROR:
        take_response(record);
      REC_EVENT:
        take_event(chan, record);
      default:
        fail($sformatf("record of unknown type %h", record));
    endcase
  endtask

  task automatic take_dump_record(int chan, bit [63:0] record);
    if (record[63:60] == REC_MEAS) begin
      if (assembly[chan].size() != 0)
        fail($sformatf("channel %0d: measurement record inside a dump", chan));
      assembly[chan].delete();
      assembly_length[chan] = 2 + n_corr / 2 + (record[54] ? 1 : 0);
    end
    else if (assembly[chan].size() == 0) begin
      fail($sformatf("channel %0d: record %h outside a dump", chan, record));
      return;
    end
    assembly[chan].push_back(record);
    if (assembly[chan].size() == assembly_length[chan]) begin
      check_dump(chan);
      assembly[chan].delete();
    end
  endtask

  task automatic take_response(bit [63:0] record);
    orx_expect outcome;
    if (expects.size() == 0) begin
      fail($sformatf("unexpected record %h", record));
      return;
    end
    outcome = expects[0];
    if (record[63:60] == REC_ERROR) begin
      if (record[31:0] != outcome.header)
        fail($sformatf("error record %h for header %h", record, outcome.header));
      if (record[57:52] != 0 || record[47:32] != 0)
        fail($sformatf("error record %h has stray bits", record));
      outcome.got_error = int'(record[51:48]);
      if (outcome.got_error != outcome.error_code && !(outcome.error3_allowed && outcome.got_error == 3))
        fail($sformatf("header %h: error %0d, expected %0s", outcome.header, outcome.got_error,
                       outcome.error_code != 0 ? $sformatf("error %0d", outcome.error_code) : "no error"));
      outcome.done = 1;
      void'(expects.pop_front());
      return;
    end
    if (outcome.error_code != 0 || outcome.count == 0) begin
      fail($sformatf("header %h: response %h, expected error %0d", outcome.header, record, outcome.error_code));
      outcome.done = 1;
      void'(expects.pop_front());
      return;
    end
    check_response_fields(outcome, record);
    outcome.records.push_back(record);
    if (outcome.records.size() == outcome.count) begin
      outcome.done = 1;
      void'(expects.pop_front());
    end
  endtask

  function automatic void check_response_fields(orx_expect outcome, bit [63:0] record);
    bit [7:0] address;
    bit       top;
    address = outcome.header[23:16];
    top = outcome.header[25];
    if (outcome.header[31:28] == OP_READ)
      address = address + 8'(outcome.records.size());
    if (record[57] != top || record[55:48] != address || record[56] || record[47:32] != 0)
      fail($sformatf("response %h to header %h: wrong top flag, address or stray bits", record, outcome.header));
    if (!top && record[59:58] != outcome.header[27:26])
      fail($sformatf("response %h to header %h: wrong channel", record, outcome.header));
  endfunction

  task automatic take_event(int chan, bit [63:0] record);
    longint now_base;
    if (assembly[chan].size() != 0)
      fail($sformatf("channel %0d: event inside a dump", chan));
    now_base = time_base_now();
    case (record[51:48])
      EVENT_STARTED: begin
        started_t0[chan] = longint'(record[47:0]);
        started_events[chan]++;
        if (started_t0[chan] < time_base(start_edge[chan]) + 63 || started_t0[chan] > now_base)
          fail($sformatf("channel %0d: started at %0d, START taken at %0d, now %0d", chan, started_t0[chan],
                         time_base(start_edge[chan]), now_base));
        resume_due[chan] = 1;
        resume_cycle[chan] = adc_cycles[chan] + RESUME_MARGIN;
        dumps_since_resume[chan] = 0;
      end
      EVENT_STOPPED: begin
        stopped_events[chan]++;
        if (!stop_sent[chan])
          fail($sformatf("channel %0d: stopped event without a STOP", chan));
        if (!idle_at_stop[chan] && idle_rises[chan] == rises_at_stop[chan])
          fail($sformatf("channel %0d: stopped event before chan_idle rose", chan));
        if (stop_sent[chan])
          check_retained(chan);
        stop_sent[chan] = 0;
        resumed[chan] = 0;
        resume_due[chan] = 0;
        restart_watch[chan] = 0;
        models[chan].stop();
        models[chan].dumps.delete();
      end
      default:
        fail($sformatf("event record %h of unknown kind", record));
    endcase
  endtask

  // DUMP CHECK
  task automatic check_dump(int chan);
    bit [63:0] got [$];
    bit [63:0] expected [$];
    bit [31:0] tag;
    bit [47:0] time_tag;
    orx_dump_t model_dump;
    int        skipped;
    int        mismatches;
    int        corr_records;
    real       capture;
    longint    first_edge;
    longint    low;
    longint    high;
    int        distance;
    real       periods;

    got = assembly[chan];
    tag = got[0][31:0];
    time_tag = got[1][47:0];
    last_time_tag[chan] = time_tag;
    if (!resumed[chan]) begin
      fail($sformatf("channel %0d: dump with tag %0d while not started", chan, tag));
      return;
    end
    if (dumps_since_resume[chan] == 0) begin
      first_tag[chan] = tag;
      first_model_tag[chan] = (models[chan].dumps.size() > 0) ? models[chan].dumps[0].tag : 32'hFFFF_FFFF;
    end

    // model dump with this tag, earlier ones were discarded
    skipped = 0;
    while (models[chan].dumps.size() > 0 && models[chan].dumps[0].tag != tag) begin
      if (models[chan].dumps[0].tag > tag)
        break;
      void'(models[chan].dumps.pop_front());
      skipped++;
    end
    if (models[chan].dumps.size() == 0 || models[chan].dumps[0].tag != tag) begin
      fail_data($sformatf("channel %0d: dump with tag %0d has no model integration (next model tag %0d)", chan, tag,
                     models[chan].dumps.size() > 0 ? models[chan].dumps[0].tag : -1));
      dumps_since_resume[chan]++;
      return;
    end
    model_dump = models[chan].dumps.pop_front();
    discards[chan] += skipped;
    if (skipped > 0)
      overrun_dumps[chan]++;

    // time tag against the synchronizer bound
    if (tag < pair_count[chan] && pair_count[chan] - tag < RING) begin
      capture = pair_time[chan][tag % RING];
      first_edge = edge_after(capture + 6.0 * adc_period[chan]);
      low = time_base(first_edge + 1) - 1;
      high = time_base(first_edge + 2) + 1;
      if (longint'(time_tag) < low || longint'(time_tag) > high)
        fail($sformatf("channel %0d tag %0d: time tag %0d outside %0d to %0d", chan, tag, time_tag, low, high));
    end
    else begin
      fail($sformatf("channel %0d: tag %0d beyond the %0d pairs driven", chan, tag, pair_count[chan]));
      capture = $realtime;
    end

    dump_records(model_dump, n_corr, chan, skipped > 0, time_tag, expected);
    if (expected.size() != got.size())
      fail_data($sformatf("channel %0d tag %0d: %0d records, expected %0d", chan, tag, got.size(), expected.size()));
    else begin
      mismatches = 0;
      foreach (got[index])
        if (got[index] != expected[index]) begin
          if (mismatches < 3)
            fail_data($sformatf("channel %0d tag %0d record %0d: got %h expected %h", chan, tag, index, got[index],
                           expected[index]));
          mismatches++;
        end
    end

    corr_records = 0;
    foreach (got[index])
      if (got[index][63:60] == REC_CORR)
        corr_records++;
    if (2 * corr_records < min_corr_per_dump)
      min_corr_per_dump = 2 * corr_records;
    if (got[0][54]) begin
      last_search[chan] = got[got.size()-1];
      search_records[chan]++;
    end

    // first dump after a start, and code phase in track mode
    if (first_pending[chan] && !got[0][55] && !got[0][57])
      fail_data($sformatf("channel %0d: first integration after the start not valid (tag %0d)", chan, tag));
    first_pending[chan] = 0;
    if (got[0][57] && !got[0][55]) begin
      distance = phase_distance(int'(got[0][46:32]), int'($floor(pair_truth[chan][tag % RING] + 0.5)));
      if (distance > 2 || distance < -2)
        fail_data($sformatf("channel %0d tag %0d: phi %0d is %0d half-chips from the signal", chan, tag, got[0][46:32],
                       distance));
    end

    // nothing that ends after a stop request is dumped, and after an exact
    // STOP nothing that changes stat_int_toggle after its retention edge
    if (stop_sent[chan]) begin
      if (stop_exact[chan] && capture + 6.0 * adc_period[chan] > retention_edge[chan] + 0.5 * adc_period[chan])
        fail($sformatf("channel %0d: integration with tag %0d dumped after the STOP, its stat_int_toggle changing %0d clk_adc edges after the retention edge",
                       chan, tag, longint'((capture + 6.0 * adc_period[chan] - retention_edge[chan]) / adc_period[chan])));
      else if (capture > stop_time[chan] + 1000.0)
        fail($sformatf("channel %0d: integration ending %.1f ns after the STOP was dumped", chan,
                       capture - stop_time[chan]));
      else
        dumps_after_stop++;
    end

    // restart figure, counted to the arrival of the dump's last record
    if (restart_watch[chan] && got[0][57]) begin
      periods = ($realtime - restart_clock[chan]) / integration_ns(chan);
      restart_watch[chan] = 0;
      restarts_measured++;
      if (periods > restart_worst)
        restart_worst = periods;
      $display("restart of channel %0d: valid after %.3f integration periods", chan, periods);
      if (periods > 2.0)
        fail($sformatf("channel %0d: first valid measurement %.3f integrations after the clock returned", chan,
                       periods));
    end

    // Pair numbers at the port and in the tag are the same count, so the
    // sample latency is read as the time tag against the tagged pair's capture.
    if (test_name == "stop_restart")
      $display("channel %0d tag %0d %s: port pair %0d captured at %.3f ns, time tag %0d is %.3f %s", chan, tag,
               adc_stops[chan] == 0 ? string'("before the stop") : string'("after the restart"), tag, capture,
               time_tag, (time_of_base(longint'(time_tag)) - 0.5 * core_period - capture) / adc_period[chan],
               expected.size() == got.size()
                 ? $sformatf("clk_adc cycles later, %0d records, %0d mismatches", got.size(), mismatches)
                 : $sformatf("clk_adc cycles later, %0d records, expected %0d", got.size(), expected.size()));

    // tag span for the sample rate
    if (previous_tag_known[chan]) begin
      span_tags[chan] += longint'(tag - previous_tag[chan]);
      span_valid[chan] += pair_valid_index[chan][tag % RING] - pair_valid_index[chan][previous_tag[chan] % RING];
    end
    previous_tag[chan] = tag;
    previous_tag_known[chan] = 1;
    dumps_checked[chan]++;
    dumps_since_resume[chan]++;
  endtask

  function automatic real integration_ns(int chan);
    int length;
    length = (shadow[chan][INT_LEN][15:0] > 255) ? int'(shadow[chan][INT_LEN][15:0]) : 255;
    return real'(64 + 2 * (length + 1)) / 2.0 / (CHIP_RATE_MHZ * 1.0e-3);
  endfunction

  // CHAN_IDLE AND THE ADC SEQUENCER
  logic [3:0] idle_previous;

  always @(chan_idle) begin
    for (int chan = 0; chan < 4 && judging; chan++) begin
      if (chan_idle[chan] === 1'b1 && idle_previous[chan] !== 1'b1) begin
        if (!rst_n)
          fail($sformatf("chan_idle[%0d] rose in reset", chan));
        else if (!stop_sent[chan])
          fail($sformatf("chan_idle[%0d] rose without a STOP", chan));
        idle_rises[chan]++;
        idle_rise_time[chan] = $realtime;
        drive_valid[chan] = 0;
      end
      if (chan_idle[chan] === 1'b0 && idle_previous[chan] === 1'b1 && rst_n) begin
        if (!restart_sent[chan])
          fail($sformatf("chan_idle[%0d] fell without a START", chan));
        if ($realtime - idle_rise_time[chan] < real'(MIN_IDLE - 1) * core_period)
          fail($sformatf("chan_idle[%0d] high for %.1f ns only", chan, $realtime - idle_rise_time[chan]));
        restart_sent[chan] = 0;
      end
    end
    idle_previous = chan_idle;
  end

  task automatic adc_sequencer(int chan);
    real limit;
    // Before the first reset a controller's power-up state can raise
    // chan_idle, and a clock stop scheduled then could outlive its cancel
    wait (judging);
    forever begin
      while (chan_idle[chan] !== 1'b1 && !adc_cut_at_once[chan])
        @(posedge clk_core);

      // A cut in the time step in which chan_idle rises leaves the channel
      // no clock edge at all after its reset asserted.
      if (adc_cut_at_once[chan]) begin
        while (chan_idle[chan] !== 1'b1)
          @(chan_idle);
        adc_cut[chan] = 1;
        adc_runt[chan] = 0;
        adc_stop_at[chan] = $realtime;
      end
      else begin
        adc_runt[chan] = 1'($urandom_range(1));
        adc_stop_at[chan] = $realtime + 20.0 + 0.001 * $urandom_range(280000);
        if (adc_late_stop[chan] > 0.0)
          adc_stop_at[chan] = $realtime + adc_late_stop[chan];
      end

      while (chan_idle[chan] !== 1'b0)
        @(posedge clk_core);
      adc_stop_at[chan] = -1.0;
      if (!adc_on[chan]) begin
        limit = $realtime + seq_return_delay[chan];
        while ($realtime < limit && chan_idle[chan] === 1'b0)
          @(posedge clk_core);
        if (chan_idle[chan] === 1'b0) begin
          adc_phase[chan] = clear_return_phase(chan);
          adc_cut[chan] = 0;
          adc_on[chan] = 1;
        end
      end
    end
  endtask

  // GLOBAL RESET
  task automatic global_reset_assert();
    rst_n = 0;
    cmd_abort = 1;
    hold_check = 0;
    beat_pending = 0;
    expects.delete();
    for (int chan = 0; chan < 4; chan++) begin
      drive_valid[chan] = 0;
      resumed[chan] = 0;
      resume_due[chan] = 0;
      restart_watch[chan] = 0;
      restarting[chan] = 0;
      stop_sent[chan] = 0;
      restart_sent[chan] = 0;
      dumps_since_resume[chan] = 0;
      clear_channel_view(chan);
    end
  endtask

  task automatic global_reset_release();
    #(2.0 + 0.001 * $urandom_range(6000));
    rst_n = 1;
    cmd_abort = 0;
    release_edge = edge_at_or_before($realtime);
  endtask

  // SETUP
  task automatic configure_channel(int chan, bit [31:0] ctrl, bit [31:0] dwell);
    bit [31:0] data [$];
    bit [31:0] readback [$];

    data = '{ctrl, NCO_INC_VALUE, MU_RECIP_VALUE, LOOP_GAIN_VALUE, 32'd255, 32'd64, AGC_LEVEL_VALUE, VALID_VALUE,
             32'd0, dwell};
    write_regs(chan, 0, CTRL, data);
    read_regs(chan, 0, CTRL, 10, 0, readback);
    for (int address = 0; address < 10; address++)
      if (read_word(readback, address) != shadow[chan][address])
        fail($sformatf("channel %0d register %0d reads %h, written %h", chan, address, read_word(readback, address),
                       shadow[chan][address]));
  endtask

  // Only the code words that the run can reach are loaded, because every word
  // costs a register access. The partner codes then restart near chip 0.
  function automatic void size_code();
    code_words = int'($ceil((200.0 + CHIP_RATE_MHZ * 1.0e-3 * 1.0001 * plan_ns) / 32.0)) + 4;
    if (code_words > 512)
      code_words = 512;
  endfunction

  task automatic rebase_signals();
    for (int chan = 0; chan < 4; chan++)
      signals[chan].origin = 40.0 + 37.0 * chan + 0.37 * $urandom_range(50)
                             - signals[chan].chips_per_ns * ($realtime - signals[chan].shift);
  endtask

  task automatic load_code(int chan);
    bit [31:0] words [$];
    write_reg(chan, 0, CODE_ADDR, 0);
    words.push_back(header(OP_WRITE_FIXED, chan, 0, CODE_DATA, code_words));
    for (int word = 0; word < code_words; word++)
      words.push_back(signals[chan].code[word]);
    send_packet(words);
  endtask

  task automatic check_code(int chan, int words = 0);
    bit [31:0] data [$];
    if (words == 0)
      words = code_words;
    write_reg(chan, 0, CODE_ADDR, 0);
    read_regs(chan, 0, CODE_DATA, words, 1, data);
    for (int word = 0; word < words; word++)
      if (read_word(data, word) != signals[chan].code[word]) begin
        fail($sformatf("channel %0d code word %0d reads %h, loaded %h", chan, word, read_word(data, word),
                       signals[chan].code[word]));
        break;
      end
    read_regs(chan, 0, CODE_ADDR, 1, 0, data);
    if (read_word(data, 0) != words % 512)
      fail($sformatf("channel %0d CODE_ADDR reads %0d after %0d CODE_DATA reads", chan, read_word(data, 0), words));
  endtask

  task automatic new_models(int source = 0);
    bit [31:0] data [$];
    read_regs(source, 0, SIZE, 1, 0, data);
    n_corr = int'(read_word(data, 0) & 8'hFF);
    if (n_corr < 24 || n_corr > 40 || n_corr % 2 != 0) begin
      fail($sformatf("SIZE reads %0d", n_corr));
      n_corr = 32;
    end
    for (int chan = 0; chan < 4; chan++) begin
      models[chan] = new(n_corr);
      foreach (signals[chan].code[word])
        models[chan].code[word] = signals[chan].code[word];
      foreach (shadow[chan][address])
        shadow[chan][address] = models[chan].regs[address];
    end
  endtask

  // Reset release, identification, configuration and code of every channel.
  task automatic bring_up(quad_t ctrl, quad_t dwell);
    global_reset_release();
    set_up(ctrl, dwell);
  endtask

  task automatic set_up(quad_t ctrl, quad_t dwell);
    bit [31:0] data [$];
    read_regs(0, 1, TOP_ID, 1, 0, data);
    if (read_word(data, 0) != ID_VALUE)
      fail($sformatf("ID reads %h", read_word(data, 0)));
    wait_all_run();
    new_models();
    configure_all(ctrl, dwell);
  endtask

  task automatic configure_all(quad_t ctrl, quad_t dwell, bit [3:0] mask = 4'hF);
    write_reg(0, 1, TOP_MIN_IDLE, MIN_IDLE);
    size_code();
    for (int chan = 0; chan < 4; chan++)
      if (mask[chan]) begin
        configure_channel(chan, ctrl[chan], dwell[chan]);
        load_code(chan);
      end
    rebase_signals();
    load_time({16'h0001, 32'($urandom)} & 48'h0001_FFFF_FFFF);
  endtask

  task automatic start_all(bit [3:0] mask);
    int starts [4];
    for (int chan = 0; chan < 4; chan++) begin
      starts[chan] = started_events[chan];
      if (mask[chan])
        start_channel(chan, longint'($urandom_range(3000)) - 1500);
    end
    for (int chan = 0; chan < 4; chan++)
      if (mask[chan])
        wait_started(chan, starts[chan] + 1);
  endtask

  // STOP AND RESTART OF ONE CHANNEL
  // The STOP lands a random time after an integration end, so often inside
  // the dump that is being sent.
  task automatic stop_mid_dump(int chan);
    wait_integration_end(chan);
    #(100.0 + 0.001 * $urandom_range(800000));
    stop_channel(chan);
  endtask

  // access: -1 none, 1 a READ served in the first cycle out of RESTARTING, 0
  // one refused in the cycle before
  task automatic restart_cycle(int chan, bit at_once, real stop_ns, int access = -1);
    int        stops;
    int        starts;
    int        falls;
    orx_expect outcome;
    bit [31:0] expected [$];
    // A START right after the stop must not wait, so that restart holds the
    // access lock from before its STOP.
    if (access >= 0 && at_once)
      restart_access_lock();
    stops = stopped_events[chan];
    stop_mid_dump(chan);
    $display("channel %0d STOP taken at %s", chan, clock_point(chan));
    wait_stopped(chan, stops + 1);
    $display("channel %0d stopped event at %s", chan, clock_point(chan));
    starts = started_events[chan];
    if (access >= 0 && !at_once)
      restart_access_lock();
    falls = idle_falls[chan];
    if (at_once) begin
      start_channel(chan, 200);
      $display("channel %0d START taken right after the stop at %s", chan, clock_point(chan));
      check_state(chan, ST_RESTART_WAIT, "START right after the stop");
    end
    else begin
      #(stop_ns);
      start_channel(chan, longint'($urandom_range(400)) - 200);
      $display("channel %0d START taken at %s", chan, clock_point(chan));
    end
    if (access >= 0) begin
      access_at_restart(chan, access == 1, falls, CTRL, 9, outcome);
      await(outcome);
      restart_access_busy = 0;
    end
    wait_started(chan, starts + 1);
    wait_dumps(chan, 2);
    if (access >= 0) begin
      for (int address = 0; address < 8; address++)
        expected.push_back(shadow[chan][address]);
      expected.push_back({17'd0, code_aid[chan]});
      check_restart_access(chan, access == 1, outcome, CTRL, expected, "restart");
    end
  endtask

  // RUNS
  task automatic run_workload();
    bit [31:0] data [$];
    longint    earliest;
    longint    latest;
    longint    value;

    gap_rate = 64;
    bring_up(TRACKING, NO_DWELL);
    start_all(4'hF);
    for (int chan = 0; chan < 4; chan++)
      wait_dumps(chan, 1);

    // aid and status
    for (int chan = 0; chan < 4; chan++) begin
      read_regs(chan, 0, CODE_AID, 1, 0, data);
      if (read_word(data, 0) != {17'd0, code_aid[chan]})
        fail($sformatf("channel %0d CODE_AID reads %h, expected %h", chan, read_word(data, 0), code_aid[chan]));
      read_regs(chan, 0, STATUS, 1, 0, data);
      if ((read_word(data, 0) & 3) != 3)
        fail($sformatf("channel %0d STATUS reads %h", chan, read_word(data, 0)));
    end

    // code RAM read back while each generator reads it
    for (int chan = 0; chan < 4; chan++)
      check_code(chan, 32);

    // time base readback
    earliest = time_base_now();
    read_regs(0, 1, TOP_TIME_LO, 2, 0, data);
    latest = time_base_now();
    value = (longint'(read_word(data, 1) & 16'hFFFF) << 32) | longint'(read_word(data, 0));
    if (value < earliest || value > latest)
      fail($sformatf("TIME_LO and TIME_HI read %0d, outside %0d to %0d", value, earliest, latest));

    for (int chan = 0; chan < 4; chan++)
      wait_dumps(chan, 10);
  endtask

  task automatic run_stop_restart();
    int order [4];
    int at_once;
    int simulator_seed;

    if (!$value$plusargs("verilator+seed+%d", simulator_seed))
      simulator_seed = 0;
    $display("seed %0d, +verilator+seed+%0d", seed, simulator_seed);
    gap_rate = 64;
    bring_up(TRACKING, NO_DWELL);
    start_all(4'hF);
    for (int chan = 0; chan < 4; chan++)
      wait_dumps(chan, 1);

    order = '{0, 1, 2, 3};
    order.shuffle();
    at_once = $urandom_range(3);
    finished = 0;
    // Each channel restarts twice, with a READ at the first cycle out of
    // RESTARTING once and at the cycle before once.
    for (int index = 0; index < 4; index++) begin
      fork
        automatic int chan = order[index];
        automatic int slot = index;
        automatic int served = $urandom_range(1);
        begin
          #(real'(slot) * 9000.0 + 0.001 * $urandom_range(3000000));
          restart_cycle(chan, slot == at_once, 1000.0 + 0.001 * $urandom_range(9000000), served);
          restart_cycle(chan, 0, 1000.0 + 0.001 * $urandom_range(4000000), 1 - served);
          finished++;
        end
      join_none
    end
    while (finished < 4)
      @(posedge clk_core);
    for (int chan = 0; chan < 4; chan++)
      if (adc_stops[chan] == 0)
        fail($sformatf("clk_adc%0d never stopped", chan));
    $display("%0d of 4 stops within 1.5 us of an integration end, %0d dumps completed after a STOP", stops_in_dump,
             dumps_after_stop);
    $display("%0d STOPs held exactly to their retention edge", exact_stops);
  endtask

  task automatic run_reset_global();
    bit [31:0] words [$];
    bit [31:0] data [$];
    orx_expect outcome;
    int        stops;

    bring_up(TRACKING, NO_DWELL);
    start_all(4'hF);
    for (int chan = 0; chan < 4; chan++)
      wait_dumps(chan, 1);
    stops = stopped_events[3];
    stop_channel(3);
    wait_stopped(3, stops + 1);
    wait_dumps(0, 2);

    // packet in flight, then reset
    words.push_back(header(OP_WRITE_FIXED, 1, 0, BIN_ADDR, 400));
    for (int word = 0; word < 400; word++)
      words.push_back(32'(word));
    cmd_bubbles = 1;
    fork
      send_packet(words);
    join_none
    #(300.0 + 0.001 * $urandom_range(900000));
    global_reset_assert();
    #(30.0 + 0.001 * $urandom_range(170000));
    if (chan_idle !== 4'b0000)
      fail($sformatf("chan_idle %b in reset", chan_idle));
    wait (!cmd_busy);
    cmd_bubbles = 0;
    cmd_abort = 0;

    // first packet after the reset, presented before it ends
    words.delete();
    words.push_back(header(OP_READ, 0, 1, TOP_ID, 2));
    outcome = new(words[0], 2, 0);
    fork
      send_packet(words, outcome);
    join_none
    #3;
    global_reset_release();
    wait (!cmd_busy);
    if (last_handshake_edge <= release_edge + 2)
      fail("first command word taken too early after the reset");
    await(outcome);
    if (outcome.records.size() == 2 && (outcome.records[0][31:0] != ID_VALUE || outcome.records[1][31:0] != 1000))
      fail($sformatf("after the reset ID and MIN_IDLE read %h %h", outcome.records[0][31:0],
                     outcome.records[1][31:0]));
    write_reg(0, 1, TOP_MIN_IDLE, MIN_IDLE);
    read_regs(0, 1, TOP_MIN_IDLE, 1, 0, data);
    if (read_word(data, 0) != MIN_IDLE)
      fail($sformatf("MIN_IDLE reads %0d after a write", read_word(data, 0)));

    // channels back with reset values, then traffic again
    wait_all_run();
    check_status_reset("after the global reset");
    for (int chan = 0; chan < 4; chan++) begin
      read_regs(chan, 0, CTRL, 10, 0, data);
      if (read_word(data, 0) != 0 || read_word(data, 4) != 255 || read_word(data, 5) != 64 ||
          read_word(data, 6) != 32'h0200_0000)
        fail($sformatf("channel %0d registers not at reset values after the reset", chan));
    end
    new_models();
    for (int chan = 0; chan < 4; chan++) begin
      configure_channel(chan, 3, 0);
      load_code(chan);
    end
    rebase_signals();
    load_time(48'h0000_7000_0000 + 48'($urandom_range(1000000)));
    start_all(4'hF);
    for (int chan = 0; chan < 4; chan++)
      wait_dumps(chan, 2);
  endtask

  task automatic run_reset_channel();
    bit [31:0] words [$];
    int        chan;
    int        stops;
    int        starts;
    int        attempts;
    orx_expect outcome;

    gap_rate = 64;
    bring_up(TRACKING, NO_DWELL);
    start_all(4'hF);
    for (int other = 0; other < 4; other++)
      wait_dumps(other, 1);
    chan = $urandom_range(3);
    stops = stopped_events[chan];
    stop_mid_dump(chan);
    wait_stopped(chan, stops + 1);
    #(500.0 + 0.001 * $urandom_range(2000000));
    starts = started_events[chan];
    start_channel(chan, 100);

    // READ retried until the channel takes it
    attempts = 0;
    forever begin
      words.delete();
      words.push_back(header(OP_READ, chan, 0, CTRL, 8));
      outcome = new(words[0], 8, 0, 1);
      send_packet(words, outcome);
      await(outcome);
      attempts++;
      if (outcome.got_error != 3 || attempts > 5000)
        break;
    end
    if (outcome.records.size() == 8) begin
      if ($realtime < adc_return_time[chan] + 16.0 * adc_period[chan])
        fail($sformatf("channel %0d answered before its clock had run 16 cycles", chan));
      for (int address = 0; address < 8; address++)
        if (outcome.records[address][31:0] != shadow[chan][address])
          fail($sformatf("channel %0d register %0d reads %h after the restart, written %h", chan, address,
                         outcome.records[address][31:0], shadow[chan][address]));
    end
    else
      fail($sformatf("channel %0d never accepted the READ after its restart", chan));
    $display("channel %0d accepted the READ after %0d attempts", chan, attempts);

    wait_started(chan, starts + 1);
    wait_dumps(chan, 2);
    for (int other = 0; other < 4; other++)
      wait_dumps(other, 2);

    // MIN_IDLE written while stopped, and a second START in RESTART_WAIT
    reset_channel_requests(chan);
  endtask

  task automatic run_search();
    bit [31:0] data [$];
    bit [63:0] search;
    int        dwells;

    aid_offset = '{-70, -40, 0, 0};
    bring_up('{32'd7, 32'd7, 32'd3, 32'd3}, '{1, 3, 0, 0});
    start_all(4'hF);

    // channel register writes while channel 2 tracks, beside the search steps
    tracking_writes_done = 0;
    limits_done = 0;
    fork
      write_while_tracking(2);
      begin
        wait_dumps(0, 1);
        gain_past_255(0);
        integrator_floor(0);
        limits_done = 1;
      end
    join_none

    // dwell peak registers right after a search record
    for (int chan = 0; chan < 2; chan++) begin
      dwells = (chan == 0) ? 4 : 2;
      while (search_records[chan] < dwells)
        @(posedge clk_core);
      search = last_search[chan];
      read_regs(chan, 0, SEARCH_BIN, 2, 0, data);
      if (read_word(data, 0) != {22'd0, search[41:32]} || read_word(data, 1) != search[31:0])
        fail($sformatf("channel %0d SEARCH_BIN and SEARCH_VALUE read %h %h, record %h", chan, read_word(data, 0),
                       read_word(data, 1), search));

      // bins of the finished dwells
      write_reg(chan, 0, BIN_ADDR, 0);
      read_regs(chan, 0, BIN_DATA, dwells * n_corr, 1, data);
      for (int bin = 0; bin < dwells * n_corr; bin++)
        if (read_word(data, bin) != models[chan].bin_values[bin]) begin
          fail($sformatf("channel %0d bin %0d reads %h, model %h", chan, bin, read_word(data, bin),
                         models[chan].bin_values[bin]));
          break;
        end
    end
    for (int chan = 0; chan < 4; chan++)
      wait_dumps(chan, 3);
    wait (tracking_writes_done);
    wait (limits_done);
  endtask

  task automatic run_backpressure();
    bit [31:0] data [$];
    orx_expect outcome;
    bit [31:0] words [$];
    bit [7:0]  overruns;

    bring_up(TRACKING, NO_DWELL);
    start_all(4'hF);
    for (int chan = 0; chan < 4; chan++)
      wait_dumps(chan, 1);

    // output held off long enough to fill the buffer and the FIFOs
    output_stalled = 1;
    #30000;
    words.push_back(header(OP_READ, 2, 0, STATUS, 1));
    outcome = new(words[0], 1, 0);
    send_packet(words, outcome);
    #40000;
    output_stalled = 0;
    await(outcome);
    for (int chan = 0; chan < 4; chan++)
      wait_dumps(chan, dumps_since_resume[chan] + 3);

    for (int chan = 0; chan < 4; chan++) begin
      if (discards[chan] == 0)
        fail($sformatf("channel %0d discarded nothing", chan));
      read_regs(chan, 0, STATUS, 1, 0, data);
      overruns = 8'(read_word(data, 0) >> 8);
      if (overruns == 0 || overruns > discards[chan])
        fail($sformatf("channel %0d STATUS overruns %0d, %0d integrations discarded", chan, overruns,
                       discards[chan]));
      $display("channel %0d: %0d integrations discarded, %0d dumps flagged, STATUS overruns %0d", chan,
               discards[chan], overrun_dumps[chan], overruns);
    end
  endtask

  task automatic run_cmd_errors();
    bit [31:0] words [$];
    bit [31:0] data [$];
    bit [3:0]  unknown [3];
    int        state [4];
    int        stops;
    longint    now_base;

    bring_up(TRACKING, NO_DWELL);
    start_all(4'b0011);
    stops = stopped_events[3];
    stop_channel(3);
    wait_stopped(3, stops + 1);

    // unknown opcodes
    unknown = '{4'd0, 4'd8, 4'd15};
    foreach (unknown[index]) begin
      words = '{{unknown[index], 2'd2, 1'b0, 1'b0, 8'h07, 16'd1}};
      expect_error(words, 1);
    end

    // count 0
    words = '{header(OP_WRITE, 2, 0, VALID_THR, 0)};
    expect_error(words, 2);
    words = '{header(OP_READ, 2, 0, VALID_THR, 0)};
    expect_error(words, 2);
    words = '{header(OP_WRITE_FIXED, 2, 0, VALID_THR, 0)};
    expect_error(words, 2);
    words = '{header(OP_READ_FIXED, 0, 1, TOP_ID, 0)};
    expect_error(words, 2);

    // early and late tlast
    words = '{header(OP_WRITE, 2, 0, AGC_GAIN, 3), 32'd70, 32'h0070_0011};
    expect_error(words, 2);
    shadow[2][AGC_GAIN] = 70;
    shadow[2][AGC_LEVEL] = 32'h0070_0011;
    words = '{header(OP_WRITE, 2, 0, VALID_THR, 1), 32'd9000, 32'h5A5A_5A5A, 32'h0000_00FF};
    expect_error(words, 2);
    shadow[2][VALID_THR] = 9000;
    read_regs(2, 0, CTRL, 10, 0, data);
    for (int address = 0; address < 10; address++)
      if (read_word(data, address) != shadow[2][address])
        fail($sformatf("after the length errors channel 2 register %0d reads %h, expected %h", address,
                       read_word(data, address), shadow[2][address]));

    // stopped channel
    words = '{header(OP_WRITE, 3, 0, VALID_THR, 1), 32'd1234};
    expect_error(words, 3);
    words = '{header(OP_READ, 3, 0, CTRL, 2)};
    expect_error(words, 3);
    words = '{header(OP_WRITE_FIXED, 3, 0, VALID_THR, 2), 32'd77, 32'd78};
    expect_error(words, 3);

    // START out of range, and commands not allowed in the state
    now_base = time_base_now();
    words = '{header(OP_START, 2, 0, 0, 1), 32'(now_base - 64'h100_0000 - 64'd20000),
              32'((now_base - 64'h100_0000 - 64'd20000) >> 32), 32'd0, 32'h0100_0000};
    expect_error(words, 4);
    check_state(2, ST_RUN, "START out of range");
    words = '{header(OP_START, 2, 0, 0, 1), 32'(now_base + 64'h100_0000 + 64'd20000),
              32'((now_base + 64'h100_0000 + 64'd20000) >> 32), 32'd0, 32'h0100_0000};
    expect_error(words, 4);
    words = '{header(OP_STOP, 3, 0, 0, 1)};
    expect_error(words, 5);
    words = '{header(OP_START, 0, 0, 0, 1), 32'd0, 32'd0, 32'd0, 32'd0};
    expect_error(words, 5);
    stops = stopped_events[1];
    stop_channel(1, 8'h33, 0);
    words = '{header(OP_START, 1, 0, 0, 1), 32'd0, 32'd0, 32'd0, 32'd0};
    expect_error(words, 5);
    wait_stopped(1, stops + 1);

    // nothing changed
    read_state(state);
    if (state[0] != ST_STARTED || state[1] != ST_STOPPED || state[2] != ST_RUN || state[3] != ST_STOPPED)
      fail($sformatf("states after the errors %0d %0d %0d %0d", state[0], state[1], state[2], state[3]));
    read_regs(2, 0, 8'h0E, 2, 0, data);
    if (read_word(data, 0) != 0 || read_word(data, 1) != 0)
      fail("unlisted channel addresses do not read 0");

    // the refused channel kept its registers, and START ignores address and count
    start_channel(3, 500);
    wait_started(3, 1);
    read_regs(3, 0, VALID_THR, 1, 0, data);
    if (read_word(data, 0) != VALID_VALUE)
      fail($sformatf("channel 3 VALID_THR reads %0d after a refused write", read_word(data, 0)));
    configure_channel(2, 3, 0);
    start_channel(2, 300, 8'h55, 0);
    wait_started(2, 1);
    wait_dumps(0, 3);
    wait_dumps(2, 2);
    wait_dumps(3, 2);

    // requests that meet a restart or a start sequence, on channel 1
    cmd_errors_requests();

    // time base across its carries, channel 1 alone dumping
    time_base_carry(1);
  endtask

  task automatic run_stop_cases();
    bit [31:0] words [$];
    bit [31:0] data [$];
    orx_expect refused;
    orx_expect served;
    int        chan;
    int        other;
    int        stops;
    int        starts;
    longint    taken;

    bring_up(TRACKING, NO_DWELL);
    start_all(4'hF);
    for (int index = 0; index < 4; index++)
      wait_dumps(index, 1);
    chan = $urandom_range(3);
    other = (chan + 1 + $urandom_range(2)) % 4;

    // stop under a stalled output, then a READ to it and one to another channel
    output_stalled = 1;
    #2000;
    stops = stopped_events[chan];
    stop_channel(chan);
    taken = edge_at_or_before($realtime);
    words = '{header(OP_READ, chan, 0, CTRL, 1)};
    refused = new(words[0], 1, 3);
    send_packet(words, refused);
    words = '{header(OP_READ, other, 0, INT_LEN, 1)};
    served = new(words[0], 1, 0);
    send_packet(words, served);
    if (last_handshake_edge - taken > 400)
      fail($sformatf("commands behind a stop under a stalled output took %0d core cycles", last_handshake_edge - taken));
    #8000;
    output_stalled = 0;
    await(refused);
    await(served);
    if (served.records.size() == 1 && served.records[0][31:0] != 255)
      fail($sformatf("channel %0d INT_LEN reads %0d", other, served.records[0][31:0]));
    wait_stopped(chan, stops + 1);

    // restart, then stop before the clock comes back
    seq_return_delay[chan] = 20000.0;
    start_channel(chan, 100);
    while (chan_idle[chan] !== 1'b0)
      @(posedge clk_core);
    #1000;
    check_state(chan, ST_RESTARTING, "restart waiting for the clock");
    stop_channel(chan);
    wait_stopped(chan, stops + 2);
    if (chan_idle[chan] !== 1'b1)
      fail($sformatf("chan_idle[%0d] low after the cancelled restart", chan));
    if (adc_on[chan])
      fail($sformatf("clk_adc%0d returned during the cancelled restart", chan));
    check_state(chan, ST_STOPPED, "restart cancelled");

    // restart for good, then the code RAM read back
    seq_return_delay[chan] = 300.0;
    #1000;
    starts = started_events[chan];
    start_channel(chan, 100);
    wait_started(chan, starts + 1);
    wait_dumps(chan, 1);
    check_code(chan);

    // stop behind a code read, restart and read the whole RAM again
    stops = stopped_events[other];
    write_reg(other, 0, CODE_ADDR, 0);
    words = '{header(OP_READ_FIXED, other, 0, CODE_DATA, 16)};
    served = new(words[0], 16, 0);
    send_packet(words, served);
    stop_channel(other);
    await(served);
    for (int word = 0; word < served.records.size(); word++)
      if (served.records[word][31:0] != signals[other].code[word])
        fail($sformatf("channel %0d code word %0d reads %h before the stop", other, word, served.records[word][31:0]));
    wait_stopped(other, stops + 1);
    #4000;
    starts = started_events[other];
    start_channel(other, 0);
    wait_started(other, starts + 1);
    check_code(other);
    wait_dumps(other, 1);
  endtask

  task automatic run_restart_late();
    int chan;
    int stops;
    int starts;

    bring_up(TRACKING, NO_DWELL);
    start_all(4'hF);
    for (int index = 0; index < 4; index++)
      wait_dumps(index, 1);
    chan = $urandom_range(3);
    seq_return_delay[chan] = 20000.0;
    stops = stopped_events[chan];
    stop_mid_dump(chan);
    wait_stopped(chan, stops + 1);
    #(real'(MIN_IDLE) * core_period);

    // Ts lies 2 us after the START, 18 us before the clock returns. A first
    // START, whose time, phase and rate the second one replaces, has moved
    // the channel to RESTARTING.
    starts = started_events[chan];
    start_decoy(chan);
    wait_idle_low(chan, 1000.0);
    check_state(chan, ST_RESTARTING, "first START, clock still stopped");
    start_channel(chan, 200);
    restarting[chan] = 1;
    check_state(chan, ST_RESTARTING, "second START in RESTARTING");
    wait_started(chan, starts + 1);
    if (started_t0[chan] - start_ts[chan] < 1000)
      fail($sformatf("channel %0d started at %0d for Ts %0d", chan, started_t0[chan], start_ts[chan]));
    wait_dumps(chan, 2);
    check_replaced(chan, "second START in RESTARTING");
    for (int index = 0; index < 4; index++)
      wait_dumps(index, 2);
  endtask

  // CLOCK CUT AT ONCE
  task automatic restart_after_cut(int chan);
    int state [4];
    int stops;
    int starts;

    stops = stopped_events[chan];
    starts = started_events[chan];
    stop_mid_dump(chan);
    wait_stopped(chan, stops + 1);

    // restart cancelled inside the minimum idle time
    start_channel(chan, 200);
    check_state(chan, ST_RESTART_WAIT, "START inside the minimum idle time");
    stop_channel(chan);
    wait_stopped(chan, stops + 2);
    check_state(chan, ST_STOPPED, "restart cancelled in RESTART_WAIT");
    if (started_events[chan] != starts)
      fail($sformatf("channel %0d: started event from a cancelled restart", chan));

    // restart with the clock still off for a while
    #(real'(MIN_IDLE) * core_period);
    start_channel(chan, longint'($urandom_range(400)) - 200);
    while (chan_idle[chan] !== 1'b0)
      @(posedge clk_core);
    #500;
    read_state(state);
    if (!adc_on[chan] && state[chan] != ST_RESTARTING)
      fail($sformatf("channel %0d in state %0d before its clock returned", chan, state[chan]));
    wait_started(chan, starts + 1);
    wait_dumps(chan, 2);
  endtask

  task automatic run_clock_cut();
    bit [31:0] words [$];
    int        state [4];
    int        stops [4];
    int        chan;

    gap_rate = 64;
    bring_up(TRACKING, NO_DWELL);
    start_all(4'hF);
    for (int index = 0; index < 4; index++)
      wait_dumps(index, 1);
    for (int index = 0; index < 4; index++) begin
      adc_cut_at_once[index] = 1;
      seq_return_delay[index] = 6000.0 + 0.001 * $urandom_range(3000000);
    end

    finished = 0;
    for (int index = 0; index < 4; index++) begin
      fork
        automatic int slot = index;
        begin
          #(real'(slot) * 3000.0 + 0.001 * $urandom_range(2000000));
          restart_after_cut(slot);
          finished++;
        end
      join_none
    end
    while (finished < 4)
      @(posedge clk_core);

    // every channel stopped, then a reset with records held in the buffer
    for (int index = 0; index < 4; index++) begin
      seq_return_delay[index] = 12000.0 + 0.001 * $urandom_range(3000000);
      stops[index] = stopped_events[index];
      stop_channel(index);
    end
    for (int index = 0; index < 4; index++)
      wait_stopped(index, stops[index] + 1);
    output_stalled = 1;
    words = '{header(OP_READ_FIXED, 0, 1, TOP_ID, 64)};
    send_packet(words);
    #(1000.0 + 0.001 * $urandom_range(2000000));

    // short reset pulse between two core edges
    @(posedge clk_core);
    #0.5;
    global_reset_assert();
    #0.5;
    global_reset_release();
    output_stalled = 0;

    // nothing from before the reset leaves after it
    repeat (300) begin
      @(negedge clk_core);
      if (meas_tvalid === 1'b1) begin
        fail($sformatf("m_axis_meas_tvalid high after the reset before any command, tdata %h", meas_tdata));
        break;
      end
    end

    // channels wait in RESTARTING until their clocks come back
    read_state(state);
    for (int index = 0; index < 4; index++)
      if (!adc_on[index] && state[index] != ST_RESTARTING)
        fail($sformatf("channel %0d in state %0d after the reset, its clock still off", index, state[index]));
    chan = $urandom_range(3);
    if (!adc_on[chan]) begin
      words = '{header(OP_READ, chan, 0, CTRL, 1)};
      expect_error(words, 3);
    end
    wait_all_run();
    for (int index = 0; index < 4; index++)
      if ($realtime < adc_return_time[index] + 16.0 * adc_period[index])
        fail($sformatf("channel %0d in RUN before its clock had run 16 cycles", index));

    set_up(TRACKING, NO_DWELL);
    start_all(4'hF);
    for (int index = 0; index < 4; index++)
      wait_dumps(index, 2);
  endtask

  // RESETS ACTING ALONE
  // rst_n rises at least 0.5 ns from every running clk_adcN edge, so that the
  // bench counts the same edges from the release as the channel does.
  task automatic release_clear_of_adc_edges();
    bit  clear;
    real offset;
    forever begin
      clear = 1;
      for (int chan = 0; chan < 4; chan++)
        if (adc_on[chan]) begin
          offset = $realtime - adc_edge_time[chan];
          offset = offset - adc_period[chan] * $floor(offset / adc_period[chan]);
          if (offset < 0.5 || adc_period[chan] - offset < 0.5)
            clear = 0;
        end
      if (clear)
        break;
      #0.25;
    end
    rst_n = 1;
    cmd_abort = 0;
  endtask

  // The core clock comes back on its old edge grid, so the edge numbers of the
  // time base functions still hold. Its first edge is edge 1 of the release.
  task automatic restart_core_clock();
    real middle;
    middle = edge_time(edge_at_or_before($realtime) + 1) - 0.5 * core_period;
    if (middle < $realtime + 0.1)
      middle += core_period;
    #(middle - $realtime);
    core_stopped = 0;
    release_edge = edge_at_or_before($realtime);
  endtask

  task automatic wait_run(bit [3:0] mask);
    int state [4];
    bit ready;
    for (int attempt = 0; attempt < 200; attempt++) begin
      read_state(state);
      ready = 1;
      for (int chan = 0; chan < 4; chan++)
        if (mask[chan] && state[chan] != ST_RUN)
          ready = 0;
      if (ready)
        return;
      #200;
    end
    fail($sformatf("channels %b not in RUN: %0d %0d %0d %0d", mask, state[0], state[1], state[2], state[3]));
  endtask

  // ACCESS AT THE RESTART
  // chan_rst_n rises at the core edge where chan_idle falls, and
  // stat_running at the 19th clk_adcN edge after it (or after a clock returns
  // that was stopped through rst_n). The controller's synchronizer takes it at
  // the first and second core edges after that clk_adcN edge, and the
  // controller leaves RESTARTING at the third: a header taken at the third
  // still gets error 3, one taken at the fourth is served.
  int     idle_falls [4];
  bit     restart_access_busy;    // one restart with an access at a time, so that the port is free for it
  longint idle_fall_cycles [4];   // clk_adcN edges counted when chan_idle fell
  real    idle_fall_time [4];
  logic   [3:0] idle_last;

  initial begin
    idle_last = 4'b0000;
    restart_access_busy = 0;
    stall_time = -1.0e18;
    port_activity_edge = 0;
    activity_before_take = 0;
    exact_stops = 0;
    for (int chan = 0; chan < 4; chan++) begin
      idle_falls[chan] = 0;
      idle_fall_cycles[chan] = 0;
      idle_fall_time[chan] = 0.0;
      stop_exact[chan] = 0;
      retention_edge[chan] = -1.0;
    end
  end

  always @(chan_idle) begin
    for (int chan = 0; chan < 4; chan++)
      if (chan_idle[chan] === 1'b0 && idle_last[chan] === 1'b1 && rst_n === 1'b1) begin
        idle_falls[chan]++;
        idle_fall_cycles[chan] = adc_cycles[chan];
        idle_fall_time[chan] = $realtime;
      end
    idle_last = chan_idle;
  end

  // Distance from a time to the nearest clk_core rising edge
  function automatic real core_edge_distance(real time_ns);
    real offset;
    offset = time_ns - core_first_edge;
    offset = offset - core_period * $floor(offset / core_period);
    return (offset < core_period - offset) ? offset : core_period - offset;
  endfunction

  // Phase of a returning clk_adcN whose first 40 edges all lie at least
  // 0.5 ns from the clk_core edges, so that the edge counts of the restart
  // are never in doubt.
  function automatic real clear_return_phase(int chan);
    real phase;
    bit  clear;
    phase = 0.0;
    for (int attempt = 0; attempt < 400; attempt++) begin
      phase = 0.001 * $urandom_range(8000);
      clear = 1;
      for (int index = 0; index < 40 && clear; index++)
        if (core_edge_distance($realtime + phase + real'(index) * adc_period[chan]) < 0.5)
          clear = 0;
      if (clear)
        break;
    end
    return phase;
  endfunction

  // A fresh READ whose header is taken at the fourth core edge after the
  // clk_adcN edge that raises stat_running (served), or at the third
  // (error 3). falls is idle_falls before the START of a run-bit restart, or
  // -1 for a clock that returns after rst_n, which must still be stopped.
  task automatic access_at_restart(int chan, bit served, int falls, bit [7:0] address, int count,
                                   output orx_expect outcome);
    longint    reference;
    longint    first;
    longint    target;
    real       raised;
    bit [31:0] word;

    if (falls < 0)
      reference = adc_cycles[chan];
    else begin
      while (idle_falls[chan] <= falls)
        @(posedge clk_core);
      reference = idle_fall_cycles[chan];
      if (adc_on[chan] && !adc_clear(chan, idle_fall_time[chan]))
        fail($sformatf("channel %0d: clk_adc%0d edge within 0.5 ns of the core edge that released the channel",
                       chan, chan));
    end
    while (cmd_busy)
      @(posedge clk_core);
    cmd_busy = 1;
    if (adc_cycles[chan] >= reference + 19)
      fail($sformatf("channel %0d: the port was busy until after stat_running rose", chan));
    // (a loop, since a wait on an expression of this task's arguments loses
    // them to a concurrent call in Verilator)
    while (adc_cycles[chan] < reference + 19) begin
      @(posedge adc_pins[chan]);
      #0.01;
    end
    raised = adc_edge_time[chan];
    if (core_edge_distance(raised) < 0.5)
      fail($sformatf("channel %0d: the clk_adc%0d edge that raises stat_running is %.3f ns from a core edge", chan,
                     chan, core_edge_distance(raised)));
    first = edge_after(raised);
    target = first + (served ? 3 : 2);
    if (edge_time(target - 1) + 1.0 > $realtime)
      #(edge_time(target - 1) + 1.0 - $realtime);

    word = header(OP_READ, chan, 0, address, count);
    if (served)
      outcome = new(word, count, 0);
    else
      outcome = new(word, 0, 3);
    expects.push_back(outcome);
    cmd_tdata = word;
    cmd_tlast = 1;
    cmd_tvalid = 1;
    forever begin
      @(negedge clk_core);
      if (cmd_abort || cmd_tready)
        break;
    end
    @(posedge clk_core);
    last_handshake_edge = edge_at_or_before($realtime);
    #1;
    cmd_tvalid = 0;
    cmd_tlast = 0;
    cmd_busy = 0;
    $display("channel %0d: READ header taken at core edge %0d after the clk_adc%0d edge that raised stat_running, %s",
             chan, last_handshake_edge - first + 1, chan, served ? "to be served" : "to get error 3");
    if (last_handshake_edge != target)
      fail($sformatf("channel %0d: READ header taken at core edge %0d after stat_running rose, not at %0d", chan,
                     last_handshake_edge - first + 1, target - first + 1));
  endtask

  // Stop (unless stopped), restart at once and READ CODE_AID at the first
  // cycle out of RESTARTING (served) or at the cycle before
  task automatic restart_with_access(int chan, bit served);
    int        stops;
    int        starts;
    int        falls;
    orx_expect outcome;
    bit [31:0] expected [$];
    if (chan_idle[chan] !== 1'b1) begin
      stops = stopped_events[chan];
      stop_channel(chan);
      wait_stopped(chan, stops + 1);
    end
    starts = started_events[chan];
    falls = idle_falls[chan];
    start_channel(chan, 100);
    access_at_restart(chan, served, falls, CODE_AID, 1, outcome);
    wait_started(chan, starts + 1);
    while (!resumed[chan])
      @(posedge clk_core);
    drive_valid[chan] = 0;
    expected.push_back({17'd0, code_aid[chan]});
    check_restart_access(chan, served, outcome, CODE_AID, expected, "restart");
  endtask

  task automatic restart_access_lock();
    while (restart_access_busy)
      @(posedge clk_core);
    restart_access_busy = 1;
  endtask

  // The READ's outcome: the served one must hold the expected registers, and
  // after the refused one a READ once the channel runs must.
  task automatic check_restart_access(int chan, bit served, orx_expect outcome, bit [7:0] address,
                                      bit [31:0] expected [$], string context_text);
    bit [31:0] data [$];
    await(outcome);
    if (served) begin
      data.delete();
      foreach (outcome.records[index])
        data.push_back(outcome.records[index][31:0]);
      if (outcome.got_error != 0)
        fail($sformatf("%s: channel %0d refused the READ taken in its first cycle out of RESTARTING with error %0d",
                       context_text, chan, outcome.got_error));
    end
    else
      read_regs(chan, 0, address, expected.size(), 0, data);
    if (data.size() != expected.size())
      fail($sformatf("%s: channel %0d READ gave %0d responses, expected %0d", context_text, chan, data.size(),
                     expected.size()));
    else
      foreach (expected[index])
        if (data[index] != expected[index])
          fail($sformatf("%s: channel %0d register %0d reads %h, expected %h", context_text, chan, index,
                         data[index], expected[index]));
  endtask

  // AIMED STOPS
  // Pairs from the last one captured to the one that closes the running
  // integration, when every pair from here is valid and the loop is open, so
  // that the NCO steps by NCO_INC alone. -1 when that cannot be foreseen.
  function automatic int pairs_to_close(int chan);
    orx_channel_model model;
    int        remaining;
    int        length;
    bit [31:0] phase;
    bit [31:0] previous;
    bit [31:0] increment;
    model = models[chan];
    if (model == null || !model.started || model.regs[REG_CTRL][0])
      return -1;
    length = (model.regs[REG_INT_LEN][15:0] > 255) ? int'(model.regs[REG_INT_LEN][15:0]) : 255;
    if (model.in_guard)
      remaining = GUARD_LENGTH - model.guard_count + 2 * ((model.guard_count == 0 ? length : model.int_length) + 1);
    else
      remaining = 2 * (model.int_length + 1) - model.accumulated;
    increment = 32'(sat(0, INT31_MAX, longint'(model.regs[REG_NCO_INC])));
    phase = model.phase;
    for (int pairs = 1; pairs < 4000; pairs++) begin
      previous = phase;
      phase = phase + increment;
      if (phase[31] != previous[31]) begin
        remaining--;
        if (remaining == 0)
          return pairs;
      end
    end
    return -1;
  endfunction

  // A STOP taken so that the next integration of a searching channel with
  // its loop open changes stat_int_toggle one clk_adc edge after the
  // retention edge (late) or at it. Its end then starts the bin update, so
  // the integration RAM is busy when the marker could go. The gaps in the
  // valid pairs are held off meanwhile.
  task automatic aim_stop(int chan, bit late);
    int        saved_gap;
    int        pairs;
    int        stops;
    real       toggle;
    real       target;
    longint    request;
    bit [31:0] tag;
    bit        aimed;

    saved_gap = gap_rate;
    gap_rate = 0;
    repeat (3)
      @(posedge adc_pins[chan]);
    aimed = 0;
    stops = stopped_events[chan];
    for (int attempt = 0; attempt < 8 && !aimed; attempt++) begin
      pairs = -1;
      while (pairs < 0 || pairs > 24) begin
        @(negedge clk_core);
        pairs = pairs_to_close(chan);
        if (pairs < 0 && models[chan] != null && !models[chan].started && !resumed[chan])
          break;
      end
      if (pairs < 0) begin
        fail($sformatf("channel %0d: no integration to aim a STOP at", chan));
        break;
      end
      toggle = adc_edge_time[chan] + real'(pairs + 6) * adc_period[chan];
      target = late ? toggle - adc_period[chan] : toggle;
      // core edge k+2 between the fourth and third clk_adc edges before the
      // retention edge, clear of both
      request = edge_after(target - 4.0 * adc_period[chan] + 0.5);
      if (edge_time(request) > target - 3.0 * adc_period[chan] - 0.5 || cmd_busy ||
          edge_time(request - 4) + 0.5 * core_period < $realtime + 0.1) begin
        wait_integration_end(chan);
        continue;
      end
      tag = 32'(pair_count[chan] + pairs - 1);
      stop_channel(chan, 0, 1, request - 2);
      aimed = 1;
      $display("channel %0d: STOP taken at core edge %0d, so that the integration with tag %0d changes stat_int_toggle %s the retention edge (%s)",
               chan, last_handshake_edge, tag, late ? "one clk_adc edge after" : "at",
               late ? "not retained" : "retained");
      if (last_handshake_edge != request - 2 || !stop_exact[chan])
        fail($sformatf("channel %0d: aimed STOP taken at core edge %0d, planned %0d, %s", chan, last_handshake_edge,
                       request - 2, stop_exact[chan] ? "exact" : "not held exactly"));
    end
    if (!aimed)
      fail($sformatf("channel %0d: no integration end could be aimed at", chan));
    gap_rate = saved_gap;
    wait_stopped(chan, stops + 1);
  endtask

  // The first dump's tag against the model, which counted from the pair
  // captured with stat_running.
  task automatic check_first_tags(bit [3:0] mask, string context_text);
    for (int chan = 0; chan < 4; chan++) begin
      if (!mask[chan])
        continue;
      $display("%s: channel %0d first tag %0d, model %0d, %0d pairs counted before the start", context_text, chan,
               first_tag[chan], first_model_tag[chan], pairs_before_start[chan]);
      if (first_tag[chan] != first_model_tag[chan])
        fail($sformatf("%s: channel %0d first tag %0d, model %0d (pairs counted from the one with stat_running)",
                       context_text, chan, first_tag[chan], first_model_tag[chan]));
      if (pairs_before_start[chan] == 0)
        fail($sformatf("%s: channel %0d counted no pair before the start", context_text, chan));
    end
  endtask

  task automatic run_reset_alone();
    bit [31:0] words [$];
    bit [31:0] data [$];
    bit [31:0] expected [$];
    orx_expect outcome;
    int        state [4];
    int        chan;
    int        other;
    int        third;
    int        stops;
    int        starts;
    int        falls;
    bit        served;
    longint    cycles;
    bit [3:0]  running;
    quad_t     modes;

    gap_rate = 64;

    // core held in reset across the release
    // The channels leave reset on their own clocks and count valid pairs,
    // which the models get once they exist.
    @(negedge clk_core);
    core_stopped = 1;
    for (int index = 0; index < 4; index++)
      valid_in_reset[index] = 1;
    #(300.0 + 0.001 * $urandom_range(200000));
    release_clear_of_adc_edges();
    for (int index = 0; index < 4; index++) begin
      origin_countdown[index] = 19;
      forced_pairs[index] = 40;
    end
    repeat (60) begin
      #10;
      if (cmd_tready !== 1'b0 || meas_tvalid !== 1'b0 || chan_idle !== 4'b0000) begin
        fail($sformatf("with clk_core stopped in reset tready %b, tvalid %b, chan_idle %b", cmd_tready, meas_tvalid,
                       chan_idle));
        break;
      end
    end
    for (int index = 0; index < 4; index++)
      if (valid_in_reset[index] || !pair_logging[index])
        fail($sformatf("clk_adc%0d ran fewer than 59 edges while clk_core was stopped", index));

    // first command, on the port before the core clock returns
    words = '{header(OP_READ, 0, 1, TOP_ID, 2)};
    outcome = new(words[0], 2, 0);
    fork
      send_packet(words, outcome);
    join_none
    restart_core_clock();
    wait (!cmd_busy);
    if (last_handshake_edge != release_edge + 4)
      fail($sformatf("first command word after the core reset taken at core edge %0d, expected 4",
                     last_handshake_edge - release_edge));
    await(outcome);
    if (outcome.records.size() == 2 && (outcome.records[0][31:0] != ID_VALUE || outcome.records[1][31:0] != 1000))
      fail($sformatf("after the core reset ID and MIN_IDLE read %h %h", outcome.records[0][31:0],
                     outcome.records[1][31:0]));
    read_state(state);
    for (int index = 0; index < 4; index++)
      if (state[index] != ST_RUN)
        fail($sformatf("channel %0d in state %0d after the core reset, expected RUN", index, state[index]));
    check_status_reset("after the core reset");

    new_models();
    replay_pairs();
    configure_all(TRACKING, NO_DWELL);
    start_all(4'hF);
    for (int index = 0; index < 4; index++)
      wait_dumps(index, 1);
    check_first_tags(4'hF, "core reset alone");

    // channel reset with valid pairs, READ at the restart
    // The clock runs while chan_idle is high and stops 30 core cycles before
    // the restart, so that its first edge after the return is edge 1.
    chan = $urandom_range(3);
    adc_late_stop[chan] = real'(MIN_IDLE - 30) * core_period;
    seq_return_delay[chan] = 200.0 + 0.001 * $urandom_range(300000);
    valid_in_reset[chan] = 1;
    stops = stopped_events[chan];
    stop_mid_dump(chan);
    wait_stopped(chan, stops + 1);
    starts = started_events[chan];
    cycles = adc_cycles[chan];
    falls = idle_falls[chan];
    start_channel(chan, 100);
    wait_idle_low(chan, 1.5 * real'(MIN_IDLE) * core_period);
    if (adc_on[chan])
      fail($sformatf("clk_adc%0d still running when chan_idle fell", chan));
    if (adc_cycles[chan] - cycles < 200)
      fail($sformatf("clk_adc%0d ran only %0d cycles while the channel was stopped", chan, adc_cycles[chan] - cycles));
    origin_countdown[chan] = 19;
    forced_pairs[chan] = 40;
    served = 1'($urandom_range(1));
    access_at_restart(chan, served, falls, CTRL, 9, outcome);
    wait_started(chan, starts + 1);
    wait_dumps(chan, 2);
    expected.delete();
    for (int address = 0; address < 8; address++)
      expected.push_back(shadow[chan][address]);
    expected.push_back({17'd0, code_aid[chan]});
    check_restart_access(chan, served, outcome, CTRL, expected, "restart");
    check_first_tags(4'(1 << chan), "restart with valid pairs in reset");
    adc_late_stop[chan] = 0.0;

    // rst_n with one clock stopped
    other = (chan + 1 + $urandom_range(2)) % 4;
    running = ~4'(1 << other);
    seq_return_delay[other] = 1.0e9;
    stops = stopped_events[other];
    stop_channel(other);
    wait_stopped(other, stops + 1);
    while (adc_on[other])
      @(posedge clk_core);
    words.delete();
    words.push_back(header(OP_WRITE_FIXED, chan, 0, BIN_ADDR, 300));
    for (int word = 0; word < 300; word++)
      words.push_back(32'(word + 1));
    cmd_bubbles = 1;
    fork
      send_packet(words);
    join_none
    #(300.0 + 0.001 * $urandom_range(600000));
    global_reset_assert();
    #(30.0 + 0.001 * $urandom_range(170000));
    if (chan_idle !== 4'b0000)
      fail($sformatf("chan_idle %b in reset", chan_idle));
    wait (!cmd_busy);
    cmd_bubbles = 0;
    global_reset_release();

    read_regs(0, 1, TOP_ID, 1, 0, data);
    if (read_word(data, 0) != ID_VALUE)
      fail($sformatf("ID reads %h after the reset", read_word(data, 0)));
    wait_run(running);
    check_state(other, ST_RESTARTING, "clock stopped across rst_n");
    if (chan_idle[other] !== 1'b0)
      fail($sformatf("chan_idle[%0d] high after rst_n with its clock stopped", other));
    words = '{header(OP_READ, other, 0, CTRL, 1)};
    expect_error(words, 3);
    read_regs(chan, 0, BIN_ADDR, 1, 0, data);
    if (read_word(data, 0) != 0)
      fail($sformatf("channel %0d BIN_ADDR reads %0d after the reset cut its write", chan, read_word(data, 0)));

    // the other channels run and dump, channel 0 and one more searching with
    // the loop open, so that their integration ends can be foreseen for the
    // stops at the end
    third = 1;
    while (third == other)
      third++;
    modes = TRACKING;
    modes[0] = 32'd4;
    modes[third] = 32'd4;
    new_models(chan);
    configure_all(modes, NO_DWELL, running);
    start_all(running);
    words = '{header(OP_WRITE, other, 0, VALID_THR, 1), 32'd77};
    expect_error(words, 3);
    for (int index = 0; index < 4; index++)
      if (running[index])
        wait_dumps(index, 2);
    check_state(other, ST_RESTARTING, "other channels dumping");
    if (chan_idle[other] !== 1'b0 || adc_on[other])
      fail($sformatf("channel %0d: chan_idle %b, clock on %b before its clock returned", other, chan_idle[other],
                     adc_on[other]));

    // clock back, with a READ at the first cycle out of RESTARTING or the one
    // before, whichever the restart above did not have
    valid_in_reset[other] = 1;
    origin_countdown[other] = 19;
    forced_pairs[other] = 40;
    fork
      begin
        #(200.0 + 0.001 * $urandom_range(300000));
        adc_phase[other] = clear_return_phase(other);
        adc_on[other] = 1;
      end
    join_none
    access_at_restart(other, !served, -1, CTRL, 9, outcome);
    expected.delete();
    for (int address = 0; address < 9; address++)
      expected.push_back(shadow[other][address]);
    check_restart_access(other, !served, outcome, CTRL, expected, "rst_n with the clock stopped");
    while (valid_in_reset[other])
      @(posedge clk_core);
    configure_channel(other, modes[other], 0);
    load_code(other);
    starts = started_events[other];
    start_channel(other, 200);
    wait_started(other, starts + 1);
    wait_dumps(other, 2);
    check_first_tags(4'(1 << other), "clock returned after rst_n");
    for (int index = 0; index < 4; index++)
      if (running[index])
        wait_dumps(index, dumps_since_resume[index] + 1);

    // stops aimed at the retention edge: one integration changes
    // stat_int_toggle one clk_adc edge after it and must not be dumped, the
    // other at it and must be
    aim_stop(0, 1);
    aim_stop(third, 0);

    // every channel restarts through the run bit with a READ at the first
    // cycle out of RESTARTING and at the cycle before, where the restarts
    // above have not had it. The valid pairs stop here and the signals start
    // again near chip 0, so that none runs past the code loaded.
    seq_return_delay[other] = 100.0 + 0.001 * $urandom_range(900000);
    for (int index = 0; index < 4; index++)
      drive_valid[index] = 0;
    rebase_signals();
    for (int index = 0; index < 4; index++)
      for (int variant = 0; variant < 2; variant++)
        if (!((index == chan && variant == int'(served)) || (index == other && variant == int'(!served))))
          restart_with_access(index, variant == 1);
    $display("%0d STOPs held exactly to their retention edge", exact_stops);
  endtask

  // TEST MODE
  // The reset synchronizers are bypassed, so a reset pulse between two clk_scan
  // edges leaves the core with no clock edge in reset at all.
  task automatic run_test_mode();
    bit [31:0] words [$];
    bit [31:0] data [$];
    int        starts;
    int        stops;
    int        ends;

    global_reset_release();
    read_regs(0, 1, TOP_ID, 1, 0, data);
    if (read_word(data, 0) != ID_VALUE)
      fail($sformatf("ID reads %h in test mode", read_word(data, 0)));
    wait_all_run();
    write_reg(0, 1, TOP_MIN_IDLE, MIN_IDLE);

    // responses held in the buffer across the reset
    output_stalled = 1;
    words = '{header(OP_READ_FIXED, 0, 1, TOP_MIN_IDLE, 16)};
    send_packet(words);
    #2000;
    @(posedge clk_core);
    #(5.0 + 0.001 * $urandom_range(10000));
    global_reset_assert();
    #1;
    global_reset_release();
    output_stalled = 0;
    repeat (100) begin
      @(negedge clk_core);
      if (meas_tvalid === 1'b1) begin
        fail($sformatf("m_axis_meas_tvalid high after the reset before any command, tdata %h", meas_tdata));
        break;
      end
    end

    // registers back at their reset values
    read_regs(0, 1, TOP_ID, 2, 0, data);
    if (read_word(data, 0) != ID_VALUE || read_word(data, 1) != 1000)
      fail($sformatf("after the reset in test mode ID and MIN_IDLE read %h %h", read_word(data, 0),
                     read_word(data, 1)));
    wait_all_run();

    // reset in the cycle of channel 0's integration end strobe
    // The partitions take rst_n straight in test mode, so only the reset can
    // clear the strobe. Its RAMs are off, so the integration itself is not
    // checked, and the loop stays open.
    new_models();
    configure_channel(0, 0, 0);
    load_time(48'h0000_0100_0000);
    starts = started_events[0];
    start_channel(0, 0);
    wait_started(0, starts + 1);
    ends = int_ends[0];
    while (int_ends[0] == ends)
      @(negedge clk_scan);
    repeat (5)
      @(negedge clk_scan);
    #1;
    global_reset_assert();
    global_reset_release();
    wait_all_run();
    check_status_reset("after a reset on the integration end in test mode");
    #4000;

    // stop and restart in test mode
    // chan_rst_n follows rst_n alone, so stat_running never drops and the
    // controller waits in RESTARTING until the next rst_n. The ADC pins are
    // not used in test mode, so the sequencer must not bring clk_adc1 back.
    seq_return_delay[1] = 1.0e9;
    write_reg(0, 1, TOP_MIN_IDLE, MIN_IDLE);
    stops = stopped_events[1];
    stop_channel(1);
    wait_stopped(1, stops + 1);
    starts = started_events[1];
    start_channel(1, 100);
    wait_idle_low(1, 1.5 * real'(MIN_IDLE) * core_period);
    #4000;
    check_state(1, ST_RESTARTING, "STOP and START in test mode");
    words = '{header(OP_READ, 1, 0, STATUS, 1)};
    expect_error(words, 3);
    if (chan_idle[1] !== 1'b0 || started_events[1] != starts)
      fail($sformatf("channel 1 after STOP and START in test mode: chan_idle %b, %0d started events", chan_idle[1],
                     started_events[1] - starts));
    global_reset_assert();
    #1;
    global_reset_release();
    wait_all_run();
    check_status_reset("after the restart left waiting in test mode");
  endtask

  // REQUESTS THAT MEET THE STOP AND RESTART SEQUENCE
  // Steps of test=cmd_errors, test=reset_channel, test=restart_late and
  // test=search for the requests of doc/interface.rst that meet a stop, a
  // restart or a start sequence.
  localparam int START_PULSE_EDGES = 67;  // START's last word to the start pulse, nothing waiting

  longint    decoy_ts [4];
  bit [30:0] decoy_phi [4];
  bit [31:0] decoy_rate [4];

  // Core edge that takes a word presented now, once s_axis_cmd_tready is high
  task automatic wait_ready_edge(output longint edge_index);
    int waited;
    waited = 0;
    forever begin
      @(negedge clk_core);
      if (cmd_tready === 1'b1 || cmd_abort)
        break;
      waited++;
      if (waited == 20000) begin
        fail("s_axis_cmd_tready low for 20000 core cycles");
        break;
      end
    end
    edge_index = edge_at_or_before($realtime) + 1;
  endtask

  // Core edge in which the start pulse left the controller, from the time
  // base that the started event carries
  function automatic longint started_edge(int chan);
    return load_edge + (started_t0[chan] - load_value);
  endfunction

  function automatic bit [14:0] aid_of(longint t0, longint ts, bit [30:0] phi, bit [31:0] rate);
    longint delta;
    longint phase;
    delta = t0 - ts;
    phase = longint'(phi) + ((delta * longint'(rate)) >>> 8);
    return phase[30:16];
  endfunction

  // Distance of a time from the nearest clk_adcN edge of the running clock
  function automatic real adc_edge_distance(int chan, real time_ns);
    real offset;
    offset = time_ns - adc_edge_time[chan];
    offset = offset - adc_period[chan] * $floor(offset / adc_period[chan]);
    return (offset < adc_period[chan] - offset) ? offset : adc_period[chan] - offset;
  endfunction

  task automatic send_start(int chan, longint ts, bit [30:0] phi, bit [31:0] rate, orx_expect outcome = null);
    bit [31:0] words [$];
    restart_sent[chan] = restart_sent[chan] || chan_idle[chan];
    words.push_back(header(OP_START, chan, 0, 0, 1));
    words.push_back(ts[31:0]);
    words.push_back({16'd0, ts[47:32]});
    words.push_back({1'b0, phi});
    words.push_back(rate);
    send_packet(words, outcome);
  endtask

  // A START with Ts out of range to a stopped channel restarts it. Error 4
  // comes only once the channel is out of reset and its calculation has run,
  // and the channel is then in RUN without a start.
  task automatic start_out_of_range(int chan, string context_text);
    bit [31:0] words [$];
    bit [31:0] data [$];
    orx_expect outcome;
    longint    ts;
    int        starts;

    starts = started_events[chan];
    if (chan_idle[chan] !== 1'b1)
      fail($sformatf("%s: channel %0d not stopped before the START", context_text, chan));
    ts = time_base_now() + 64'h100_0000 + 64'd100000;
    words = '{header(OP_START, chan, 0, 0, 1)};
    outcome = new(words[0], 0, 4);
    send_start(chan, ts, 31'h1234_5678, signals[chan].rate_word(core_period), outcome);
    await(outcome);
    $display("%s: channel %0d error %0d %.1f ns after its clock returned", context_text, chan, outcome.got_error,
             $realtime - adc_return_time[chan]);
    if (chan_idle[chan] !== 1'b0 || !adc_on[chan]
        || $realtime < adc_return_time[chan] + 19.0 * adc_period[chan])
      fail($sformatf("%s: channel %0d error %0d before the channel was out of reset", context_text, chan,
                     outcome.got_error));
    check_state(chan, ST_RUN, context_text);
    read_regs(chan, 0, STATUS, 1, 0, data);
    if ((read_word(data, 0) & 3) != 1)
      fail($sformatf("%s: channel %0d STATUS reads %h, expected running and not started", context_text, chan,
                     read_word(data, 0)));
    if (started_events[chan] != starts || chan_idle[chan] !== 1'b0)
      fail($sformatf("%s: channel %0d %0d started events, chan_idle %b", context_text, chan,
                     started_events[chan] - starts, chan_idle[chan]));
  endtask

  // STOP right behind a START from RUN. It waits in the parser, with
  // s_axis_cmd_tready low, until the start sequence has ended, then applies.
  task automatic stop_in_starting(int chan);
    longint taken;
    longint stop_edge;
    longint ready;
    longint pulse;
    int     starts;
    int     stops;

    starts = started_events[chan];
    stops = stopped_events[chan];
    start_channel(chan, 200);
    taken = start_edge[chan];
    stop_channel(chan);
    stop_edge = last_handshake_edge;
    wait_ready_edge(ready);
    wait_started(chan, starts + 1);
    pulse = started_edge(chan);
    wait_stopped(chan, stops + 1);
    // The resume 8 clk_adc cycles after the started event can come after
    // chan_idle rose, so the valid is held low again for the next start.
    drive_valid[chan] = 0;
    $display("STOP in STARTING: channel %0d STOP taken %0d core edges after the START, start pulse at %0d, %s %0d",
             chan, stop_edge - taken, pulse - taken, "s_axis_cmd_tready high again for the edge", ready - taken);
    if (stop_edge >= pulse)
      fail($sformatf("STOP in STARTING: channel %0d STOP taken at core edge %0d after the START, not before the %s",
                     chan, stop_edge - taken, $sformatf("start pulse at %0d", pulse - taken)));
    if (ready < pulse + 2)
      fail($sformatf("STOP in STARTING: s_axis_cmd_tready high for core edge %0d after the START, %s %0d", ready - taken,
                     "before the start sequence had ended with the pulse at", pulse - taken));
    check_state(chan, ST_STOPPED, "STOP in STARTING");
    if (chan_idle[chan] !== 1'b1)
      fail($sformatf("STOP in STARTING: chan_idle[%0d] low after the stop", chan));
  endtask

  // STOP behind a START from RUN whose Ts is out of range: it waits until
  // the calculation has given error 4 and the channel is back in RUN.
  task automatic stop_behind_error_4(int chan);
    bit [31:0] words [$];
    orx_expect outcome;
    longint    ts;
    longint    taken;
    longint    stop_edge;
    longint    ready;
    int        stops;

    stops = stopped_events[chan];
    ts = time_base_now() - 64'h100_0000 - 64'd100000;
    words = '{header(OP_START, chan, 0, 0, 1)};
    outcome = new(words[0], 0, 4);
    send_start(chan, ts, 31'h0765_4321, signals[chan].rate_word(core_period), outcome);
    taken = last_handshake_edge;
    stop_channel(chan);
    stop_edge = last_handshake_edge;
    wait_ready_edge(ready);
    await(outcome);
    wait_stopped(chan, stops + 1);
    $display("STOP in STARTING ended by error 4: channel %0d STOP taken %0d core edges after the START, %s %0d", chan,
             stop_edge - taken, "s_axis_cmd_tready high again for the edge", ready - taken);
    if (stop_edge - taken > 18)
      fail($sformatf("STOP behind error 4: channel %0d STOP taken %0d core edges after the START", chan,
                     stop_edge - taken));
    if (ready - taken < START_PULSE_EDGES - 64 + 18)
      fail($sformatf("STOP behind error 4: s_axis_cmd_tready high for core edge %0d after the START, %s", ready - taken,
                     "before its calculation had ended"));
    check_state(chan, ST_STOPPED, "STOP behind error 4");
  endtask

  // LOAD_TIME inside the 64 cycles between T and the start pulse. The pulse
  // does not move, the started event carries the loaded time base and the
  // aid is that of the old one.
  task automatic load_time_in_start(int chan);
    bit [31:0] data [$];
    longint    old_edge;
    longint    old_value;
    longint    taken;
    longint    pulse;
    int        starts;

    starts = started_events[chan];
    start_channel(chan, -1000);
    taken = start_edge[chan];
    repeat (20)
      @(posedge clk_core);
    old_edge = load_edge;
    old_value = load_value;
    load_time(time_base_now() - 64'd1000000);
    // Ts in the loaded time base, so that the model's aid uses the old t0
    start_ts[chan] += load_value - (old_value + (load_edge - old_edge));
    wait_started(chan, starts + 1);
    pulse = started_edge(chan);
    $display("LOAD_TIME in the start sequence: channel %0d, LOAD_TIME at core edge %0d, pulse at %0d after the START",
             chan, load_edge - taken, pulse - taken);
    if (load_edge <= taken + 3 || load_edge >= taken + START_PULSE_EDGES)
      fail($sformatf("LOAD_TIME in the start sequence: loaded at core edge %0d after the START, outside 4 to %0d",
                     load_edge - taken, START_PULSE_EDGES - 1));
    if (pulse != taken + START_PULSE_EDGES)
      fail($sformatf("LOAD_TIME in the start sequence: channel %0d started event %0d, %s %0d core edges after %s %0d",
                     chan, started_t0[chan], "the loaded time base of the pulse", pulse - taken,
                     "the START, expected", START_PULSE_EDGES));
    wait_dumps(chan, 2);
    read_regs(chan, 0, CODE_AID, 1, 0, data);
    if (read_word(data, 0) != {17'd0, code_aid[chan]})
      fail($sformatf("LOAD_TIME in the start sequence: channel %0d CODE_AID reads %h, expected %h", chan,
                     read_word(data, 0), code_aid[chan]));
  endtask

  // Steps of test=cmd_errors on channel 1, which the run leaves stopped
  task automatic cmd_errors_requests();
    int stops [4];

    // START out of range to a stopped channel
    start_out_of_range(1, "START out of range to a stopped channel");

    // STOP in STARTING, the sequence ending in RUN after error 4
    stop_behind_error_4(1);

    // STOP in STARTING, the sequence ending in STARTED
    start_out_of_range(1, "START out of range to a stopped channel, again");
    stop_in_starting(1);

    // LOAD_TIME between a START and its started event, with the other
    // channels stopped so that no time tag of theirs spans the load
    start_out_of_range(1, "START out of range to a stopped channel, a third time");
    for (int chan = 0; chan < 4; chan++)
      if (chan != 1) begin
        stops[chan] = stopped_events[chan];
        stop_channel(chan);
      end
    for (int chan = 0; chan < 4; chan++)
      if (chan != 1)
        wait_stopped(chan, stops[chan] + 1);
    load_time_in_start(1);
  endtask

  // First START of two to a stopped or restarting channel. Its time, phase
  // and rate all differ from the second one's, by enough that an aid made
  // with any of them shows.
  task automatic start_decoy(int chan);
    longint ts;
    ts = time_base_now() + 4000;
    decoy_ts[chan] = ts;
    decoy_phi[chan] = 31'(longint'(start_phi[chan]) + 64'h1000_0000 + 64'($urandom_range(65535)));
    decoy_rate[chan] = signals[chan].rate_word(core_period) + (signals[chan].rate_word(core_period) >> 2);
    send_start(chan, ts, decoy_phi[chan], decoy_rate[chan]);
  endtask

  // The second START's aid in CODE_AID and in the dumps, which the model
  // checks with that aid
  task automatic check_replaced(int chan, string context_text);
    bit [31:0] data [$];
    longint    ts;
    bit [30:0] phi;
    bit [31:0] rate;
    bit [14:0] aid;
    int        distance;

    wait_dumps(chan, 2);
    read_regs(chan, 0, CODE_AID, 1, 0, data);
    if (read_word(data, 0) != {17'd0, code_aid[chan]})
      fail($sformatf("%s: channel %0d CODE_AID reads %h, the second START gives %h", context_text, chan,
                     read_word(data, 0), code_aid[chan]));
    for (int mask = 1; mask < 8; mask++) begin
      ts = mask[0] ? decoy_ts[chan] : start_ts[chan];
      phi = mask[1] ? decoy_phi[chan] : start_phi[chan];
      rate = mask[2] ? decoy_rate[chan] : start_rate[chan];
      aid = aid_of(started_t0[chan], ts, phi, rate);
      distance = phase_distance(int'(aid), int'(code_aid[chan]));
      if (distance < 16 && distance > -16)
        fail($sformatf("%s: channel %0d aid %h with the first START's fields %b, too near the second's %h",
                       context_text, chan, aid, 3'(mask), code_aid[chan]));
    end
    $display("%s: channel %0d aid %h from the second START", context_text, chan, code_aid[chan]);
  endtask

  // chan_idle high for exactly this many core cycles from its rise, with a
  // START waiting in RESTART_WAIT
  task automatic check_idle_cycles(int chan, int cycles, string context_text);
    longint rise;
    longint fall;
    int     waited;
    rise = edge_at_or_before(idle_rise_time[chan]);
    if (chan_idle[chan] !== 1'b1)
      fail($sformatf("%s: chan_idle[%0d] low before the check", context_text, chan));
    waited = 0;
    while (chan_idle[chan] !== 1'b0 && waited < 4 * cycles + 1000) begin
      @(negedge clk_core);
      waited++;
    end
    fall = edge_at_or_before($realtime);
    $display("%s: chan_idle[%0d] high for %0d core cycles", context_text, chan, fall - rise);
    if (fall - rise != cycles)
      fail($sformatf("%s: chan_idle[%0d] high for %0d core cycles, expected %0d", context_text, chan, fall - rise,
                     cycles));
  endtask

  // Steps of test=reset_channel: MIN_IDLE written while a channel is
  // stopped, and a second START in RESTART_WAIT
  task automatic reset_channel_requests(int chan);
    int stops;
    int starts;

    stops = stopped_events[chan];
    stop_mid_dump(chan);
    wait_stopped(chan, stops + 1);
    write_reg(0, 1, TOP_MIN_IDLE, 2 * MIN_IDLE);
    starts = started_events[chan];
    start_decoy(chan);
    check_state(chan, ST_RESTART_WAIT, "first START in RESTART_WAIT");
    start_channel(chan, -1000);
    check_state(chan, ST_RESTART_WAIT, "second START in RESTART_WAIT");
    check_idle_cycles(chan, MIN_IDLE, "MIN_IDLE written while stopped");
    wait_started(chan, starts + 1);
    check_replaced(chan, "second START in RESTART_WAIT");

    // the next stop takes the value written
    stops = stopped_events[chan];
    stop_channel(chan);
    wait_stopped(chan, stops + 1);
    starts = started_events[chan];
    start_channel(chan, 100);
    check_idle_cycles(chan, 2 * MIN_IDLE, "stop after the MIN_IDLE write");
    write_reg(0, 1, TOP_MIN_IDLE, MIN_IDLE);
    wait_started(chan, starts + 1);
    wait_dumps(chan, 1);
  endtask

  // TIME BASE CARRY
  // Step of test=cmd_errors. A run that loads a random time base almost
  // never counts through a long carry, so loads place one under dump time
  // tags and under TIME_LO reads. Each carry ripples from bit 0 to bit 31 or
  // beyond, so that it crosses every boundary inside the count.
  localparam longint TAG_CARRY      = 48'h5000_0000_0000;  // bits 0 to 44
  localparam longint LOW_WORD_CARRY = 48'h2B4C_8000_0000;  // TIME_LO 7FFFFFFF to 80000000
  localparam longint HIGH_CARRY     = 48'h0DE2_0000_0000;  // TIME_HI 0DE1 to 0DE2
  localparam int     CARRY_READS    = 32;

  task automatic present_word(bit [31:0] word, bit last, output longint taken);
    int waited;
    cmd_tdata = word;
    cmd_tlast = last;
    cmd_tvalid = 1;
    waited = 0;
    forever begin
      @(negedge clk_core);
      if (cmd_abort || cmd_tready)
        break;
      waited++;
      if (waited == 200000) begin
        fail($sformatf("s_axis_cmd_tready stuck low, word %h", word));
        cmd_abort = 1;
      end
    end
    taken = edge_at_or_before($realtime) + 1;
    if (verbose)
      $display("%.3f cmd %h%s", $realtime, word, last ? " last" : "");
    @(posedge clk_core);
    #1;
    cmd_tvalid = 0;
    cmd_tlast = 0;
  endtask

  // A LOAD_TIME whose header waits in the parser for the channel's next
  // integration end. The data words follow at once, three or four core cycles
  // ahead of the dump's time tag, with a value that puts the tag offset cycles
  // from the carry. A value at or above the carry is loaded as carry - 1
  // instead, whose carry comes at the very next edge.
  task automatic load_under_tag(int chan, longint carry, int offset);
    bit [31:0] tag;
    longint    first;
    longint    planned;
    longint    value;
    longint    taken;
    int        ends;

    while (cmd_busy)
      @(posedge clk_core);
    cmd_busy = 1;
    ends = int_ends[chan];
    @(posedge clk_core);
    #1;
    present_word(header(OP_LOAD_TIME, 0, 1, 0, 1), 0, taken);
    while (int_ends[chan] == ends)
      @(posedge clk_core);

    tag = models[chan].dumps[models[chan].dumps.size() - 1].tag;
    first = edge_after(pair_time[chan][tag % RING] + 6.0 * adc_period[chan]);
    planned = edge_at_or_before($realtime) + 2;
    if (first + 1 - planned < 2)
      fail($sformatf("time base carry: channel %0d tag edge only %0d core edges after the load", chan,
                     first + 1 - planned));
    value = carry + offset - (first + 1 - planned);
    if (value >= carry)
      value = carry - 1;
    #1;
    present_word(value[31:0], 0, taken);
    present_word({16'd0, value[47:32]}, 1, taken);
    cmd_busy = 0;
    last_handshake_edge = taken;
    load_edge = taken;
    load_value = value;
    if (taken != planned)
      fail($sformatf("time base carry: LOAD_TIME taken at core edge %0d, planned %0d", taken, planned));
  endtask

  // TIME_LO and TIME_HI read after loads from carry - 1 down to carry - 32.
  // The value must lie between the time base at the header and at the answer,
  // and the same number of cycles after the header in every read, with one
  // read at the carry and one right after it.
  task automatic read_across_carry(longint carry);
    bit [31:0] data [$];
    longint    value;
    longint    header_edge;
    longint    delay;
    longint    first_delay;
    bit        delay_known;
    int        at_carry;
    int        after_carry;

    at_carry = 0;
    after_carry = 0;
    first_delay = 0;
    delay_known = 0;
    for (int below = 1; below <= CARRY_READS; below++) begin
      load_time(carry - below);
      read_regs(0, 1, TOP_TIME_LO, 2, 0, data);
      header_edge = last_handshake_edge;
      value = (longint'(read_word(data, 1) & 16'hFFFF) << 32) | longint'(read_word(data, 0));
      delay = value - time_base(header_edge);
      if (value < time_base(header_edge - 1) || value > time_base_now())
        fail($sformatf("TIME_LO and TIME_HI read %h after a load %0d below %h, outside %h to %h", value, below,
                       carry, time_base(header_edge - 1), time_base_now()));
      else if (!delay_known) begin
        first_delay = delay;
        delay_known = 1;
      end
      else if (delay != first_delay)
        fail($sformatf("TIME_LO and TIME_HI read %h after a load %0d below %h, held %0d cycles after the edge that took the header, not %0d",
                       value, below, carry, delay, first_delay));
      if (value == carry)
        at_carry++;
      if (value == carry + 1)
        after_carry++;
    end
    $display("time base carry: %0d reads of TIME_LO and TIME_HI across %h, each held %0d cycles after the edge that took the header, %0d at the carry and %0d after it",
             CARRY_READS, carry, first_delay, at_carry, after_carry);
    if (at_carry == 0 || after_carry == 0)
      fail($sformatf("time base carry: %0d TIME_LO reads at %h and %0d at %h, expected one at each", at_carry, carry,
                     after_carry, carry + 1));
  endtask

  task automatic time_base_carry(int chan);
    int offsets [5];
    int tags_below;
    int tags_at;
    int tags_past;
    int stops;

    // dump time tags around the carry
    offsets = '{-2, -1, 0, 1, 4};
    tags_below = 0;
    tags_at = 0;
    tags_past = 0;
    wait_dumps(chan, dumps_since_resume[chan] + 1);
    foreach (offsets[index]) begin
      load_under_tag(chan, TAG_CARRY, offsets[index]);
      wait_dumps(chan, dumps_since_resume[chan] + 1);
      $display("time base carry: channel %0d time tag %h, %0d from the carry, loaded %0d below it", chan,
               last_time_tag[chan], longint'(last_time_tag[chan]) - TAG_CARRY, TAG_CARRY - load_value);
      if (longint'(last_time_tag[chan]) < TAG_CARRY)
        tags_below++;
      else if (longint'(last_time_tag[chan]) == TAG_CARRY)
        tags_at++;
      else
        tags_past++;
    end
    if (tags_below == 0 || tags_at == 0 || tags_past == 0)
      fail($sformatf("time base carry: channel %0d time tags %0d before the carry, %0d at it and %0d after it", chan,
                     tags_below, tags_at, tags_past));

    // reads across the carry, with the channel stopped so that no tag spans
    // the loads
    stops = stopped_events[chan];
    stop_channel(chan);
    wait_stopped(chan, stops + 1);
    read_across_carry(LOW_WORD_CARRY);
    read_across_carry(HIGH_CARRY);
  endtask

  // CHANNEL REGISTER WRITES WHILE THE CHANNEL TRACKS
  // A write's data word taken at core edge X raises the request at X+1, and
  // the write lands at the fifth clk_adcN edge after it. The bench places the
  // word so that edge X+1 lies at least 0.5 ns from every clk_adcN edge, and
  // the model takes the new value from the first pair that sees it.
  localparam int LANDING_EDGE = 5;
  int landing_skew;  // +landing_skew=N moves each write in the model by N pairs, to show the check sees one
  bit tracking_writes_done;
  int landing_seen_early [16];  // writes per register whose model copy differs when taken one pair early
  int landing_seen_late [16];   // and one pair late
  real handshake_free [4];      // time by which the last landed write has released the channel's handshake


  // Pair that first sees a write landing at edge E, less E
  function automatic int first_pair_offset(bit [7:0] address);
    case (address)
      MU_RECIP:  return -2;  // fraction of pair c in cycle c+2
      AGC_LEVEL: return -2;  // level window closed by pair c in cycle c+2
      LOOP_GAIN: return 1;   // error of pair c formed in cycle c+4, taken by the model with pair c+5
      default:   return 0;   // CTRL loop_en and NCO_INC in the increment of pair c in cycle c
    endcase
  endfunction

  task automatic write_landing(int chan, bit [7:0] address, bit [31:0] value, int pair_shift = 0);
    bit [31:0] words [$];
    bit        ready;
    longint    taken;
    real       request;
    longint    first;
    longint    landing;
    longint    pair;
    real       apply_at;

    // A write that follows the last one closely finds its handshake still
    // releasing and raises the request a core cycle late, so the bench waits
    // for the release before taking the port.
    while ($realtime < handshake_free[chan])
      @(posedge clk_core);

    // The bench holds the port and presents the header after an edge P that
    // follows a cycle with tready high, so that the parser takes it at P+1,
    // the data word at P+2, and the request rises at P+3 clear of the edges.
    while (cmd_busy)
      @(posedge clk_core);
    cmd_busy = 1;
    for (int attempt = 0; attempt < 100000; attempt++) begin
      @(negedge clk_core);
      ready = cmd_tready;
      @(posedge clk_core);
      if (ready && adc_edge_distance(chan, edge_time(edge_at_or_before($realtime) + 3)) >= 0.5)
        break;
    end
    #1;
    words = '{header(OP_WRITE, chan, 0, address, 1), value};
    foreach (words[index]) begin
      cmd_tdata = words[index];
      cmd_tlast = (index == words.size() - 1);
      cmd_tvalid = 1;
      for (int waited = 0; waited < 200000; waited++) begin
        @(negedge clk_core);
        if (cmd_tready || cmd_abort)
          break;
      end
      taken = edge_at_or_before($realtime) + 1;
      if (verbose)
        $display("%.3f cmd %h%s", $realtime, words[index], index == words.size() - 1 ? " last" : "");
      @(posedge clk_core);
      #1;
    end
    cmd_tvalid = 0;
    cmd_tlast = 0;
    cmd_busy = 0;
    last_handshake_edge = taken;
    shadow[chan][address] = value;
    request = edge_time(taken + 1);
    if (!adc_on[chan] || adc_edge_distance(chan, request) < 0.3) begin
      fail($sformatf("register write: request edge %.3f ns from a clk_adc%0d edge, clock on %b", adc_edge_distance(
                     chan, request), chan, adc_on[chan]));
      models[chan].regs[address] = value;
      return;
    end
    first = adc_cycles[chan] + longint'($floor((request - adc_edge_time[chan]) / adc_period[chan])) + 1;
    landing = first + LANDING_EDGE - 1;
    pair = landing + first_pair_offset(address) + pair_shift + landing_skew;

    // release bound: acknowledge at E+1, three synchronizer crossings of up
    // to three edges each, and one core edge back to idle, with a margin
    handshake_free[chan] = adc_edge_time[chan] + real'(landing - adc_cycles[chan] + 7) * adc_period[chan]
                           + 8.0 * core_period;
    apply_at = adc_edge_time[chan] + (real'(pair - adc_cycles[chan]) - 0.5) * adc_period[chan];
    if (verbose)
      $display("%.3f register %h of channel %0d = %h lands at clk_adc edge %0d, model from pair %0d", $realtime,
               address, chan, value, landing, pair);
    if (apply_at - adc_period[chan] <= $realtime) begin
      fail($sformatf("register write: pair %0d already stepped", pair));
      models[chan].regs[address] = value;
      return;
    end
    fork
      automatic int        model_chan = chan;
      automatic bit [7:0]  model_address = address;
      automatic bit [31:0] model_value = value;
      automatic real       delay = apply_at - $realtime;
      automatic orx_channel_model copy = null;
      begin
        // A copy of the model steps the pair before the first pair with the
        // new value, and another steps the first pair with the old one. A
        // copy whose state then differs from the model's shows that the
        // write, taken one pair early or late, would change the dumps.
        #(delay - adc_period[model_chan]);
        copy = new models[model_chan];
        copy.regs[model_address] = model_value;
        copy.step(adc_valid[model_chan], adc_data[model_chan][9:0], adc_data[model_chan][19:10]);
        #(adc_period[model_chan]);
        if (models_differ(copy, models[model_chan]))
          landing_seen_early[model_address]++;
        copy = new models[model_chan];
        copy.step(adc_valid[model_chan], adc_data[model_chan][9:0], adc_data[model_chan][19:10]);
        models[model_chan].regs[model_address] = model_value;
        #(adc_period[model_chan]);
        if (models_differ(copy, models[model_chan]))
          landing_seen_late[model_address]++;
      end
    join_none
  endtask

  function automatic bit models_differ(orx_channel_model a, orx_channel_model b);
    if (a.cycle != b.cycle)
      fail($sformatf("model copy at step %0d, the model at %0d", a.cycle, b.cycle));
    if (a.phase != b.phase || a.increment != b.increment || a.integrator != b.integrator
        || a.half_value != b.half_value || a.ontime_value != b.ontime_value || a.previous_sample != b.previous_sample
        || a.replica_index != b.replica_index || a.accumulated != b.accumulated || a.gain != b.gain)
      return 1;
    foreach (a.error_value[slot])
      if (a.error_pending[slot] != b.error_pending[slot] || a.error_value[slot] != b.error_value[slot])
        return 1;
    foreach (a.corr[j])
      if (a.corr[j] != b.corr[j])
        return 1;
    return 0;
  endfunction

  // Step of test=search: writes to a tracking channel, each compared with the
  // model from the pair that first sees it, in the dumps that follow
  task automatic write_while_tracking(int chan);
    bit [7:0]  fields [4];
    bit [31:0] changed [4];
    bit [31:0] written;
    bit [31:0] data [$];
    int        dumps;
    int        writes;
    int        total;

    wait_integration_end(chan);
    dumps = dumps_since_resume[chan];
    fields = '{NCO_INC, MU_RECIP, CTRL, LOOP_GAIN};
    changed = '{NCO_INC_VALUE + 32'h0020_0000, 32'd700, 32'd2, 32'h0000_050E};
    total = 0;
    foreach (fields[index]) begin
      // the change and its undo, until one write has been seen each way
      landing_seen_early[fields[index]] = 0;
      landing_seen_late[fields[index]] = 0;
      written = shadow[chan][fields[index]];
      writes = 0;
      while (writes % 2 == 1 || writes < 2
             || (landing_seen_early[fields[index]] == 0 || landing_seen_late[fields[index]] == 0) && writes < 24) begin
        write_landing(chan, fields[index], (writes % 2 == 0) ? changed[index] : written);
        #(300.0 + 0.001 * $urandom_range(500000));
        writes++;
      end
      total += writes;
      $display("writes while tracking: channel %0d register %0d written %0d times, %0d and %0d %s", chan,
               fields[index], writes, landing_seen_early[fields[index]], landing_seen_late[fields[index]],
               "of them would show one pair early and late");
      if (landing_seen_early[fields[index]] == 0 || landing_seen_late[fields[index]] == 0)
        fail($sformatf("writes while tracking: no write of register %0d of %0d would show one pair %s", fields[index],
                       writes, landing_seen_early[fields[index]] == 0 ? "early" : "late"));
    end

    wait_dumps(chan, dumps_since_resume[chan] + 3);
    read_regs(chan, 0, CTRL, 4, 0, data);
    for (int address = 0; address < 4; address++)
      if (read_word(data, address) != shadow[chan][address])
        fail($sformatf("channel %0d register %0d reads %h after the writes while tracking, written %h", chan, address,
                       read_word(data, address), shadow[chan][address]));
    $display("writes while tracking: channel %0d, %0d writes, %0d dumps checked against the model since the first",
             chan, total, dumps_since_resume[chan] - dumps);
    tracking_writes_done = 1;
  endtask

  // GAIN AND INTEGRATOR LIMITS
  // Steps of test=search on a searching channel, whose dumps the model checks
  // as usual. The gain is loaded just below 256 with the AGC off, then the AGC
  // raises it one step per window. After that the integrator is driven to its
  // lower limit and the loop is restarted.
  bit limits_done;

  task automatic gain_past_255(int chan);
    bit [31:0] ctrl;

    ctrl = shadow[chan][CTRL];
    write_landing(chan, AGC_GAIN, 32'd250);
    write_landing(chan, AGC_LEVEL, 32'h03FF_03FF);

    // Turning the AGC off reaches the quantizer of pair c in cycle c+1. Turning
    // it on again changes only the level window of pair c in cycle c+2, since
    // the gain still equals AGC_GAIN then.
    write_landing(chan, CTRL, ctrl & ~32'd2, -1);
    #500;
    write_landing(chan, CTRL, ctrl, -2);

    for (int waited = 0; waited < 3000 && models[chan].gain < 258; waited++)
      @(posedge clk_core);
    if (models[chan].gain < 258)
      fail($sformatf("channel %0d AGC gain reached %0d, not 258", chan, models[chan].gain));
    write_landing(chan, AGC_LEVEL, AGC_LEVEL_VALUE);
  endtask

  task automatic integrator_floor(int chan);
    bit [31:0] ctrl;

    ctrl = shadow[chan][CTRL];

    // A raised NCO_INC drives the integrator below zero first, so that ki 31
    // meets -2**31 through the clamp and not as an exact sum.
    write_landing(chan, NCO_INC, NCO_INC_VALUE + 32'h0020_0000);
    for (int waited = 0; waited < 1500 && models[chan].integrator > -64'sd262144; waited++)
      @(posedge clk_core);
    write_landing(chan, LOOP_GAIN, 32'h0000_1F0F);

    // At the floor the increment is 0, so the NCO stands until the loop is
    // turned off.
    for (int waited = 0; waited < 600 && models[chan].integrator != INT32_MIN; waited++)
      @(posedge clk_core);
    if (models[chan].integrator != INT32_MIN || models[chan].increment != 0)
      fail($sformatf("channel %0d integrator %0d and increment %0d with ki 31, not at the floor", chan,
                     models[chan].integrator, models[chan].increment));
    #500;

    // loop off, gains and NCO_INC back, loop on
    write_landing(chan, CTRL, ctrl & ~32'd1);
    write_landing(chan, LOOP_GAIN, LOOP_GAIN_VALUE);
    write_landing(chan, NCO_INC, NCO_INC_VALUE);
    write_landing(chan, CTRL, ctrl);
    wait_dumps(chan, dumps_since_resume[chan] + 2);
  endtask

  // OUTPUT READY
  always @(posedge clk_core) begin
    #1;
    meas_tready = !output_stalled && $urandom_range(9) != 0;
  end

  // MAIN
  initial begin
    real    period_ns;
    real    samples;
    real    ratio;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("landing_skew=%d", landing_skew))
      landing_skew = 0;
    void'($urandom(seed));
    core_period = 10.0;
    if ($value$plusargs("period_ns=%f", period_ns) && period_ns > 9.9 && period_ns < 10.1)
      core_period = period_ns;
    test_mode = (test_name == "test_mode");
    if (test_mode)
      core_period = SCAN_PERIOD;

    errors = 0;
    data_errors = 0;

    rst_n = 1;
    core_stopped = 0;
    scan_en = 0;
    scan_in = 0;
    cmd_tdata = 0;
    cmd_tvalid = 0;
    cmd_tlast = 0;
    cmd_busy = 0;
    cmd_abort = 0;
    cmd_bubbles = 0;
    output_stalled = 0;
    gap_rate = 0;
    code_words = 512;
    code_outrun = 0;
    min_corr_per_dump = 1000;
    restart_worst = 0.0;
    restarts_measured = 0;
    idle_previous = 4'b0000;
    load_edge = 0;
    load_value = 0;
    judging = 0;
    finished = 0;
    stops_in_dump = 0;
    dumps_after_stop = 0;
    beat_pending = 0;
    hold_check = 0;
    release_edge = 0;
    last_handshake_edge = 0;
    meas_tready = 0;
    for (int chan = 0; chan < 4; chan++) begin
      adc_cycles[chan] = 0;
      adc_edge_time[chan] = 0.0;
      adc_late_stop[chan] = 0.0;
      valid_in_reset[chan] = 0;
      forced_pairs[chan] = 0;
      origin_countdown[chan] = 0;
      origin_time[chan] = 0.0;
      keep_pairs[chan] = 0;
      pair_logging[chan] = 0;
      pairs_before_start[chan] = 0;
      first_tag[chan] = 0;
      first_model_tag[chan] = 0;
      adc_stops[chan] = 0;
      adc_return_time[chan] = 0.0;
      adc_runt[chan] = 0;
      pair_count[chan] = 0;
      valid_captured[chan] = 0;
      next_truth[chan] = 0.0;
      int_ends[chan] = 0;
      int_end_time[chan] = -1.0e18;
      code_aid[chan] = 0;
      resume_due[chan] = 0;
      resume_cycle[chan] = 0;
      resumed[chan] = 0;
      restarting[chan] = 0;
      restart_watch[chan] = 0;
      restart_clock[chan] = 0.0;
      started_events[chan] = 0;
      started_t0[chan] = 0;
      start_edge[chan] = 0;
      stopped_events[chan] = 0;
      stop_sent[chan] = 0;
      stop_time[chan] = 1.0e18;
      idle_at_stop[chan] = 0;
      rises_at_stop[chan] = 0;
      restart_sent[chan] = 0;
      idle_rises[chan] = 0;
      idle_rise_time[chan] = 0.0;
      dumps_checked[chan] = 0;
      dumps_since_resume[chan] = 0;
      discards[chan] = 0;
      overrun_dumps[chan] = 0;
      first_pending[chan] = 0;
      span_tags[chan] = 0;
      span_valid[chan] = 0;
      previous_tag[chan] = 0;
      previous_tag_known[chan] = 0;
      last_time_tag[chan] = 0;
      last_search[chan] = 0;
      search_records[chan] = 0;
      clear_channel_view(chan);
    end
    for (int chan = 0; chan < 4; chan++) begin
      adc_period[chan] = ADC_PERIOD * (1.0 + 1.0e-6 * (real'($urandom_range(60)) - 30.0));
      if (test_mode)
        adc_period[chan] = SCAN_PERIOD;
      adc_phase[chan] = 0.001 * $urandom_range(8000);
      adc_on[chan] = !test_mode;
      adc_cut[chan] = 0;
      adc_cut_at_once[chan] = 0;
      adc_stop_at[chan] = -1.0;
      adc_data[chan] = 0;
      adc_valid[chan] = 0;
      drive_valid[chan] = 0;
      aid_offset[chan] = 0;
      seq_return_delay[chan] = 100.0 + 0.001 * $urandom_range(900000);
      signals[chan] = new(chan, (chan % 2 == 0 ? 1.0 : -1.0) * (15.0 + 10.0 * chan) + 0.1 * $urandom_range(50),
                          seed);
      fork
        automatic int sequenced = chan;
        adc_sequencer(sequenced);
      join_none
    end

    // run length after the code load, which sets the code words loaded
    case (test_name)
      "workload": plan_ns = 90000.0;
      "stop_restart": plan_ns = 110000.0;
      "backpressure": plan_ns = 140000.0;
      "stop_cases": plan_ns = 160000.0;
      "search": plan_ns = 130000.0;
      default: plan_ns = 90000.0;
    endcase
    run_limit_ns = 3.0 * plan_ns + 200000.0;
    fork
      begin
        #(run_limit_ns);
        $display("ERROR %.3f ns: watchdog, run did not finish", $realtime);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // The reset falls only after every clock has run a few cycles, so that
    // the reset synchronizers have released once. Registers behind a closed
    // clock gate see an asynchronous reset only on its falling edge, which a
    // reset held low from time zero never gives in a two-state simulator.
    // A first short pulse gives a falling edge to every reset tree, since a
    // release register can power up low and stay low to the main reset.
    #60;
    rst_n = 0;
    #20;
    rst_n = 1;
    #400;
    global_reset_assert();
    repeat (2)
      @(posedge clk_core);
    judging = 1;
    #(20.0 + 0.001 * $urandom_range(60000));
    case (test_name)
      "workload":      run_workload();
      "stop_restart":  run_stop_restart();
      "reset_global":  run_reset_global();
      "reset_channel": run_reset_channel();
      "search":        run_search();
      "backpressure":  run_backpressure();
      "cmd_errors":    run_cmd_errors();
      "stop_cases":    run_stop_cases();
      "restart_late":  run_restart_late();
      "clock_cut":     run_clock_cut();
      "test_mode":     run_test_mode();
      "reset_alone":   run_reset_alone();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    // outstanding answers
    while (expects.size() > 0) begin
      await(expects[0]);
      if (expects.size() > 0 && !expects[0].done)
        void'(expects.pop_front());
    end

    samples = 1000.0;
    for (int chan = 0; chan < 4; chan++) begin
      if (span_valid[chan] > 0) begin
        ratio = 2.0 * real'(span_tags[chan]) / real'(span_valid[chan]);
        if (ratio < samples)
          samples = ratio;
      end
      $display("channel %0d: %0d dumps checked, %0d discarded", chan, dumps_checked[chan], discards[chan]);
    end
    if (test_name == "stop_restart") begin
      for (int chan = 0; chan < 4; chan++)
        $display("channel %0d: %0d records in %0d dumps compared bit for bit with the model", chan,
                 dumps_checked[chan] * (2 + n_corr / 2) + search_records[chan], dumps_checked[chan]);
      $display("%0d record mismatches on all channels", data_errors);
    end
    if (samples < 1000.0)
      $display("FIGURE samples_per_cycle %.4f", samples);
    if (min_corr_per_dump < 1000)
      $display("FIGURE correlations_per_dump %0d", min_corr_per_dump);
    if (test_name == "stop_restart") begin
      $display("FIGURE restart_integrations %.3f", restart_worst);
      $display("FIGURE stop_restart_cycles %0d", adc_cycles[0]);
      if (restarts_measured < 4)
        fail($sformatf("%0d restarts measured", restarts_measured));
      if (adc_cycles[0] > 99999)
        fail($sformatf("run took %0d clk_adc0 cycles", adc_cycles[0]));
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors, %0d of them in dump records)", errors, data_errors);
    $finish;
  end

endmodule
