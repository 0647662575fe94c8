// Restart hold with release_n out of reset, which the four-state check must reject.
module orx_ch_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic chan_rst_n,
  input  logic test_mode,
  output logic cfg_rst_n,
  output logic channel_rst_n,
  output logic stat_running
);

  // SYNCHRONIZERS
  logic either_rst_n;
  logic channel_sync_n;

  assign either_rst_n = rst_n & chan_rst_n;

  orx_reset_sync u_sync_global (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(cfg_rst_n)
  );

  orx_reset_sync u_sync_channel (
    .clk(clk),
    .rst_in_n(either_rst_n),
    .test_mode(test_mode),
    .rst_out_n(channel_sync_n)
  );

  // RESTART HOLD
  // stat_running rises one cycle after the release, together with the first
  // pair that the port register can capture.
  logic [3:0] hold_count;
  logic       release_n;

  always_ff @(posedge clk or negedge channel_sync_n) begin
    if (!channel_sync_n) begin
      hold_count <= '0;
      stat_running <= 1'b0;
    end else begin
      if (hold_count != 4'd15) begin
        hold_count <= hold_count + 4'd1;
      end
      stat_running <= release_n;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_count == 4'd15) begin
      release_n <= 1'b1;
    end
  end

  // The root of the channel reset tree is this one net. In test mode it
  // carries the raw input, so no scan flop drives a reset pin in shift.
  assign channel_rst_n = test_mode ? either_rst_n : release_n;

endmodule
