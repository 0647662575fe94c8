// Toggle synchronizer that gives a one-cycle pulse per input change.
module orx_pulse_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic toggle,
  output logic pulse
);

  logic toggle_sync;
  logic toggle_previous;

  orx_sync u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (toggle),
    .q     (toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_previous <= 1'b0;
      pulse <= 1'b0;
    end else begin
      toggle_previous <= toggle_sync;
      pulse <= toggle_sync ^ toggle_previous;
    end
  end

endmodule
