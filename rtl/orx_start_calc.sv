// Start time check and code phase aid, shared by the four controllers.
module orx_start_calc (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       request,
  input  logic [3:0][47:0] start_time,
  input  logic [3:0][30:0] start_phase,
  input  logic [3:0][31:0] start_rate,
  input  logic [47:0]      time_base,
  output logic [3:0]       begun,           // time base taken for this channel
  output logic [3:0]       done,
  output logic             in_range,
  output logic [14:0]      code_aid
);

  typedef enum logic [1:0] {
    IDLE,
    MULTIPLY,
    PHASE
  } step_t;

  step_t       step;
  logic [1:0]  owner;
  logic [1:0]  pick;
  logic [47:0] delta;
  logic        delta_in_range;
  logic [24:0] multiplicand;
  logic [47:25] delta_high;       // with multiplicand, the offset taken in IDLE
  logic [38:0] multiplicand_wide;
  logic [31:0] rate;
  logic [38:0] product;
  logic [3:0]  multiply_count;
  logic        calc_clk;

  // CHANNEL SELECT
  always_comb begin
    if (request[0]) begin
      pick = 2'd0;
    end else if (request[1]) begin
      pick = 2'd1;
    end else if (request[2]) begin
      pick = 2'd2;
    end else begin
      pick = 2'd3;
    end
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_begun
    assign begun[channel] = step == IDLE && (|request) && pick == channel;
  end

  // OFFSET FROM THE REQUESTED TIME
  // The range check reads the registered offset in the first multiply cycle.
  // Taken in IDLE straight from the subtraction, it missed setup by 0.73 ns
  // at the slow corner. in_range is read only with done.
  assign delta = time_base + 48'd64 - start_time[pick];
  assign delta_in_range = {delta_high, multiplicand[24]} == '0
                          || ({delta_high, multiplicand[24]} == '1 && multiplicand[23:0] != '0);
  assign multiplicand_wide = {{14{multiplicand[24]}}, multiplicand};

  // STEP AND DONE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= IDLE;
      done <= '0;
    end else begin
      done <= '0;
      case (step)
        IDLE: begin
          if (|request) begin
            step <= MULTIPLY;
          end
        end
        MULTIPLY: begin
          if (multiply_count == 4'd15) begin
            step <= PHASE;
          end
        end
        default: begin
          done[owner] <= 1'b1;
          step <= IDLE;
        end
      endcase
    end
  end

  // OFFSET
  // The offset registers stay on the free clock. Their path from a
  // controller's state through the channel pick and the 48-bit subtraction is
  // the longest of clk_core and closes only with a later clock pin of their
  // own (flow/montijo_orx/eco_clock.tcl), which a branch behind the
  // calculation's gate came 0.33 ns too early to give.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplicand <= '0;
      delta_high <= '0;
    end else if (step == IDLE && (|request)) begin
      multiplicand <= delta[24:0];
      delta_high <= delta[47:25];
    end
  end

  // CALCULATION
  // The gate opens for the whole calculation. The IDLE loads keep their
  // condition inside.
  orx_clk_gate u_calc_gate (
    .clk     (clk),
    .enable  (step != IDLE || (|request)),
    .scan_en (scan_en),
    .gclk    (calc_clk)
  );

  always_ff @(posedge calc_clk or negedge rst_n) begin
    if (!rst_n) begin
      owner <= '0;
      rate <= '0;
      product <= '0;
      multiply_count <= '0;
      in_range <= 1'b0;
      code_aid <= '0;
    end else begin
      case (step)
        IDLE: begin
          if (|request) begin
            owner <= pick;
            rate <= start_rate[pick];
            product <= '0;
            multiply_count <= '0;
          end
        end

        // Two rate bits a cycle, most significant first. Only product bits
        // 38:8 reach the phase, so the sum is kept modulo 2^39.
        MULTIPLY: begin
          if (multiply_count == 4'd0) begin
            in_range <= delta_in_range;
          end
          product <= {product[36:0], 2'b00} + (rate[31] ? {multiplicand_wide[37:0], 1'b0} : '0)
                     + (rate[30] ? multiplicand_wide : '0);
          rate <= {rate[29:0], 2'b00};
          multiply_count <= multiply_count + 4'd1;
        end

        default: begin
          code_aid <= 15'((start_phase[owner] + product[38:8]) >> 16);
        end
      endcase
    end
  end

endmodule
