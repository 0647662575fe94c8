// Unit testbench of the channel front end and chip-timing loop.
module orx_ch_front_tb;

  // CONFIGURATION
  localparam int  PAIRS_MAX = 16384;
  localparam int  CHIPS_MAX = 8192;
  localparam real SAMPLES_PER_CHIP = 4.8;

  logic        clk;
  logic        rst_n;
  logic [19:0] smp_data;
  logic        smp_valid;
  logic        loop_en;
  logic        agc_en;
  logic [31:0] nco_inc;
  logic [15:0] mu_recip;
  logic [4:0]  kp;
  logic [4:0]  ki;
  logic [9:0]  agc_gain;
  logic [9:0]  agc_low;
  logic [9:0]  agc_high;

  // DEVICE UNDER TEST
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
  logic              interp_valid;
  logic              interp_ontime;
  logic signed [8:0] interp_y;
  logic [4:0]        interp_f;
  logic [31:0]       interp_tag;
  logic              error_valid;
  logic signed [11:0] error;
  logic              error_load;
  logic signed [11:0] error_next;
  logic [30:0]       increment;

  orx_ch_sample_in u_sample_in (
    .clk(clk),
    .rst_n(rst_n),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .pair_valid(pair_valid),
    .pair_s0(pair_s0),
    .pair_s1(pair_s1),
    .pair_tag(pair_tag)
  );

  orx_ch_dc_agc u_dc_agc (
    .clk(clk),
    .rst_n(rst_n),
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
    .clk(clk),
    .rst_n(rst_n),
    .step(dc_valid),
    .increment(increment),
    .nco_cross(nco_cross),
    .nco_ontime(nco_ontime),
    .nco_residue(nco_residue)
  );

  orx_ch_interp u_interp (
    .clk(clk),
    .rst_n(rst_n),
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
    .clk(clk),
    .rst_n(rst_n),
    .interp_valid(interp_valid),
    .interp_ontime(interp_ontime),
    .interp_y(interp_y),
    .error_load(error_load),
    .error_next(error_next),
    .error_valid(error_valid),
    .error(error)
  );

  orx_ch_loop_filter u_loop_filter (
    .clk(clk),
    .rst_n(rst_n),
    .loop_en(loop_en),
    .nco_inc(nco_inc),
    .kp(kp),
    .ki(ki),
    .error_load(error_load),
    .error_next(error_next),
    .increment(increment)
  );

  // CLOCK AND CYCLE COUNT
  longint cycle;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // SIGNAL SOURCE
  // Rectangular chips through a one-pole low-pass, evaluated eight times per
  // sample, with a DC offset and uniform noise. Time advances only on valid
  // pairs, so a gap stalls the source instead of dropping samples.
  bit  chip_value [CHIPS_MAX];
  real chip_period;
  real chip_start;
  real filter_tau;
  real level_low;
  real level_high;
  int  noise_span;
  real filter_state;
  real source_time;
  real pair_time [PAIRS_MAX];           // time of s1, in samples

  function automatic int next_sample();
    real alpha;
    real level;
    real value;
    longint chip_index;

    alpha = 1.0 - $exp(-1.0 / (8.0 * filter_tau));
    for (int step = 1; step <= 8; step++) begin
      chip_index = longint'($floor((source_time - 1.0 + step / 8.0 - chip_start) / chip_period));
      level = chip_value[int'(chip_index % longint'(CHIPS_MAX))] ? level_high : level_low;
      filter_state = filter_state + alpha * (level - filter_state);
    end
    source_time = source_time + 1.0;
    value = filter_state + $itor($signed($urandom_range(2 * noise_span, 0)) - noise_span);
    if (value < 0.0) value = 0.0;
    if (value > 1023.0) value = 1023.0;
    return int'(value);
  endfunction

  // REFERENCE MODEL
  // Processes each valid pair in the cycle it sits in the port register and
  // queues what the pipeline must produce for it.
  longint model_dc;
  int     model_gain;
  int     model_window;
  int     model_hits;
  bit     model_gain_pending;
  longint model_gain_cycle;
  int     model_gain_value;
  longint model_phase;
  longint model_integrator;
  int     model_qp;
  int     model_yh;
  int     model_yo;
  longint model_error_cycle [$];
  longint model_error_value [$];

  longint expected_increment [$];
  longint expected_tag [$];
  int     expected_y [$];
  int     expected_f [$];
  bit     expected_ontime [$];
  int     expected_error [$];

  function automatic longint clamp(longint low, longint high, longint value);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic bit level_hit(int q);
    return (q >= 6) || (q <= -6);
  endfunction

  task automatic model_reset();
    model_dc = 512 * 1024;
    model_gain = 64;
    model_window = 0;
    model_hits = 0;
    model_gain_pending = 1'b0;
    model_phase = 0;
    model_integrator = 0;
    model_qp = 0;
    model_yh = 0;
    model_yo = 0;
    model_error_cycle.delete();
    model_error_value.delete();
    expected_increment.delete();
    expected_tag.delete();
    expected_y.delete();
    expected_f.delete();
    expected_ontime.delete();
    expected_error.delete();
  endtask

  task automatic model_pair(longint now, int s0, int s1, longint tag);
    int     dc;
    int     e0;
    int     e1;
    int     gain;
    int     q0;
    int     q1;
    longint kick;
    longint step_increment;
    longint phase_old;
    bit     crossing;
    bit     ontime;
    longint residue;
    int     f;
    int     y;
    int     err;

    // dc removal
    dc = int'(model_dc >> 10);
    e0 = s0 - dc;
    e1 = s1 - dc;
    model_dc = clamp(0, (1 << 20) - 1, model_dc + 4 * (longint'(e0) + longint'(e1)));

    // gain and quantizer
    if (model_gain_pending && now >= model_gain_cycle + 2) begin
      model_gain = model_gain_value;
      model_gain_pending = 1'b0;
    end
    if (!agc_en) model_gain = int'(agc_gain);
    gain = model_gain;
    q0 = int'(clamp(-8, 7, longint'((e0 * gain) >>> 12)));
    q1 = int'(clamp(-8, 7, longint'((e1 * gain) >>> 12)));

    // level detector
    model_hits = model_hits + int'(level_hit(q0)) + int'(level_hit(q1));
    model_window = model_window + 1;
    if (model_window == 256) begin
      model_gain_value = model_gain;
      if (agc_en && model_hits > int'(agc_high)) model_gain_value = (model_gain > 1) ? model_gain - 1 : 1;
      else if (agc_en && model_hits < int'(agc_low)) model_gain_value = (model_gain < 1023) ? model_gain + 1 : 1023;
      model_gain_pending = 1'b1;
      model_gain_cycle = now;
      model_window = 0;
      model_hits = 0;
    end

    // loop filter
    kick = 0;
    while (model_error_cycle.size() > 0 && model_error_cycle[0] + 5 <= now) begin
      if (loop_en) begin
        model_integrator = clamp(-(64'sd1 <<< 31), (64'sd1 <<< 31) - 1,
                                 model_integrator + (model_error_value[0] <<< ki));
        if (model_error_cycle[0] + 5 == now) kick = model_error_value[0] <<< kp;
      end
      void'(model_error_cycle.pop_front());
      void'(model_error_value.pop_front());
    end
    if (!loop_en) model_integrator = 0;
    step_increment = clamp(0, (64'sd1 <<< 31) - 1, longint'(nco_inc) + model_integrator + kick);
    expected_increment.push_back(step_increment);

    // nco
    phase_old = model_phase;
    model_phase = (model_phase + step_increment) & 64'hFFFF_FFFF;
    crossing = model_phase[31] != phase_old[31];
    ontime = crossing && !model_phase[31];

    // interpolator and detector
    if (crossing) begin
      residue = model_phase & 64'h7FFF_FFFF;
      f = int'(clamp(0, 31, ((residue >> 15) * longint'(mu_recip)) >> 20));
      if (f < 16) y = 16 * q1 + (q0 - q1) * f;
      else y = 16 * q0 + (model_qp - q0) * (f - 16);
      expected_tag.push_back(tag);
      expected_y.push_back(y);
      expected_f.push_back(f);
      expected_ontime.push_back(ontime);
      if (ontime) begin
        err = (model_yh * (y - model_yo)) >>> 4;
        expected_error.push_back(err);
        model_error_cycle.push_back(now);
        model_error_value.push_back(longint'(err));
        model_yo = y;
      end else begin
        model_yh = y;
      end
    end
    model_qp = q1;
  endtask

  // CHECKS
  int     failures;
  int     compared_interpolants;
  int     compared_errors;
  int     compared_steps;
  int     increment_floor;
  int     increment_ceiling;
  int     integrator_limit;
  longint pair_cycle [PAIRS_MAX];
  longint step_value [PAIRS_MAX];
  bit     step_seen [PAIRS_MAX];
  int     last_interp_tag;
  int     error_tag [$];
  int     error_seen [$];

  task automatic fail(string message);
    failures = failures + 1;
    if (failures <= 10) $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  task automatic check_outputs();
    int tag;

    if (dc_valid) begin
      tag = int'(u_dc_agc.dc_tag);
      if (expected_increment.size() == 0) begin
        fail("NCO step with no expected pair");
      end else begin
        if (longint'(increment) != expected_increment[0]) begin
          fail($sformatf("pair %0d increment %0d, model %0d", tag, increment, expected_increment[0]));
        end
        void'(expected_increment.pop_front());
      end
      if (tag < PAIRS_MAX) begin
        step_value[tag] = longint'(increment);
        step_seen[tag] = 1'b1;
      end
      compared_steps = compared_steps + 1;
      if (increment == '0) increment_floor = increment_floor + 1;
      if (increment == '1) increment_ceiling = increment_ceiling + 1;
      if (u_loop_filter.integrator == 32'h7FFF_FFFF || u_loop_filter.integrator == 32'h8000_0000) begin
        integrator_limit = integrator_limit + 1;
      end
    end

    if (error_valid) begin
      if (expected_error.size() == 0) begin
        fail("error with no expected on-time interpolant");
      end else begin
        if (int'(error) != expected_error[0]) begin
          fail($sformatf("error %0d, model %0d", error, expected_error[0]));
        end
        void'(expected_error.pop_front());
      end
      error_tag.push_back(last_interp_tag);
      error_seen.push_back(int'(error));
      compared_errors = compared_errors + 1;
    end

    if (interp_valid) begin
      if (expected_tag.size() == 0) begin
        fail("interpolant with no expected crossing");
      end else begin
        if (longint'(interp_tag) != expected_tag[0] || int'(interp_y) != expected_y[0]
            || int'(interp_f) != expected_f[0] || interp_ontime != expected_ontime[0]) begin
          fail($sformatf("interpolant tag %0d y %0d f %0d on-time %0b, model tag %0d y %0d f %0d on-time %0b",
                         interp_tag, interp_y, interp_f, interp_ontime,
                         expected_tag[0], expected_y[0], expected_f[0], expected_ontime[0]));
        end
        void'(expected_tag.pop_front());
        void'(expected_y.pop_front());
        void'(expected_f.pop_front());
        void'(expected_ontime.pop_front());
      end
      last_interp_tag = int'(interp_tag);
      compared_interpolants = compared_interpolants + 1;
    end

    if (pair_valid) begin
      if (pair_tag < PAIRS_MAX) pair_cycle[int'(pair_tag)] = cycle;
      model_pair(cycle, int'(pair_s0), int'(pair_s1), longint'(pair_tag));
    end
  endtask

  // RUN
  real gap_rate;

  task automatic run(int cycles);
    int sample0;
    int sample1;
    int pairs;

    pairs = 0;
    repeat (cycles) begin
      @(negedge clk);
      check_outputs();
      smp_valid = ($urandom_range(999, 0) >= int'(gap_rate * 1000.0));
      if (smp_valid) begin
        sample0 = next_sample();
        sample1 = next_sample();
        smp_data = {10'(sample1), 10'(sample0)};
        if (pairs < PAIRS_MAX) pair_time[pairs] = source_time - 1.0;
        pairs = pairs + 1;
      end else begin
        smp_data = 20'hX_XXXX;
      end
    end
  endtask

  task automatic restart();
    rst_n = 1'b0;
    smp_valid = 1'b0;
    model_reset();
    error_tag.delete();
    error_seen.delete();
    for (int index = 0; index < PAIRS_MAX; index++) begin
      step_seen[index] = 1'b0;
    end
    filter_state = (level_low + level_high) / 2.0;
    source_time = 0.0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // LOOP DELAY
  // An error from the on-time interpolant of pair c must raise the increment of
  // step c+5 alone by the kick, and step c+6 must differ from step c+4 by the
  // integrator change. Only errors with six back-to-back valid pairs count.
  int delay_checks;

  task automatic check_loop_delay();
    int     c;
    longint kick;
    longint change;

    for (int index = 0; index < error_tag.size(); index++) begin
      c = error_tag[index];
      if (c + 6 >= PAIRS_MAX || !step_seen[c + 4] || !step_seen[c + 5] || !step_seen[c + 6]) continue;
      if (pair_cycle[c + 6] != pair_cycle[c] + 6) continue;
      kick = longint'(error_seen[index]) <<< kp;
      change = longint'(error_seen[index]) <<< ki;
      if (step_value[c + 5] - step_value[c + 6] != kick || step_value[c + 6] - step_value[c + 4] != change) begin
        fail($sformatf("error of pair %0d: steps c+4..c+6 are %0d %0d %0d, kick %0d, change %0d",
                       c, step_value[c + 4], step_value[c + 5], step_value[c + 6], kick, change));
      end
      delay_checks = delay_checks + 1;
    end
  endtask

  // LOCK
  // On-time interpolants must settle on chip centres and half interpolants on
  // chip edges. The edges lag the rectangular chips by the filter delay
  // (tau ln 2).
  real    true_increment;
  int     lock_tag [$];
  real    lock_f [$];
  bit     lock_ontime [$];

  always @(negedge clk) begin
    if (rst_n && interp_valid) begin
      lock_tag.push_back(int'(interp_tag));
      lock_f.push_back($itor(interp_f));
      lock_ontime.push_back(interp_ontime);
    end
  end

  task automatic check_lock(int first_pair, int last_pair);
    real phase;
    real offset;
    real edge_sum;
    real edge_square;
    int  edge_count;
    real centre_sum;
    real centre_square;
    int  centre_count;
    real increment_sum;
    int  steps;
    real rate_error;
    real edge_mean;
    real edge_rms;
    real centre_mean;
    real centre_rms;

    increment_sum = 0.0;
    steps = 0;
    for (int pair = first_pair; pair <= last_pair; pair++) begin
      if (step_seen[pair]) begin
        increment_sum = increment_sum + $itor(step_value[pair]);
        steps = steps + 1;
      end
    end
    rate_error = (increment_sum / steps - true_increment) / true_increment;

    edge_sum = 0.0;
    edge_square = 0.0;
    edge_count = 0;
    centre_sum = 0.0;
    centre_square = 0.0;
    centre_count = 0;
    for (int index = 0; index < lock_tag.size(); index++) begin
      if (lock_tag[index] < first_pair || lock_tag[index] > last_pair) continue;
      phase = (pair_time[lock_tag[index]] - lock_f[index] / 16.0 - chip_start
               - filter_tau * $ln(2.0)) / chip_period;
      if (!lock_ontime[index]) begin
        offset = phase - $floor(phase + 0.5);
        edge_sum = edge_sum + offset;
        edge_square = edge_square + offset * offset;
        edge_count = edge_count + 1;
      end else begin
        offset = phase - $floor(phase) - 0.5;
        centre_sum = centre_sum + offset;
        centre_square = centre_square + offset * offset;
        centre_count = centre_count + 1;
      end
    end
    edge_mean = edge_sum / edge_count;
    edge_rms = $sqrt(edge_square / edge_count);
    centre_mean = centre_sum / centre_count;
    centre_rms = $sqrt(centre_square / centre_count);

    $display("lock: mean increment %0.1f, true %0.1f, error %0.2f ppm over %0d steps",
             increment_sum / steps, true_increment, rate_error * 1.0e6, steps);
    $display("lock: half from chip edge mean %0.4f rms %0.4f chip (%0d), on-time from chip centre mean %0.4f rms %0.4f chip (%0d)",
             edge_mean, edge_rms, edge_count, centre_mean, centre_rms, centre_count);
    if (edge_count < 500 || centre_count < 500) fail("too few interpolants after settling");
    if (rate_error > 20.0e-6 || rate_error < -20.0e-6) fail("increment did not settle on the chip rate");
    if (edge_mean > 0.05 || edge_mean < -0.05 || edge_rms > 0.1) fail("half interpolants are off the chip edges");
    if (centre_mean > 0.05 || centre_mean < -0.05 || centre_rms > 0.1) fail("on-time interpolants are off the chip centres");
  endtask

  // SEQUENCE
  initial begin
    cycle = 0;
    failures = 0;
    compared_interpolants = 0;
    compared_errors = 0;
    compared_steps = 0;
    increment_floor = 0;
    increment_ceiling = 0;
    integrator_limit = 0;
    delay_checks = 0;
    last_interp_tag = 0;
    rst_n = 1'b0;
    smp_valid = 1'b0;
    smp_data = '0;
    for (int index = 0; index < CHIPS_MAX; index++) begin
      chip_value[index] = $urandom_range(1, 0) == 1;
    end

    // tracking at 50 Mchip/s with the partner 300 ppm fast
    nco_inc = 32'd1789569707;
    mu_recip = 16'd614;
    kp = 5'd15;
    ki = 5'd7;
    loop_en = 1'b1;
    agc_en = 1'b1;
    agc_gain = 10'd64;
    agc_low = 10'd40;
    agc_high = 10'd160;
    chip_period = SAMPLES_PER_CHIP / 1.0003;
    true_increment = $itor(nco_inc) * 1.0003;
    chip_start = 1.7;
    filter_tau = 0.6;
    level_low = 230.0;
    level_high = 730.0;
    noise_span = 12;
    gap_rate = 0.02;
    restart();
    lock_tag.delete();
    lock_f.delete();
    lock_ontime.delete();
    run(10000);
    check_loop_delay();
    check_lock(4000, int'(u_sample_in.pair_tag) - 10);
    $display("tracking: %0d steps, %0d interpolants, %0d errors compared, %0d loop delay checks",
             compared_steps, compared_interpolants, compared_errors, delay_checks);
    if (delay_checks < 200) fail("too few loop delay checks");
    $display("tracking: AGC gain 64 -> %0d", u_dc_agc.gain);
    if (u_dc_agc.gain <= 10'd64) fail("AGC gain did not rise on a weak signal");

    // loop off, gain clipping and a saturated increment
    nco_inc = 32'hF000_0000;
    loop_en = 1'b0;
    agc_low = 10'd0;
    agc_high = 10'd8;
    level_low = 20.0;
    level_high = 1000.0;
    gap_rate = 0.1;
    restart();
    run(2000);
    $display("clipping: AGC gain 64 -> %0d", u_dc_agc.gain);
    if (u_dc_agc.gain >= 10'd64) fail("AGC gain did not fall on a clipped signal");

    // high gains into both saturations
    nco_inc = 32'd1789569707;
    loop_en = 1'b1;
    kp = 5'd31;
    ki = 5'd24;
    agc_en = 1'b0;
    agc_gain = 10'd1023;
    restart();
    run(1000);

    $display("total: %0d steps, %0d interpolants, %0d errors compared", compared_steps,
             compared_interpolants, compared_errors);
    $display("saturation: increment at 0 on %0d steps, at 2**31-1 on %0d, integrator at a limit on %0d",
             increment_floor, increment_ceiling, integrator_limit);
    if (increment_floor == 0 || increment_ceiling == 0 || integrator_limit == 0) fail("a saturation was not reached");
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d failures)", failures);
    $finish;
  end

endmodule
