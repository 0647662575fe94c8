// Code RAM, integration sequencer and replica window.
module orx_ch_code_gen #(
  parameter int N_CORR = 32
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic [14:0]       code_aid,
  input  logic [15:0]       int_len,
  input  logic              search,
  input  logic [7:0]        dwell,
  input  logic              start_go,
  input  logic              start_stop,
  input  logic              interp_valid,
  input  logic [4:0]        interp_f,
  input  logic [31:0]       interp_tag,
  input  logic              slip_valid,
  input  logic signed [7:0] slip,
  input  logic              code_request,
  input  logic              code_write,
  input  logic [8:0]        code_address,
  input  logic [31:0]       code_wdata,
  output logic              code_grant,
  output logic              code_closed,     // from start_stop until the channel reset
  output logic              code_rdone,
  output logic [31:0]       code_rdata,
  output logic              accumulate,
  output logic              restart,         // level, read at each accumulated interpolant
  output logic [N_CORR-1:0] replica,
  output logic              int_end,
  output logic [14:0]       end_index,       // u_end
  output logic [31:0]       end_tag,
  output logic [4:0]        end_fraction,
  output logic              end_search,
  output logic              end_dwell_first,
  output logic              end_dwell_end,
  output logic              end_first,
  output logic              started
);

  localparam int HALF = N_CORR / 2;
  localparam int GROUPS = (N_CORR + 7) / 8;

  // START AND STOP
  // start_go is delayed to stage 4, where the interpolant of the pair two
  // cycles behind it arrives.
  logic [5:0] go_delay;
  logic       stopped;
  logic       go_now;

  assign go_now = go_delay[5] & ~started & ~stopped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      go_delay <= '0;
      stopped <= 1'b0;
    end else begin
      go_delay <= {go_delay[4:0], start_go};
      if (start_stop) begin
        stopped <= 1'b1;
      end
    end
  end

  // INTEGRATION SEQUENCE
  logic        in_guard;
  logic        opening;                 // next accumulated interpolant is the first
  logic [16:0] count;
  logic [16:0] last_count;              // 2 * (L + 1) - 1
  logic [14:0] index_now;               // u of the next accumulated interpolant
  logic [7:0]  dwell_count;
  logic        first_integration;
  logic        take;
  logic        closing;
  logic        dwell_ending;
  logic [15:0] length;

  assign take = interp_valid & (started | go_now);
  assign accumulate = interp_valid & started & ~in_guard;
  assign restart = opening;
  assign closing = accumulate & (count == last_count);
  assign dwell_ending = search & (dwell_count >= dwell);
  assign length = (int_len > 16'd255) ? int_len : 16'd255;

  // SLIP AND WINDOW START
  logic        fill_start;
  logic [14:0] first_index;
  logic [14:0] window_start;

  assign fill_start = go_now | (slip_valid & started);
  assign first_index = go_now ? code_aid + 15'd64 : end_index + 15'd65 + 15'(slip);
  assign window_start = first_index - 15'(HALF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      in_guard <= 1'b1;
      opening <= 1'b0;
      count <= '0;
      last_count <= '0;
      index_now <= '0;
      dwell_count <= '0;
      first_integration <= 1'b0;
    end else begin
      if (go_now) begin
        started <= 1'b1;
        first_integration <= 1'b1;
      end
      if (start_stop) begin
        started <= 1'b0;
      end

      if (take && in_guard) begin
        if (count == '0) begin
          last_count <= {length, 1'b1};
        end
        if (count == 17'd63) begin
          in_guard <= 1'b0;
          opening <= 1'b1;
          count <= '0;
        end else begin
          count <= count + 17'd1;
        end
      end

      if (accumulate) begin
        opening <= 1'b0;
        index_now <= index_now + 15'd1;
        if (closing) begin
          in_guard <= 1'b1;
          count <= '0;
        end else begin
          count <= count + 17'd1;
        end
      end

      if (closing) begin
        first_integration <= 1'b0;
        if (dwell_ending || !search) begin
          dwell_count <= '0;
        end else begin
          dwell_count <= dwell_count + 8'd1;
        end
      end

      if (fill_start) begin
        index_now <= first_index;
      end
    end
  end

  // INTEGRATION END
  logic end_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      int_end <= 1'b0;
    end else begin
      int_end <= closing;
    end
  end

  orx_clk_gate u_end_gate (
    .clk(clk),
    .enable(closing),
    .scan_en(scan_en),
    .gclk(end_clk)
  );

  always_ff @(posedge end_clk or negedge rst_n) begin
    if (!rst_n) begin
      end_index <= '0;
      end_tag <= '0;
      end_fraction <= '0;
      end_search <= 1'b0;
      end_dwell_first <= 1'b0;
      end_dwell_end <= 1'b0;
      end_first <= 1'b0;
    end else begin
      end_index <= index_now;
      end_tag <= interp_tag;
      end_fraction <= interp_f;
      end_search <= search;
      end_dwell_first <= (dwell_count == '0);
      end_dwell_end <= dwell_ending;
      end_first <= first_integration;
    end
  end

  // CODE RAM PORT
  // The sequencer reads first and CODE_DATA takes a free cycle. From
  // start_stop on the RAM stays disabled and CODE_DATA gets no grant, so the
  // channel reset that follows never meets an enabled RAM cycle and no access
  // is acknowledged without its RAM cycle.
  logic        need_a;
  logic        need_b;
  logic        filling;
  logic        issue_a;
  logic        issue_b;
  logic [8:0]  word_index;
  logic        ram_enable;
  logic        ram_write;
  logic        ram_read;
  logic [8:0]  ram_address;
  logic [31:0] ram_wdata;
  logic        wdata_clk;
  logic [31:0] ram_dout;
  logic [31:0] ram_dout_reg;
  logic [2:0]  load_a_pipe;
  logic [2:0]  load_b_pipe;
  logic [2:0]  fill_pipe;
  logic [2:0]  cfg_pipe;

  assign issue_a = need_a;
  assign issue_b = ~need_a & need_b;
  assign code_closed = start_stop | stopped;
  assign code_grant = ~need_a & ~need_b & code_request & ~code_closed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      ram_read <= 1'b0;
      ram_address <= '0;
      load_a_pipe <= '0;
      load_b_pipe <= '0;
      fill_pipe <= '0;
      cfg_pipe <= '0;
    end else begin
      ram_enable <= (issue_a | issue_b | code_grant) & ~code_closed;
      ram_write <= code_grant & code_write;
      ram_read <= ~(code_grant & code_write);
      if (code_grant) begin
        ram_address <= code_address;
      end else if (issue_a) begin
        ram_address <= word_index;
      end else begin
        ram_address <= word_index + 9'd1;
      end
      load_a_pipe <= {load_a_pipe[1:0], issue_a};
      load_b_pipe <= {load_b_pipe[1:0], issue_b};
      fill_pipe <= {fill_pipe[1:0], issue_b & filling};
      cfg_pipe <= {cfg_pipe[1:0], code_grant & ~code_write};
    end
  end

  orx_clk_gate u_wdata_gate (
    .clk(clk),
    .enable(code_grant),
    .scan_en(scan_en),
    .gclk(wdata_clk)
  );

  always_ff @(posedge wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_wdata <= '0;
    end else begin
      ram_wdata <= code_wdata;
    end
  end

  orx_sram_512x32 u_code_ram (
    .clk(clk),
    .men(ram_enable & ~test_mode),
    .wen(ram_write),
    .ren(ram_read),
    .addr(ram_address),
    .din(ram_wdata),
    .dout(ram_dout)
  );

  // The macro output lands in this register with no logic in front, because
  // clock to output leaves about 1.1 ns of the period. It loads only at the
  // edge after a read, and each user reads it one cycle later.
  logic dout_clk;

  orx_clk_gate u_dout_gate (
    .clk(clk),
    .enable(load_a_pipe[1] | load_b_pipe[1] | cfg_pipe[1]),
    .scan_en(scan_en),
    .gclk(dout_clk)
  );

  always_ff @(posedge dout_clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_dout_reg <= '0;
    end else begin
      ram_dout_reg <= ram_dout;
    end
  end

  assign code_rdone = cfg_pipe[2];
  assign code_rdata = ram_dout_reg;

  // CODE WORDS AND STREAM
  // word_a holds word word_index and word_b the one after it. The stream
  // pointer names the half-chip that enters the top of the window at the
  // next shift.
  logic [31:0] word_a;
  logic [31:0] word_b;
  logic [63:0] words;
  logic [5:0]  stream_chip;
  logic        stream_half;
  logic [4:0]  align_chip;
  logic        align_half;
  logic        aligning;
  logic        chip_step;
  logic [5:0]  chip_after;
  logic        word_shift;
  logic        stream_bit;

  assign words = {word_b, word_a};
  assign stream_bit = words[stream_chip];
  assign chip_step = accumulate & stream_half;
  assign chip_after = stream_chip + 6'(chip_step);
  assign word_shift = ~filling & chip_after[5];

  logic        word_a_clk;
  logic        word_b_clk;

  orx_clk_gate u_word_a_gate (
    .clk(clk),
    .enable(word_shift | load_a_pipe[2]),
    .scan_en(scan_en),
    .gclk(word_a_clk)
  );

  orx_clk_gate u_word_b_gate (
    .clk(clk),
    .enable(load_b_pipe[2]),
    .scan_en(scan_en),
    .gclk(word_b_clk)
  );

  // A word fetched in the cycle of a shift takes precedence
  always_ff @(posedge word_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_a <= '0;
    end else if (load_a_pipe[2]) begin
      word_a <= ram_dout_reg;
    end else begin
      word_a <= word_b;
    end
  end

  always_ff @(posedge word_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_b <= '0;
    end else begin
      word_b <= ram_dout_reg;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= '0;
      stream_chip <= '0;
      stream_half <= 1'b0;
      align_chip <= '0;
      align_half <= 1'b0;
      need_a <= 1'b0;
      need_b <= 1'b0;
      filling <= 1'b0;
      aligning <= 1'b0;
    end else begin
      if (issue_a) begin
        need_a <= 1'b0;
      end
      if (issue_b) begin
        need_b <= 1'b0;
      end

      if (accumulate) begin
        stream_half <= ~stream_half;
      end
      if (word_shift) begin
        word_index <= word_index + 9'd1;
        stream_chip <= {1'b0, chip_after[4:0]};
        need_b <= 1'b1;
      end else begin
        stream_chip <= chip_after;
      end

      aligning <= fill_pipe[2];
      if (aligning) begin
        filling <= 1'b0;
      end

      if (fill_start) begin
        word_index <= window_start[14:6];
        align_chip <= window_start[5:1];
        align_half <= window_start[0];
        stream_chip <= {1'b0, window_start[5:1]} + 6'(HALF);
        stream_half <= window_start[0];
        need_a <= 1'b1;
        need_b <= 1'b1;
        filling <= 1'b1;
      end
    end
  end

  // WINDOW
  // Replica j is c(u + j - N_CORR/2). A fill loads all of it from the two
  // code words, and each accumulated interpolant shifts it down by one
  // half-chip. Each group of eight correlators has its own slice, placed
  // beside the group.
  logic [HALF:0]     shifted;
  logic [N_CORR-1:0] aligned;
  logic [N_CORR-1:0] shift_in;

  assign shifted = (HALF + 1)'(words >> align_chip);
  assign shift_in = {stream_bit, replica[N_CORR-1:1]};

  for (genvar j = 0; j < N_CORR; j++) begin : g_align
    assign aligned[j] = align_half ? shifted[(j + 1) / 2] : shifted[j / 2];
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int LOW = 8 * g;
    localparam int WIDTH = (N_CORR - LOW < 8) ? N_CORR - LOW : 8;

    logic [WIDTH-1:0] slice;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slice <= '0;
      end else if (aligning) begin
        slice <= aligned[LOW +: WIDTH];
      end else if (accumulate) begin
        slice <= shift_in[LOW +: WIDTH];
      end
    end

    assign replica[LOW +: WIDTH] = slice;
  end

endmodule
