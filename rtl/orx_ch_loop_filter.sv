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
  // STAGE 5. The error is shifted by the gains as it is formed, so that the
  // one-cycle update of stage 6 starts from registers. The error lies within
  // +-1920 and a gain is at most 31, so 43 bits hold either term. A gain
  // written to LOOP_GAIN applies to errors formed after the write.
  logic               error_valid;
  logic signed [42:0] step_shifted;
  logic signed [42:0] kick_shifted;
  logic               error_applied;
  logic signed [44:0] integral_step;
  logic signed [44:0] kick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      step_shifted <= '0;
      kick_shifted <= '0;
    end else begin
      error_valid <= error_load;
      if (error_load) begin
        step_shifted <= 43'(error_next) <<< ki;
        kick_shifted <= 43'(error_next) <<< kp;
      end
    end
  end

  assign error_applied = loop_en & error_valid;
  assign integral_step = error_applied ? 45'(step_shifted) : '0;
  assign kick = error_applied ? 45'(kick_shifted) : '0;

  // INTEGRATOR
  logic signed [44:0] integral_sum;
  logic               integral_high;
  logic               integral_low;
  logic signed [31:0] integrator_next;

  assign integral_sum = 45'(integrator) + integral_step;
  assign integral_high = integral_sum > INTEGRATOR_MAX;
  assign integral_low = integral_sum < INTEGRATOR_MIN;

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
  logic signed [44:0] increment_sum;
  logic [30:0]        increment_nominal;
  logic [30:0]        increment_next;

  assign nominal = $signed({13'd0, nco_inc});
  assign sum_open = nominal + 45'(integrator) + integral_step + kick;
  assign sum_high = nominal + INTEGRATOR_MAX + kick;
  assign sum_low = nominal + INTEGRATOR_MIN + kick;

  always_comb begin
    if (integral_high) begin
      increment_sum = sum_high;
    end else if (integral_low) begin
      increment_sum = sum_low;
    end else begin
      increment_sum = sum_open;
    end
  end

  assign increment_nominal = nco_inc[31] ? INCREMENT_MAX[30:0] : nco_inc[30:0];

  always_comb begin
    if (!loop_en) begin
      increment_next = increment_nominal;
    end else if (increment_sum < 0) begin
      increment_next = '0;
    end else if (increment_sum > INCREMENT_MAX) begin
      increment_next = INCREMENT_MAX[30:0];
    end else begin
      increment_next = increment_sum[30:0];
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
