// Reset synchronizer: asserts at once, releases after two clock edges.
module orx_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta;
  logic sync_n;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync_n <= meta;
    end
  end

  // Scan shift and capture see the raw reset, so no scan flop drives a reset pin
  assign rst_out_n = test_mode ? rst_in_n : sync_n;

endmodule
