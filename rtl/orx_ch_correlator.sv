// One correlator: running sum of interpolants times the replica sign.
module orx_ch_correlator (
  input  logic               clk,         // runs only on accumulated interpolants
  input  logic               rst_n,
  input  logic               restart,     // next interpolant is the first of an integration
  input  logic               replica,     // 1 adds, 0 subtracts
  input  logic signed [8:0]  sample,      // y
  output logic signed [23:0] sum
);

  // LOW ADDER
  // A subtraction is an inverted operand with a carry in.
  logic        subtract;
  logic [8:0]  operand;
  logic [23:0] base;
  logic [9:0]  low_sum;

  assign subtract = ~replica;
  assign operand = sample ^ {9{subtract}};
  assign base = restart ? '0 : sum;
  assign low_sum = {1'b0, base[8:0]} + {1'b0, operand} + 10'(subtract);

  // HIGH BITS
  // The operand spans 9 bits, so the upper 15 bits can only step by -1, 0
  // or +1. Both neighbours come from the register in parallel with the low
  // adder. They are written as bit logic rather than sums, because synthesis
  // would otherwise merge them into one adder behind the late carry.
  logic [14:0] high;
  logic [14:0] high_up;
  logic [14:0] high_down;
  logic [14:0] high_next;

  assign high = base[23:9];

  for (genvar i = 0; i < 15; i++) begin : g_step
    if (i == 0) begin : g_first
      assign high_up[i] = ~high[i];
      assign high_down[i] = ~high[i];
    end else begin : g_rest
      assign high_up[i] = high[i] ^ (&high[i-1:0]);
      assign high_down[i] = high[i] ^ ~(|high[i-1:0]);
    end
  end

  always_comb begin
    case ({low_sum[9], operand[8]})
      2'b10:   high_next = high_up;
      2'b01:   high_next = high_down;
      default: high_next = high;
    endcase
  end

  // STAGE 5
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else begin
      sum <= {high_next, low_sum[8:0]};
    end
  end

endmodule
