// Proportional-integral loop filter and NCO increment.
module orx_ch_loop_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               loop_en,
  input  logic [31:0]        nco_inc,
  input  logic [4:0]         kp,
  input  logic [4:0]         ki,
  input  logic               error_load,
  input  logic signed [11:0] error_next,
  output logic [30:0]        increment
);

  localparam logic signed [44:0] INTEGRATOR_MAX = 45'sh0_7FFF_FFFF;
  localparam logic signed [44:0] INTEGRATOR_MIN = -45'sh0_8000_0000;
  localparam logic signed [44:0] INCREMENT_MAX = 45'sh0_7FFF_FFFF;

  logic signed [31:0] integrator;       // A

  // SHIFTED ERROR TERMS
  // The shift by the gains is split over two stages, so that neither the
  // error's product (stage 5) nor the one-cycle update (stage 6) carries all
  // five levels of it. In stage 5 the error is shifted by the gains' upper
  // bits (0, 4, ... 28) as it is formed and the lower bits are taken with it;
  // stage 6 shifts by those (0 to 3). The error lies within +-1920, so 40 bits
  // hold the first shift and 43 bits the whole term. A gain written to
  // LOOP_GAIN applies to the errors formed after the write. Both terms are 0
  // in a cycle without an error, and with the loop disabled the update takes
  // neither of them, so the loop enable stays off the adders.
  logic signed [39:0] step_coarse;
  logic signed [39:0] kick_coarse;
  logic [1:0]         ki_fine;
  logic [1:0]         kp_fine;
  logic signed [44:0] integral_step;
  logic signed [44:0] kick;

  // STAGE 5
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_coarse <= '0;
      kick_coarse <= '0;
      ki_fine <= '0;
      kp_fine <= '0;
    end else begin
      step_coarse <= error_load ? 40'(error_next) <<< {ki[4:2], 2'b00} : '0;
      kick_coarse <= error_load ? 40'(error_next) <<< {kp[4:2], 2'b00} : '0;
      ki_fine <= ki[1:0];
      kp_fine <= kp[1:0];
    end
  end

  assign integral_step = 45'(step_coarse) <<< ki_fine;
  assign kick = 45'(kick_coarse) <<< kp_fine;

  // INTEGRATOR
  logic signed [44:0] integral_sum;
  logic               integral_high;
  logic               integral_low;
  logic signed [31:0] integrator_next;

  // The limits are read from the top bits of the 45-bit sums, so that no
  // comparison needs a subtractor: above 2**31 - 1 is positive with a bit set
  // in 43:31, below -2**31 is negative with a bit clear there.
  assign integral_sum = 45'(integrator) + integral_step;
  assign integral_high = ~integral_sum[44] & (|integral_sum[43:31]);
  assign integral_low = integral_sum[44] & ~(&integral_sum[43:31]);

  always_comb begin
    if (!loop_en) begin
      integrator_next = '0;
    end else if (integral_high) begin
      integrator_next = INTEGRATOR_MAX[31:0];
    end else if (integral_low) begin
      integrator_next = INTEGRATOR_MIN[31:0];
    end else begin
      integrator_next = integral_sum[31:0];
    end
  end

  // INCREMENT
  // The sum is formed for all three integrator outcomes in parallel and picked
  // by the integrator clamp, because chaining the clamped integrator into a
  // second adder does not fit in one cycle at the slow corner. The loop enable
  // only selects the nominal increment at the end, to keep it off the adders.
  logic signed [44:0] nominal;
  logic signed [44:0] sum_open;
  logic signed [44:0] sum_high;
  logic signed [44:0] sum_low;
  logic [30:0]        increment_nominal;
  logic [30:0]        increment_next;

  // Each multi-operand sum is reduced by carry-save stages to two operands
  // and one carry-propagate adder. All operands and sums lie within 45 bits
  // signed (|sum| < 2**44), so the sums modulo 2**45 are exact.
  function automatic logic [89:0] carry_save(logic [44:0] a, logic [44:0] b, logic [44:0] c);
    logic [44:0] sum_bits;
    logic [43:0] carry_bits;
    sum_bits = a ^ b ^ c;
    carry_bits = (a[43:0] & b[43:0]) | (a[43:0] & c[43:0]) | (b[43:0] & c[43:0]);
    return {sum_bits, carry_bits, 1'b0};
  endfunction

  logic [44:0] open_s1;
  logic [44:0] open_c1;
  logic [44:0] open_s2;
  logic [44:0] open_c2;
  logic [44:0] high_s;
  logic [44:0] high_c;
  logic [44:0] low_s;
  logic [44:0] low_c;

  assign nominal = $signed({13'd0, nco_inc});
  assign {open_s1, open_c1} = carry_save(nominal, 45'(integrator), integral_step);
  assign {open_s2, open_c2} = carry_save(open_s1, open_c1, kick);
  assign sum_open = open_s2 + open_c2;
  assign {high_s, high_c} = carry_save(nominal, INTEGRATOR_MAX, kick);
  assign sum_high = high_s + high_c;
  assign {low_s, low_c} = carry_save(nominal, INTEGRATOR_MIN, kick);
  assign sum_low = low_s + low_c;

  // Each candidate sum is clamped to the increment's range on its own, and
  // the integrator's limits then pick one, so that the clamp does not follow
  // the pick.
  function automatic logic [30:0] clamp_increment(logic [44:0] sum);
    if (sum[44]) begin
      return '0;
    end else if (|sum[43:31]) begin
      return INCREMENT_MAX[30:0];
    end else begin
      return sum[30:0];
    end
  endfunction

  logic [30:0] increment_open;
  logic [30:0] increment_high;
  logic [30:0] increment_low;

  assign increment_open = clamp_increment(sum_open);
  assign increment_high = clamp_increment(sum_high);
  assign increment_low = clamp_increment(sum_low);
  assign increment_nominal = nco_inc[31] ? INCREMENT_MAX[30:0] : nco_inc[30:0];

  always_comb begin
    if (!loop_en) begin
      increment_next = increment_nominal;
    end else if (integral_high) begin
      increment_next = increment_high;
    end else if (integral_low) begin
      increment_next = increment_low;
    end else begin
      increment_next = increment_open;
    end
  end

  // STAGE 6
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator <= '0;
      increment <= '0;
    end else begin
      integrator <= integrator_next;
      increment <= increment_next;
    end
  end

endmodule
