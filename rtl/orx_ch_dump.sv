// Dump words, overrun rule and stop marker on the dump port.
module orx_ch_dump #(
  parameter int N_CORR = 32,
  localparam int INDEX_WIDTH = $clog2(N_CORR)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   start_stop,
  input  logic                   int_end,
  input  logic [31:0]            end_tag,
  input  logic [4:0]             end_fraction,
  input  logic                   end_search,
  input  logic                   end_dwell_end,
  input  logic                   end_first,
  input  logic                   peak_done,
  input  logic [INDEX_WIDTH-1:0] peak_index,
  input  logic                   peak_valid,
  input  logic [14:0]            peak_phase,
  input  logic                   search_done,
  input  logic [9:0]             search_bin,
  input  logic [31:0]            search_value,
  input  logic                   integ_idle,
  input  logic [N_CORR*24-1:0]   shadow,
  input  logic                   dump_ready,
  output logic                   dump_valid,
  output logic [31:0]            dump_data,
  output logic                   dump_last,
  output logic                   shadow_load,
  output logic                   stat_int_toggle,
  output logic [7:0]             overrun_count,
  output logic [15:0]            integration_count
);

  localparam int WORDS = N_CORR + 5;
  localparam int WORD_WIDTH = $clog2(WORDS);
  localparam logic [WORD_WIDTH-1:0] LAST_WORD = WORD_WIDTH'(WORDS - 1);

  // RETAIN OR DISCARD
  // A dump whose last word moves in this cycle counts as sent, so the
  // shadow registers may load at the same edge.
  logic queued;                         // retained, first word not yet loaded
  logic sending;                        // words left to load
  logic stopped;
  logic occupied;
  logic discard;

  assign occupied = queued | sending | (dump_valid & ~dump_ready);
  assign shadow_load = int_end & ~stopped & ~occupied;
  assign discard = int_end & ~stopped & occupied;

  // MEASUREMENT
  logic                   need_peak;
  logic                   need_bins;
  logic                   peak_load;
  logic                   bin_load;
  logic [31:0]            meas_tag;
  logic [4:0]             meas_fraction;
  logic                   meas_search;
  logic                   meas_dwell_end;
  logic                   meas_first;
  logic                   meas_overrun;
  logic                   meas_valid;
  logic [INDEX_WIDTH-1:0] meas_peak;
  logic [14:0]            meas_phase;
  logic [9:0]             meas_bin;
  logic [31:0]            meas_bin_value;
  logic                   overrun_pending;

  assign peak_load = peak_done & need_peak;
  assign bin_load = search_done & need_bins;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      need_peak <= 1'b0;
      need_bins <= 1'b0;
      overrun_pending <= 1'b0;
      overrun_count <= '0;
      integration_count <= '0;
      stat_int_toggle <= 1'b0;
      stopped <= 1'b0;
    end else begin
      if (start_stop) begin
        stopped <= 1'b1;
      end

      if (int_end && !stopped) begin
        integration_count <= integration_count + 16'd1;
      end

      if (shadow_load) begin
        stat_int_toggle <= ~stat_int_toggle;
        need_peak <= 1'b1;
        need_bins <= end_search & end_dwell_end;
        overrun_pending <= 1'b0;
      end

      if (discard) begin
        overrun_pending <= 1'b1;
        if (overrun_count != 8'hFF) begin
          overrun_count <= overrun_count + 8'd1;
        end
      end

      if (peak_load) begin
        need_peak <= 1'b0;
      end

      if (bin_load) begin
        need_bins <= 1'b0;
      end
    end
  end

  // END FIELDS
  logic shadow_clk;

  orx_clk_gate u_shadow_gate (
    .clk(clk),
    .enable(shadow_load),
    .scan_en(scan_en),
    .gclk(shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_tag <= '0;
      meas_fraction <= '0;
      meas_search <= 1'b0;
      meas_dwell_end <= 1'b0;
      meas_first <= 1'b0;
      meas_overrun <= 1'b0;
    end else begin
      meas_tag <= end_tag;
      meas_fraction <= end_fraction;
      meas_search <= end_search;
      meas_dwell_end <= end_search & end_dwell_end;
      meas_first <= end_first;
      meas_overrun <= overrun_pending;
    end
  end

  // PEAK FIELDS
  logic peak_clk;

  orx_clk_gate u_peak_gate (
    .clk(clk),
    .enable(peak_load),
    .scan_en(scan_en),
    .gclk(peak_clk)
  );

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_valid <= 1'b0;
      meas_peak <= '0;
      meas_phase <= '0;
    end else begin
      meas_valid <= peak_valid;
      meas_peak <= peak_index;
      meas_phase <= peak_phase;
    end
  end

  // BIN FIELDS
  logic bin_clk;

  orx_clk_gate u_bin_gate (
    .clk(clk),
    .enable(shadow_load | bin_load),
    .scan_en(scan_en),
    .gclk(bin_clk)
  );

  always_ff @(posedge bin_clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_bin <= '0;
      meas_bin_value <= '0;
    end else if (bin_load) begin
      meas_bin <= search_bin;
      meas_bin_value <= search_value;
    end else if (shadow_load) begin
      meas_bin <= '0;
      meas_bin_value <= '0;
    end
  end

  // WORD SELECT
  logic [WORD_WIDTH-1:0] word_index;
  logic [31:0]           word;
  logic [23:0]           correlation;
  logic [23:0]           padded [2**INDEX_WIDTH];
  logic [INDEX_WIDTH-1:0] corr_index;   // word_index - 5 once past the header

  for (genvar j = 0; j < 2**INDEX_WIDTH; j++) begin : g_pad
    if (j < N_CORR) begin : g_used
      assign padded[j] = shadow[j*24 +: 24];
    end else begin : g_unused
      assign padded[j] = '0;
    end
  end

  assign correlation = padded[corr_index];

  always_comb begin
    case (word_index)
      WORD_WIDTH'(0): word = {4'd1, meas_valid, meas_overrun, meas_search, meas_dwell_end, meas_first,
                              7'(meas_peak), 16'd0};
      WORD_WIDTH'(1): word = meas_tag;
      WORD_WIDTH'(2): word = {11'd0, meas_fraction, 1'b0, meas_phase};
      WORD_WIDTH'(3): word = {22'd0, meas_bin};
      WORD_WIDTH'(4): word = meas_bin_value;
      default:        word = {{8{correlation[23]}}, correlation};
    endcase
  end

  // OUTPUT REGISTER
  // The stop marker goes out once no retained dump is left and the
  // integration RAM has finished, and nothing follows it.
  logic load;
  logic complete;
  logic marker_sent;
  logic send_word;
  logic send_marker;
  logic output_load;
  logic output_clk;

  assign load = ~dump_valid | dump_ready;
  assign complete = ~need_peak & ~need_bins;
  assign send_word = sending | (queued & complete);
  assign send_marker = stopped & ~queued & integ_idle & ~marker_sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= 1'b0;
      sending <= 1'b0;
      word_index <= '0;
      corr_index <= '0;
      marker_sent <= 1'b0;
      dump_valid <= 1'b0;
    end else begin
      if (shadow_load) begin
        queued <= 1'b1;
      end

      if (load) begin
        if (send_word) begin
          dump_valid <= 1'b1;
          queued <= 1'b0;
          if (word_index == LAST_WORD) begin
            sending <= 1'b0;
            word_index <= '0;
            corr_index <= '0;
          end else begin
            sending <= 1'b1;
            word_index <= word_index + 1'b1;
            if (word_index >= WORD_WIDTH'(5)) begin
              corr_index <= corr_index + 1'b1;
            end
          end
        end else if (send_marker) begin
          dump_valid <= 1'b1;
          marker_sent <= 1'b1;
        end else begin
          dump_valid <= 1'b0;
        end
      end
    end
  end

  // A load that sends nothing only has to clear dump_last, so the gate
  // opens for it only while dump_last is set.
  assign output_load = load & (send_word | send_marker | dump_last);

  orx_clk_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .scan_en(scan_en),
    .gclk(output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_data <= '0;
      dump_last <= 1'b0;
    end else if (load) begin
      if (send_word) begin
        dump_data <= word;
        dump_last <= (word_index == LAST_WORD);
      end else if (send_marker) begin
        dump_data <= 32'h2000_0000;
        dump_last <= 1'b1;
      end else begin
        dump_last <= 1'b0;
      end
    end
  end

endmodule
