// Kogge-Stone parallel-prefix adder, modulo 2**WIDTH.
module orx_ch_prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_bits [LEVELS+1];
  logic [WIDTH-1:0] propagate_bits [LEVELS+1];

  // BIT GENERATE AND PROPAGATE
  assign generate_bits[0] = a & b;
  assign propagate_bits[0] = a ^ b;

  // PREFIX TREE
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar index = 0; index < WIDTH; index++) begin : g_bit
      if (index >= SPAN) begin : g_merge
        assign generate_bits[level+1][index] = generate_bits[level][index]
                                             | (propagate_bits[level][index] & generate_bits[level][index-SPAN]);
        assign propagate_bits[level+1][index] = propagate_bits[level][index] & propagate_bits[level][index-SPAN];
      end else begin : g_pass
        assign generate_bits[level+1][index] = generate_bits[level][index];
        assign propagate_bits[level+1][index] = propagate_bits[level][index];
      end
    end
  end

  // SUM
  assign sum = propagate_bits[0] ^ {generate_bits[LEVELS][WIDTH-2:0], 1'b0};

endmodule
