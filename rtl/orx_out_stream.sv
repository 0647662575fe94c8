// Records out as two AXI4-Stream beats, bits 63:32 first.
module orx_out_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        record_valid,
  input  logic [63:0] record_data,
  output logic        record_pop,

  output logic [31:0] m_axis_meas_tdata,
  output logic        m_axis_meas_tvalid,
  input  logic        m_axis_meas_tready,
  output logic        m_axis_meas_tlast
);

  logic [63:0] record;
  logic        second_beat;
  logic        beat_taken;
  logic        load;
  logic        record_clk;

  assign beat_taken = m_axis_meas_tvalid && m_axis_meas_tready;
  assign load = !m_axis_meas_tvalid || (beat_taken && second_beat);
  assign record_pop = load && record_valid;

  // The record is loaded only when one is taken. While none waits, the
  // buffer's output still holds the last record taken, so tdata is unchanged.
  orx_clk_gate u_record_gate (
    .clk     (clk),
    .enable  (record_pop),
    .scan_en (scan_en),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      record <= '0;
    end else begin
      record <= record_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_beat <= 1'b0;
      m_axis_meas_tvalid <= 1'b0;
    end else if (load) begin
      second_beat <= 1'b0;
      m_axis_meas_tvalid <= record_valid;
    end else if (beat_taken) begin
      second_beat <= 1'b1;
    end
  end

  assign m_axis_meas_tdata = second_beat ? record[31:0] : record[63:32];
  assign m_axis_meas_tlast = second_beat;

endmodule
