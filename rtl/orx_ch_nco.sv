// Chip phase accumulator with crossing and on-time flags.
module orx_ch_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        step,
  input  logic [30:0] increment,
  output logic        nco_cross,
  output logic        nco_ontime,
  output logic [30:0] nco_residue
);

  logic [31:0] phase;        // P, 2**-32 chip
  logic [31:0] phase_next;

  // ACCUMULATOR
  orx_ch_prefix_adder #(
    .WIDTH(32)
  ) u_phase_adder (
    .a(phase),
    .b({1'b0, increment}),
    .sum(phase_next)
  );

  // STAGE 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      nco_cross <= 1'b0;
      nco_ontime <= 1'b0;
    end else begin
      nco_cross <= step & (phase_next[31] ^ phase[31]);
      nco_ontime <= step & phase[31] & ~phase_next[31];
      if (step) begin
        phase <= phase_next;
      end
    end
  end

  assign nco_residue = phase[30:0];

endmodule
