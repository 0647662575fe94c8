package orx_model_pkg;

  // DUMP CONTENTS

  typedef struct {
    bit          valid, search, dwell_end, first;
    int unsigned peak;
    bit [31:0]   tag;
    bit [14:0]   phi;
    bit [4:0]    frac;
    bit [9:0]    bin;
    bit [31:0]   bin_value;
    bit [23:0]   corr [40];
  } orx_dump_t;

  // CHANNEL REGISTER ADDRESSES

  localparam int REG_CTRL         = 'h00;
  localparam int REG_NCO_INC      = 'h01;
  localparam int REG_MU_RECIP     = 'h02;
  localparam int REG_LOOP_GAIN    = 'h03;
  localparam int REG_INT_LEN      = 'h04;
  localparam int REG_AGC_GAIN     = 'h05;
  localparam int REG_AGC_LEVEL    = 'h06;
  localparam int REG_VALID_THR    = 'h07;
  localparam int REG_CODE_AID     = 'h08;
  localparam int REG_DWELL        = 'h09;
  localparam int REG_SIZE         = 'h13;

  // CONSTANTS

  localparam int     MAX_CORR     = 40;
  localparam int     GUARD_LENGTH = 64;
  localparam int     LEVEL_WINDOW = 256;
  localparam int     BIN_COUNT    = 1024;
  localparam longint INT31_MAX    = 64'sh0000_0000_7FFF_FFFF;
  localparam longint INT32_MIN    = -64'sh0000_0000_8000_0000;
  localparam longint DC_MAX       = 64'sh0000_0000_000F_FFFF;

  localparam bit [31:0] STOP_MARKER = 32'h2000_0000;

  function automatic longint sat(longint low, longint high, longint value);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int wrap24(longint value);
    return int'({{40{value[23]}}, value[23:0]});
  endfunction

  class orx_channel_model;
    int        n_corr;
    bit [31:0] regs [0:31];
    bit [31:0] code [0:511];
    orx_dump_t dumps [$];
    longint    dump_cycle [$];     // step index of each dump's tagged pair

    // STATUS AND SEARCH RESULTS
    longint    cycle;              // step() calls since new()
    bit [31:0] pair_number;
    bit        started;
    bit [15:0] integrations;       // integrations ended since the start
    bit [9:0]  search_bin;
    bit [31:0] search_value;
    bit [31:0] bin_values [0:BIN_COUNT-1];

    // DC REMOVAL AND GAIN
    longint    dc_estimate;
    int        gain;
    bit        gain_pending;
    int        gain_next;
    longint    gain_cycle;
    int        level_count;
    int        level_pairs;
    int        previous_sample;

    // NCO, TIMING ERROR AND LOOP FILTER
    bit [31:0] phase;
    longint    increment;
    longint    integrator;
    int        half_value;
    int        ontime_value;
    bit        error_pending [8];
    longint    error_value [8];

    // INTEGRATION
    bit        start_armed;
    bit        start_open;
    int        start_delay;
    bit        first_integration;
    bit        in_guard;
    int        guard_count;
    int        accumulated;
    int        int_length;
    bit [14:0] replica_index;
    bit [14:0] next_index;
    bit [63:0] window;
    int        corr [MAX_CORR];
    int        dwell_count;
    int        bin_base;

    function new(int n_corr = 32);
      this.n_corr = n_corr;
      foreach (regs[address])
        regs[address] = 0;
      regs[REG_INT_LEN]   = 255;
      regs[REG_AGC_GAIN]  = 64;
      regs[REG_AGC_LEVEL] = 32'h0200_0000;
      regs[REG_SIZE]      = n_corr;
      foreach (code[word])
        code[word] = 0;
      foreach (bin_values[index])
        bin_values[index] = 0;
      cycle = 0;
      reset();
    endfunction

    // Bin values and the dump list survive, since the integration RAM keeps
    // its contents through a channel reset.
    function void reset();
      pair_number = 0;
      started = 0;
      integrations = 0;
      search_bin = 0;
      search_value = 0;

      dc_estimate = 512 * 1024;
      gain = 64;
      gain_pending = 0;
      gain_next = 0;
      gain_cycle = 0;
      level_count = 0;
      level_pairs = 0;
      previous_sample = 0;

      phase = 0;
      increment = 0;
      integrator = 0;
      half_value = 0;
      ontime_value = 0;
      foreach (error_pending[slot]) begin
        error_pending[slot] = 0;
        error_value[slot] = 0;
      end

      start_armed = 0;
      start_open = 0;
      start_delay = 0;
      first_integration = 0;
      in_guard = 1;
      guard_count = 0;
      accumulated = 0;
      int_length = 255;
      replica_index = 0;
      next_index = 0;
      window = 0;
      foreach (corr[j])
        corr[j] = 0;
      dwell_count = 0;
      bin_base = 0;
    endfunction

    function void start();
      start_after(0);
    endfunction

    // Correlation may begin with the pair of the step() call after the given
    // number of further calls. The first pair that counts is in the port
    // register two cycles after start_go, so a call made just before the
    // step() of the start_go cycle passes 2.
    function void start_after(int cycles);
      started = 0;
      start_armed = 1;
      start_delay = cycles;
    endfunction

    function void stop();
      started = 0;
      start_armed = 0;
    endfunction

    function bit code_bit(bit [14:0] index);
      bit [13:0] chip;
      chip = index[14:1];
      return code[chip[13:5]][chip[4:0]];
    endfunction

    function void load_window();
      bit [14:0] index;
      index = replica_index - 15'(n_corr / 2);
      window = 0;
      for (int j = 0; j < n_corr; j++) begin
        window[j] = code_bit(index);
        index++;
      end
    endfunction

    // END OF INTEGRATION
    function void end_integration(bit [4:0] fraction, bit [31:0] tag);
      orx_dump_t dump;
      bit        search;
      int        peak;
      int        threshold;
      int        slip;
      bit        dwell_end;
      int        best_bin;
      bit [31:0] best_value;

      foreach (corr[j])
        corr[j] = (j < n_corr) ? wrap24(longint'(corr[j])) : 0;

      peak = 0;
      for (int j = 1; j < n_corr; j++)
        if (corr[j] > corr[peak])
          peak = j;

      threshold = wrap24(longint'(regs[REG_VALID_THR]));
      search = regs[REG_CTRL][2];

      // search bin_values
      dwell_end = 0;
      best_bin = 0;
      best_value = 0;
      if (search) begin
        for (int j = 0; j < n_corr; j++) begin
          int        entry;
          bit [31:0] magnitude;
          entry = (bin_base + j) % BIN_COUNT;
          magnitude = (corr[j] < 0) ? 32'(-corr[j]) : 32'(corr[j]);
          bin_values[entry] = (dwell_count == 0) ? magnitude : bin_values[entry] + magnitude;
        end
        dwell_end = (dwell_count >= int'(regs[REG_DWELL][7:0]));
        if (dwell_end) begin
          best_bin = bin_base;
          best_value = bin_values[bin_base];
          for (int j = 1; j < n_corr; j++) begin
            int entry;
            entry = (bin_base + j) % BIN_COUNT;
            if (bin_values[entry] > best_value) begin
              best_bin = entry;
              best_value = bin_values[entry];
            end
          end
          search_bin = 10'(best_bin);
          search_value = best_value;
          bin_base = (bin_base + n_corr) % BIN_COUNT;
          dwell_count = 0;
          slip = n_corr;
        end
        else begin
          dwell_count++;
          slip = 0;
        end
      end
      else begin
        dwell_count = 0;
        slip = peak - n_corr / 2;
      end

      // measurement
      dump.valid = (corr[peak] >= threshold);
      dump.search = search;
      dump.dwell_end = dwell_end;
      dump.first = first_integration;
      dump.peak = peak;
      dump.tag = tag;
      dump.phi = replica_index + 15'(peak) - 15'(n_corr / 2);
      dump.frac = fraction;
      dump.bin = 10'(best_bin);
      dump.bin_value = best_value;
      foreach (dump.corr[j])
        dump.corr[j] = 24'(corr[j]);

      if (started) begin
        dumps.push_back(dump);
        dump_cycle.push_back(cycle - 1);
        integrations++;
      end

      first_integration = 0;
      next_index = replica_index + 15'(GUARD_LENGTH + 1) + 15'(slip);
    endfunction

    // CORRELATOR BANK
    function void correlate(int value, bit [4:0] fraction);
      // The first interpolant after a start is the first of a guard, so the
      // first accumulated one is 64 half-chips past CODE_AID.
      if (start_armed && start_open) begin
        start_armed = 0;
        started = 1;
        first_integration = 1;
        in_guard = 1;
        guard_count = 0;
        dwell_count = 0;
        integrations = 0;
        next_index = regs[REG_CODE_AID][14:0] + 15'(GUARD_LENGTH);
      end
      if (!started)
        return;

      if (in_guard) begin
        if (guard_count == 0)
          int_length = (regs[REG_INT_LEN][15:0] > 255) ? int'(regs[REG_INT_LEN][15:0]) : 255;
        guard_count++;
        if (guard_count == GUARD_LENGTH) begin
          in_guard = 0;
          accumulated = 0;
        end
        return;
      end

      if (accumulated == 0) begin
        replica_index = next_index;
        load_window();
        for (int j = 0; j < n_corr; j++)
          corr[j] = window[j] ? value : -value;
      end
      else begin
        replica_index++;
        window = window >> 1;
        window[n_corr-1] = code_bit(replica_index + 15'(n_corr / 2 - 1));
        for (int j = 0; j < n_corr; j++)
          if (window[j])
            corr[j] += value;
          else
            corr[j] -= value;
      end

      accumulated++;
      if (accumulated == 2 * (int_length + 1)) begin
        end_integration(fraction, pair_number - 1);
        in_guard = 1;
        guard_count = 0;
      end
    endfunction

    function void step(bit valid, bit [9:0] s0, bit [9:0] s1);
      bit          loop_enable;
      bit          agc_enable;
      int          slot;
      longint      kick;
      longint      dc;
      longint      error0;
      longint      error1;
      int          sample0;
      int          sample1;
      bit   [31:0] phase_old;
      longint      product;
      int          fraction;
      int          value;

      loop_enable = regs[REG_CTRL][0];
      agc_enable = regs[REG_CTRL][1];

      // loop filter
      // The error of an on-time interpolant reaches the NCO step five cycles
      // later. Its kick is lost when that cycle has no valid pair.
      kick = 0;
      slot = int'((cycle + 3) & 7);
      if (error_pending[slot]) begin
        error_pending[slot] = 0;
        if (loop_enable) begin
          integrator = sat(INT32_MIN, INT31_MAX, integrator + (error_value[slot] <<< regs[REG_LOOP_GAIN][12:8]));
          kick = error_value[slot] <<< regs[REG_LOOP_GAIN][4:0];
        end
      end
      if (!loop_enable)
        integrator = 0;

      // gain
      // A level window completed by pair c changes the gain from pair c+2.
      if (gain_pending && cycle >= gain_cycle) begin
        gain = gain_next;
        gain_pending = 0;
      end
      if (!agc_enable)
        gain = int'(regs[REG_AGC_GAIN][9:0]);

      slot = int'(cycle & 7);
      cycle++;
      start_open = (start_delay == 0);
      if (start_delay > 0)
        start_delay--;
      if (!valid)
        return;

      // DC removal
      dc = dc_estimate >>> 10;
      error0 = longint'(s0) - dc;
      error1 = longint'(s1) - dc;
      dc_estimate = sat(0, DC_MAX, dc_estimate + 4 * (error0 + error1));

      // quantizer
      sample0 = int'(sat(-8, 7, (error0 * gain) >>> 12));
      sample1 = int'(sat(-8, 7, (error1 * gain) >>> 12));

      // level detector
      level_count += int'(sample0 >= 6 || sample0 <= -6) + int'(sample1 >= 6 || sample1 <= -6);
      level_pairs++;
      if (level_pairs == LEVEL_WINDOW) begin
        if (agc_enable) begin
          if (level_count > int'(regs[REG_AGC_LEVEL][25:16]))
            gain_next = (gain > 1) ? gain - 1 : 1;
          else if (level_count < int'(regs[REG_AGC_LEVEL][9:0]))
            gain_next = (gain < 1023) ? gain + 1 : 1023;
          else
            gain_next = gain;
          gain_pending = 1;
          gain_cycle = cycle + 1;
        end
        level_count = 0;
        level_pairs = 0;
      end

      // NCO
      increment = sat(0, INT31_MAX, longint'(regs[REG_NCO_INC]) + integrator + kick);
      phase_old = phase;
      phase = phase + 32'(increment);
      pair_number++;

      if (phase[31] != phase_old[31]) begin

        // interpolator
        product = (longint'(phase[30:15]) * longint'(regs[REG_MU_RECIP][15:0])) >>> 20;
        fraction = (product > 31) ? 31 : int'(product);
        if (fraction < 16)
          value = 16 * sample1 + (sample0 - sample1) * fraction;
        else
          value = 16 * sample0 + (previous_sample - sample0) * (fraction - 16);

        // timing error detector
        if (!phase[31]) begin
          error_pending[slot] = 1;
          error_value[slot] = (longint'(half_value) * (longint'(value) - longint'(ontime_value))) >>> 4;
          ontime_value = value;
        end
        else
          half_value = value;

        correlate(value, 5'(fraction));
      end

      previous_sample = sample1;
    endfunction
  endclass

  // DUMP WORDS AND RECORDS

  function automatic void dump_words(orx_dump_t d, int n_corr, bit overrun, ref bit [31:0] words [$]);
    bit [31:0] word;

    word = 0;
    word[31:28] = 4'd1;
    word[27] = d.valid;
    word[26] = overrun;
    word[25] = d.search;
    word[24] = d.dwell_end;
    word[23] = d.first;
    word[22:16] = 7'(d.peak);
    words.push_back(word);

    words.push_back(d.tag);

    word = 0;
    word[14:0] = d.phi;
    word[20:16] = d.frac;
    words.push_back(word);

    words.push_back({22'b0, d.bin});
    words.push_back(d.bin_value);

    for (int j = 0; j < n_corr; j++)
      words.push_back({{8{d.corr[j][23]}}, d.corr[j]});
  endfunction

  function automatic void dump_records(orx_dump_t d, int n_corr, int chan, bit overrun, bit [47:0] time_tag,
                                       ref bit [63:0] records [$]);
    bit [63:0] record;

    // measurement
    record = 0;
    record[63:60] = 4'd1;
    record[59:58] = 2'(chan);
    record[57] = d.valid;
    record[56] = overrun;
    record[55] = d.search;
    record[54] = d.dwell_end;
    record[53] = d.first;
    record[52:48] = d.frac;
    record[46:32] = d.phi;
    record[31:0] = d.tag;
    records.push_back(record);

    // time
    record = 0;
    record[63:60] = 4'd2;
    record[59:58] = 2'(chan);
    record[53:48] = 6'(d.peak);
    record[47:0] = time_tag;
    records.push_back(record);

    // correlations
    for (int j = 0; j < n_corr; j += 2) begin
      record = 0;
      record[63:60] = 4'd3;
      record[59:58] = 2'(chan);
      record[53:48] = 6'(j);
      record[47:24] = d.corr[j+1];
      record[23:0] = d.corr[j];
      records.push_back(record);
    end

    // search result
    if (d.dwell_end) begin
      record = 0;
      record[63:60] = 4'd4;
      record[59:58] = 2'(chan);
      record[41:32] = d.bin;
      record[31:0] = d.bin_value;
      records.push_back(record);
    end
  endfunction

endpackage
