// Early-late (Gardner) timing error detector.
module orx_ch_ted (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               interp_valid,
  input  logic               interp_ontime,
  input  logic signed [8:0]  interp_y,
  output logic               error_load,
  output logic signed [11:0] error_next,
  output logic               error_valid,
  output logic signed [11:0] error
);

  logic signed [8:0]  half_y;           // yh
  logic signed [8:0]  ontime_y;         // yo
  logic signed [9:0]  slope;
  logic signed [18:0] product;

  // ERROR
  // Interpolants lie in -128..112, so the error is within +-1920 and the top
  // bits of the shifted product are sign copies. The multiplier recodes its
  // second operand, so that is the held half-chip interpolant: the recoding
  // then starts at a register, and the subtraction feeds only the partial
  // products (0.2 ns less at synthesis on the loop filter's stage 5).
  assign slope = 10'(interp_y) - 10'(ontime_y);
  assign product = 19'(slope) * 19'(half_y);
  assign error_next = 12'(product >>> 4);

  // The loop filter takes the error ahead of its register and shifts it by
  // its gains in the same stage.
  assign error_load = interp_valid & interp_ontime;

  // STAGE 5
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error <= '0;
      half_y <= '0;
      ontime_y <= '0;
    end else begin
      error_valid <= interp_valid & interp_ontime;
      if (interp_valid && interp_ontime) begin
        error <= error_next;
        ontime_y <= interp_y;
      end
      if (interp_valid && !interp_ontime) begin
        half_y <= interp_y;
      end
    end
  end

endmodule
