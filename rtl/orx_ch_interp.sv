// Linear interpolator at the NCO crossings.
module orx_ch_interp (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [15:0]       mu_recip,
  input  logic              quant_valid,
  input  logic signed [3:0] quant_q0,
  input  logic signed [3:0] quant_q1,
  input  logic [31:0]       quant_tag,
  input  logic              nco_cross,
  input  logic              nco_ontime,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [30:0]       nco_residue,  // only r[30:15] enters the fraction
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              interp_valid,
  output logic              interp_ontime,
  output logic signed [8:0] interp_y,
  output logic [4:0]        interp_f,
  output logic [31:0]       interp_tag
);

  // FRACTION
  logic [15:0] residue_high;
  logic [31:0] fraction_product;
  logic [11:0] fraction_whole;
  logic [4:0]  fraction_next;

  assign residue_high = nco_residue[30:15];
  assign fraction_product = residue_high * mu_recip;
  assign fraction_whole = 12'(fraction_product >> 20);
  assign fraction_next = (|fraction_whole[11:5]) ? 5'd31 : fraction_whole[4:0];

  // STAGE 3
  logic              cross_valid;
  logic              cross_ontime;
  logic [4:0]        cross_fraction;
  logic [31:0]       cross_tag;
  logic signed [3:0] sample_q0;
  logic signed [3:0] sample_q1;
  logic signed [3:0] sample_qp;         // later sample of the previous valid pair

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_valid <= 1'b0;
      cross_ontime <= 1'b0;
      cross_fraction <= '0;
      cross_tag <= '0;
      sample_q0 <= '0;
      sample_q1 <= '0;
      sample_qp <= '0;
    end else begin
      cross_valid <= quant_valid & nco_cross;
      if (quant_valid) begin
        cross_ontime <= nco_ontime;
        cross_fraction <= fraction_next;
        cross_tag <= quant_tag;
        sample_q0 <= quant_q0;
        sample_q1 <= quant_q1;
        sample_qp <= sample_q1;
      end
    end
  end

  // INTERPOLANT
  // Both halves of the formula are one weighted step from a base sample, and
  // f[4] picks the operands. Every term and the result lie within 9 bits
  // signed, so the 9-bit arithmetic is exact.
  logic signed [3:0] base;
  logic signed [3:0] other;
  logic signed [4:0] difference;
  logic signed [8:0] weighted;
  logic signed [8:0] interpolant;

  assign base = cross_fraction[4] ? sample_q0 : sample_q1;
  assign other = cross_fraction[4] ? sample_qp : sample_q0;
  assign difference = 5'(other) - 5'(base);
  assign weighted = 9'(difference) * $signed({5'd0, cross_fraction[3:0]});
  assign interpolant = (9'(base) <<< 4) + weighted;

  // STAGE 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interp_valid <= 1'b0;
      interp_ontime <= 1'b0;
      interp_y <= '0;
      interp_f <= '0;
      interp_tag <= '0;
    end else begin
      interp_valid <= cross_valid;
      if (cross_valid) begin
        interp_ontime <= cross_ontime;
        interp_y <= interpolant;
        interp_f <= cross_fraction;
        interp_tag <= cross_tag;
      end
    end
  end

endmodule
