// Correlator bank with its shadow registers and sweep read port.
module orx_ch_corr_bank #(
  parameter int N_CORR = 32,
  localparam int INDEX_WIDTH = $clog2(N_CORR)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   accumulate,
  input  logic                   restart,
  input  logic [N_CORR-1:0]      replica,
  input  logic signed [8:0]      sample,
  input  logic                   shadow_load,
  input  logic                   sweep_active,
  input  logic [INDEX_WIDTH-1:0] sweep_index,
  output logic signed [23:0]     sweep_value,
  output logic [N_CORR*24-1:0]   shadow
);

  // CORRELATORS
  // Each group of eight correlators has its own clock gate, which ticks only
  // on an accumulated interpolant. The enable then reaches a handful of gates
  // instead of every sum register.
  localparam int GROUPS = (N_CORR + 7) / 8;

  logic               group_clk [GROUPS];
  logic signed [23:0] sums [N_CORR];

  for (genvar g = 0; g < GROUPS; g++) begin : g_gate
    orx_clk_gate u_group_gate (
      .clk(clk),
      .enable(accumulate),
      .scan_en(scan_en),
      .gclk(group_clk[g])
    );
  end

  for (genvar j = 0; j < N_CORR; j++) begin : g_corr
    orx_ch_correlator u_corr (
      .clk(group_clk[j / 8]),
      .rst_n(rst_n),
      .restart(restart),
      .replica(replica[j]),
      .sample(sample),
      .sum(sums[j])
    );
  end

  // SHADOW REGISTERS
  logic shadow_clk;

  orx_clk_gate u_shadow_gate (
    .clk(clk),
    .enable(shadow_load),
    .scan_en(scan_en),
    .gclk(shadow_clk)
  );

  for (genvar j = 0; j < N_CORR; j++) begin : g_shadow
    always_ff @(posedge shadow_clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow[j*24 +: 24] <= '0;
      end else begin
        shadow[j*24 +: 24] <= sums[j];
      end
    end
  end

  // SWEEP READ
  logic signed [23:0] padded [2**INDEX_WIDTH];

  for (genvar j = 0; j < 2**INDEX_WIDTH; j++) begin : g_pad
    if (j < N_CORR) begin : g_used
      assign padded[j] = sums[j];
    end else begin : g_unused
      assign padded[j] = '0;
    end
  end

  logic sweep_clk;

  orx_clk_gate u_sweep_gate (
    .clk(clk),
    .enable(sweep_active),
    .scan_en(scan_en),
    .gclk(sweep_clk)
  );

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_value <= '0;
    end else begin
      sweep_value <= padded[sweep_index];
    end
  end

endmodule
