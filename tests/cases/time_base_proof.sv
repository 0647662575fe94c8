module time_base_proof (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [47:0] load_value
);

  logic [47:0] reference;
  logic [47:0] time_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference <= '0;
    end else if (load) begin
      reference <= load_value;
    end else begin
      reference <= reference + 48'd1;
    end
  end

  orx_timebase u_timebase (.clk, .rst_n, .load, .load_value, .time_base);

  always_comb begin
    assert (time_base == reference);
  end

endmodule
