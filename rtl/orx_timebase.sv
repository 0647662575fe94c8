// Satellite time base in core clock cycles.
module orx_timebase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [47:0] load_value,
  output logic [47:0] time_base
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_base <= '0;
    end else if (load) begin
      time_base <= load_value;
    end else begin
      time_base <= time_base + 48'd1;
    end
  end

endmodule
