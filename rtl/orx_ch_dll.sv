// Peak search over the frozen correlators and the replica slip.
module orx_ch_dll #(
  parameter int N_CORR = 32,
  localparam int INDEX_WIDTH = $clog2(N_CORR)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   int_end,
  input  logic [14:0]            end_index,
  input  logic                   end_search,
  input  logic                   end_dwell_end,
  input  logic [23:0]            valid_threshold,
  input  logic signed [23:0]     sweep_value,
  output logic                   sweep_active,
  output logic [INDEX_WIDTH-1:0] sweep_index,
  output logic                   value_valid,    // sweep_value holds C[value_index]
  output logic [INDEX_WIDTH-1:0] value_index,
  output logic                   peak_done,
  output logic [INDEX_WIDTH-1:0] peak_index,     // p
  output logic                   peak_valid,
  output logic [14:0]            peak_phase,     // phi
  output logic                   slip_valid,
  output logic signed [7:0]      slip
);

  localparam int HALF = N_CORR / 2;
  localparam logic [INDEX_WIDTH-1:0] LAST = INDEX_WIDTH'(N_CORR - 1);

  // SWEEP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_index <= '0;
      value_valid <= 1'b0;
      value_index <= '0;
    end else begin
      if (int_end) begin
        sweep_active <= 1'b1;
        sweep_index <= '0;
      end else if (sweep_active) begin
        if (sweep_index == LAST) begin
          sweep_active <= 1'b0;
        end
        sweep_index <= sweep_index + 1'b1;
      end
      value_valid <= sweep_active;
      value_index <= sweep_index;
    end
  end

  // RUNNING MAXIMUM
  // A later index replaces the best only when strictly larger, which keeps
  // the lowest index on a tie.
  logic signed [23:0]     best_value;
  logic [INDEX_WIDTH-1:0] best_index;
  logic                   deciding;
  logic                   best_clk;

  orx_clk_gate u_best_gate (
    .clk(clk),
    .enable(value_valid),
    .scan_en(scan_en),
    .gclk(best_clk)
  );

  always_ff @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_value <= '0;
      best_index <= '0;
    end else if (value_index == '0 || sweep_value > best_value) begin
      best_value <= sweep_value;
      best_index <= value_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deciding <= 1'b0;
    end else begin
      deciding <= value_valid & (value_index == LAST);
    end
  end

  // MEASUREMENT AND SLIP
  logic signed [7:0] offset;
  logic              peak_clk;

  assign offset = 8'(best_index) - 8'(HALF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_done <= 1'b0;
      slip_valid <= 1'b0;
    end else begin
      peak_done <= deciding;
      slip_valid <= deciding;
    end
  end

  orx_clk_gate u_peak_gate (
    .clk(clk),
    .enable(deciding),
    .scan_en(scan_en),
    .gclk(peak_clk)
  );

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_index <= '0;
      peak_valid <= 1'b0;
      peak_phase <= '0;
      slip <= '0;
    end else begin
      peak_index <= best_index;
      peak_valid <= (best_value >= $signed(valid_threshold));
      peak_phase <= end_index + 15'(offset);
      if (!end_search) begin
        slip <= offset;
      end else if (end_dwell_end) begin
        slip <= 8'(N_CORR);
      end else begin
        slip <= '0;
      end
    end
  end

endmodule
