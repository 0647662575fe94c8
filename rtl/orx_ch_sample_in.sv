// Channel port register and valid pair counter.
module orx_ch_sample_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [19:0] smp_data,
  input  logic        smp_valid,
  output logic        pair_valid,
  output logic [9:0]  pair_s0,
  output logic [9:0]  pair_s1,
  output logic [31:0] pair_tag
);

  // PORT REGISTER
  // The tag resets to all ones and counts up on every valid pair, so the first
  // pair after reset is numbered 0 without a separate counter.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_s0 <= '0;
      pair_s1 <= '0;
      pair_tag <= '1;
    end else begin
      pair_valid <= smp_valid;
      if (smp_valid) begin
        pair_s0 <= smp_data[9:0];
        pair_s1 <= smp_data[19:10];
        pair_tag <= pair_tag + 32'd1;
      end
    end
  end

endmodule
