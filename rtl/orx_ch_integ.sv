// Search bins in the integration RAM and the dwell peak.
module orx_ch_integ #(
  parameter int N_CORR = 32,
  localparam int INDEX_WIDTH = $clog2(N_CORR)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic                   int_end,
  input  logic                   end_search,
  input  logic                   end_dwell_first,
  input  logic                   end_dwell_end,
  input  logic                   value_valid,
  input  logic [INDEX_WIDTH-1:0] value_index,
  input  logic signed [23:0]     sweep_value,
  input  logic                   bin_request,
  input  logic [9:0]             bin_address,
  output logic                   bin_grant,
  output logic                   bin_done,
  output logic [31:0]            bin_rdata,
  output logic                   search_done,
  output logic [9:0]             search_bin,
  output logic [31:0]            search_value,
  output logic                   idle
);

  localparam int WORD_WIDTH = INDEX_WIDTH - 1;
  localparam logic [WORD_WIDTH-1:0] LAST_WORD = WORD_WIDTH'(N_CORR / 2 - 1);

  // ENGINE CONTROL
  logic                  start;
  logic                  busy;
  logic                  read_issue;
  logic                  write_issue;
  logic [2:0]            read_pipe;
  logic [WORD_WIDTH-1:0] read_offset [3];
  logic                  low_candidate;
  logic                  high_candidate;
  logic [WORD_WIDTH-1:0] candidate_offset;
  logic                  finishing;
  logic [2:0]            bin_pipe;
  logic                  bin_half;

  assign start = int_end & end_search;
  assign read_issue = busy & value_valid & ~value_index[0];
  assign write_issue = read_pipe[2];
  assign bin_grant = bin_request & ~busy & ~start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      read_pipe <= '0;
      read_offset[0] <= '0;
      read_offset[1] <= '0;
      read_offset[2] <= '0;
      low_candidate <= 1'b0;
      high_candidate <= 1'b0;
      candidate_offset <= '0;
      finishing <= 1'b0;
      search_done <= 1'b0;
      bin_pipe <= '0;
      bin_half <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (finishing) begin
        busy <= 1'b0;
      end
      read_pipe <= {read_pipe[1:0], read_issue};
      read_offset[0] <= value_index[INDEX_WIDTH-1:1];
      read_offset[1] <= read_offset[0];
      read_offset[2] <= read_offset[1];
      low_candidate <= write_issue;
      high_candidate <= low_candidate;
      if (write_issue) begin
        candidate_offset <= read_offset[2];
      end
      finishing <= high_candidate & (candidate_offset == LAST_WORD);
      search_done <= finishing;
      bin_pipe <= {bin_pipe[1:0], bin_grant};
      if (bin_grant) begin
        bin_half <= bin_address[0];
      end
    end
  end

  assign idle = ~busy & ~start & ~(|bin_pipe);

  // ENGINE DATA
  // These registers change only while a bin update runs, so they sit on
  // their own gated clock.
  logic        engine_clk;
  logic        first;
  logic        ending;
  logic [9:0]  base;
  logic [8:0]  base_word;
  logic [23:0] magnitude;
  logic [23:0] magnitude_low;
  logic [23:0] pair_low;
  logic [23:0] pair_high;
  logic [31:0] sum_low;
  logic [31:0] sum_high;
  logic [63:0] ram_wdata;
  logic [63:0] ram_dout_reg;
  logic [31:0] candidate;
  logic [9:0]  candidate_bin;
  logic        have_best;
  logic [31:0] best_value;
  logic [9:0]  best_bin;

  orx_clk_gate u_engine_gate (
    .clk(clk),
    .enable(busy | start),
    .scan_en(scan_en),
    .gclk(engine_clk)
  );

  // BIN ADDERS
  // A magnitude has 24 bits, so the top byte of a bin only takes the carry.
  // Its increment is bit logic on the old value beside the prefix adder, to
  // keep synthesis from chaining it behind the carry.
  logic [24:0] low_total [2];
  logic [7:0]  top_up [2];
  logic [31:0] bin_total [2];

  for (genvar half = 0; half < 2; half++) begin : g_adder
    logic [31:0] old;
    logic [23:0] addend;

    assign old = ram_dout_reg[32*half +: 32];
    assign addend = (half == 0) ? pair_low : pair_high;

    orx_ch_prefix_adder #(
      .WIDTH(25)
    ) u_adder (
      .a({1'b0, old[23:0]}),
      .b({1'b0, addend}),
      .sum(low_total[half])
    );

    for (genvar i = 0; i < 8; i++) begin : g_up
      if (i == 0) begin : g_first
        assign top_up[half][i] = ~old[24];
      end else begin : g_rest
        assign top_up[half][i] = old[24+i] ^ (&old[24+i-1:24]);
      end
    end

    assign bin_total[half] = {low_total[half][24] ? top_up[half] : old[31:24], low_total[half][23:0]};
  end

  assign base_word = base[9:1];
  assign magnitude = sweep_value[23] ? 24'(-sweep_value) : 24'(sweep_value);
  assign sum_low = first ? 32'(pair_low) : bin_total[0];
  assign sum_high = first ? 32'(pair_high) : bin_total[1];
  assign candidate = high_candidate ? ram_wdata[63:32] : ram_wdata[31:0];
  assign candidate_bin = {base_word + 9'(candidate_offset), high_candidate};

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
      ending <= 1'b0;
      base <= '0;
      magnitude_low <= '0;
      pair_low <= '0;
      pair_high <= '0;
      ram_wdata <= '0;
      have_best <= 1'b0;
      best_value <= '0;
      best_bin <= '0;
      search_bin <= '0;
      search_value <= '0;
    end else begin
      if (start) begin
        first <= end_dwell_first;
        ending <= end_dwell_end;
        have_best <= 1'b0;
      end

      if (value_valid && !value_index[0]) begin
        magnitude_low <= magnitude;
      end
      if (value_valid && value_index[0]) begin
        pair_low <= magnitude_low;
        pair_high <= magnitude;
      end

      if (write_issue) begin
        ram_wdata <= {sum_high, sum_low};
      end

      // Candidates come in correlator order, so the first of equal values
      // keeps the peak even where the bins wrap past 1023
      if (low_candidate || high_candidate) begin
        if (!have_best || candidate > best_value) begin
          best_value <= candidate;
          best_bin <= candidate_bin;
        end
        have_best <= 1'b1;
      end

      if (finishing && ending) begin
        search_bin <= best_bin;
        search_value <= best_value;
        base <= base + 10'(N_CORR);
      end
    end
  end

  // RAM PORT
  // Reads fall on the even sweep positions and writes three cycles later on
  // odd ones, so the bin update never meets itself on the single port.
  logic       ram_enable;
  logic       ram_write;
  logic [8:0] ram_address;
  logic [63:0] ram_dout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      ram_address <= '0;
    end else begin
      ram_enable <= read_issue | write_issue | bin_grant;
      ram_write <= write_issue;
      if (write_issue) begin
        ram_address <= base_word + 9'(read_offset[2]);
      end else if (read_issue) begin
        ram_address <= base_word + 9'(value_index[INDEX_WIDTH-1:1]);
      end else begin
        ram_address <= bin_address[9:1];
      end
    end
  end

  orx_sram_512x64 u_integ_ram (
    .clk(clk),
    .men(ram_enable & ~test_mode),
    .wen(ram_write),
    .ren(~ram_write),
    .addr(ram_address),
    .din(ram_wdata),
    .dout(ram_dout)
  );

  // RAM OUTPUT REGISTER
  // The register loads only at the edge after a read, which the second
  // stages of the read and bin pipelines mark. Its users, the bin adders at
  // write_issue and bin_rdata at bin_done, take it in the cycle after that
  // load.
  logic dout_clk;

  orx_clk_gate u_dout_gate (
    .clk(clk),
    .enable(read_pipe[1] | bin_pipe[1]),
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

  assign bin_done = bin_pipe[2];
  assign bin_rdata = bin_half ? ram_dout_reg[63:32] : ram_dout_reg[31:0];

endmodule
