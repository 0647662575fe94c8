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
  // Each sample and valid pin drives one flop and nothing else, because the
  // source-synchronous budget leaves no time for an enable tree behind the pin.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_s0 <= '0;
      pair_s1 <= '0;
    end else begin
      pair_valid <= smp_valid;
      pair_s0 <= smp_data[9:0];
      pair_s1 <= smp_data[19:10];
    end
  end

  // PAIR NUMBER
  // Counts the valid pairs that have left the port register, so it is the
  // number of the pair held there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_tag <= '0;
    end else if (pair_valid) begin
      pair_tag <= pair_tag + 32'd1;
    end
  end

endmodule
