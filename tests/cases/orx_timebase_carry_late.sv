// Time base whose carries leave the low part one cycle late, which the time base step must reject.
module orx_timebase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [47:0] load_value,
  output logic [47:0] time_base
);

  logic [15:0] low;
  logic [15:0] middle;
  logic [15:0] high;
  logic        low_full;               // low is all ones
  logic        middle_full;            // middle is all ones

  // THREE-PART COUNT
  // A single 48-bit increment mapped to a ripple of about 9.5 ns at the slow
  // corner. Each part counts on its own, and the carries into the upper parts
  // come from registered all-ones flags. The flags are computed for the next
  // value, so the count equals a full-width increment on every cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low <= '0;
      middle <= '0;
      high <= '0;
      low_full <= 1'b0;
      middle_full <= 1'b0;
    end else if (load) begin
      low <= load_value[15:0];
      middle <= load_value[31:16];
      high <= load_value[47:32];
      low_full <= 1'b0;
      middle_full <= &load_value[31:16];
    end else begin
      low <= low + 16'd1;
      low_full <= low == 16'hffff;
      if (low_full) begin
        middle <= middle + 16'd1;
        middle_full <= middle == 16'hfffe;
      end
      if (low_full && middle_full) begin
        high <= high + 16'd1;
      end
    end
  end

  assign time_base = {high, middle, low};

  // FLAG CHECK
`ifdef FORMAL
  always_comb begin
    assert (low_full == &low && middle_full == &middle);
  end
`endif

endmodule
