// DC removal, gain, 4-bit quantizer and AGC level detector.
module orx_ch_dc_agc (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              agc_en,
  input  logic [9:0]        agc_gain,
  input  logic [9:0]        agc_low,
  input  logic [9:0]        agc_high,
  input  logic              pair_valid,
  input  logic [9:0]        pair_s0,
  input  logic [9:0]        pair_s1,
  input  logic [31:0]       pair_tag,
  output logic              dc_valid,
  output logic              quant_valid,
  output logic signed [3:0] quant_q0,
  output logic signed [3:0] quant_q1,
  output logic [31:0]       quant_tag
);

  // DC ESTIMATE
  logic [19:0]        dc_estimate;      // D, reset 512 * 1024
  logic [19:0]        dc_estimate_next;
  logic signed [10:0] e0_next;
  logic signed [10:0] e1_next;
  logic signed [11:0] e_sum;
  logic signed [21:0] dc_sum;

  assign e0_next = $signed({1'b0, pair_s0}) - $signed({1'b0, dc_estimate[19:10]});
  assign e1_next = $signed({1'b0, pair_s1}) - $signed({1'b0, dc_estimate[19:10]});
  assign e_sum = 12'(e0_next) + 12'(e1_next);
  assign dc_sum = $signed({2'b00, dc_estimate}) + (22'(e_sum) <<< 2);

  always_comb begin
    if (dc_sum[21]) begin
      dc_estimate_next = '0;
    end else if (dc_sum[20]) begin
      dc_estimate_next = '1;
    end else begin
      dc_estimate_next = dc_sum[19:0];
    end
  end

  // STAGE 1
  logic signed [10:0] dc_e0;
  logic signed [10:0] dc_e1;
  logic [31:0]        dc_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dc_estimate <= 20'(512 * 1024);
      dc_valid <= 1'b0;
      dc_e0 <= '0;
      dc_e1 <= '0;
      dc_tag <= '0;
    end else begin
      dc_valid <= pair_valid;
      if (pair_valid) begin
        dc_estimate <= dc_estimate_next;
        dc_e0 <= e0_next;
        dc_e1 <= e1_next;
        dc_tag <= pair_tag;
      end
    end
  end

  // GAIN AND QUANTIZER
  logic [9:0]         gain;             // G while the AGC is enabled, reset 64
  logic signed [10:0] gain_applied;
  logic signed [21:0] product0;
  logic signed [21:0] product1;
  logic signed [9:0]  scaled0;
  logic signed [9:0]  scaled1;
  logic signed [3:0]  q0_next;
  logic signed [3:0]  q1_next;

  assign gain_applied = $signed({1'b0, agc_en ? gain : agc_gain});
  assign product0 = 22'(dc_e0) * 22'(gain_applied);
  assign product1 = 22'(dc_e1) * 22'(gain_applied);
  assign scaled0 = 10'(product0 >>> 12);
  assign scaled1 = 10'(product1 >>> 12);

  always_comb begin
    if (scaled0 > 10'sd7) begin
      q0_next = 4'sd7;
    end else if (scaled0 < -10'sd8) begin
      q0_next = -4'sd8;
    end else begin
      q0_next = 4'(scaled0);
    end
  end

  always_comb begin
    if (scaled1 > 10'sd7) begin
      q1_next = 4'sd7;
    end else if (scaled1 < -10'sd8) begin
      q1_next = -4'sd8;
    end else begin
      q1_next = 4'(scaled1);
    end
  end

  // STAGE 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quant_valid <= 1'b0;
      quant_q0 <= '0;
      quant_q1 <= '0;
      quant_tag <= '0;
    end else begin
      quant_valid <= dc_valid;
      if (dc_valid) begin
        quant_q0 <= q0_next;
        quant_q1 <= q1_next;
        quant_tag <= dc_tag;
      end
    end
  end

  // LEVEL DETECTOR
  // The window is counted on the registered stage-2 samples. A window closed by
  // pair c then moves the gain register at the end of cycle c+2, which is the
  // first gain that pair c+2 sees.
  logic       high0;
  logic       high1;
  logic [7:0] window_count;
  logic [9:0] hit_count;
  logic [9:0] window_level;             // B
  logic       window_end;

  assign high0 = (quant_q0 >= 4'sd6) || (quant_q0 <= -4'sd6);
  assign high1 = (quant_q1 >= 4'sd6) || (quant_q1 <= -4'sd6);
  assign window_level = hit_count + 10'(high0) + 10'(high1);
  assign window_end = quant_valid && (window_count == 8'd255);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= '0;
      hit_count <= '0;
    end else if (quant_valid) begin
      window_count <= window_count + 8'd1;
      hit_count <= window_end ? '0 : window_level;
    end
  end

  // AGC
  // With the AGC off the register follows AGC_GAIN, so enabling it starts the
  // loop from the programmed gain.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= 10'd64;
    end else if (!agc_en) begin
      gain <= agc_gain;
    end else if (window_end) begin
      if (window_level > agc_high) begin
        gain <= (gain > 10'd1) ? gain - 10'd1 : 10'd1;
      end else if (window_level < agc_low) begin
        gain <= (gain < 10'd1023) ? gain + 10'd1 : 10'd1023;
      end
    end
  end

endmodule
