// Record formatter over the four dump FIFOs and the response queue.
module orx_meas_fmt (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // dump FIFOs and time tags
  input  logic [3:0]           word_valid,
  input  logic [3:0][31:0]     word_data,
  input  logic [3:0]           word_last,
  output logic [3:0]           word_pop,
  input  logic [3:0]           channel_active,
  input  logic [3:0]           tag_valid,
  input  logic [3:0][47:0]     tag,
  output logic [3:0]           tag_pop,
  input  logic [47:0]          time_base,
  output logic [3:0]           marker_consumed,

  // records from the controllers and the parser
  input  logic [3:0]           event_valid,
  input  logic [3:0][63:0]     event_record,
  output logic [3:0]           event_ready,
  input  logic                 response_valid,
  input  logic [63:0]          response_record,
  output logic                 response_ready,

  // measurement buffer
  output logic                 record_valid,
  output logic [63:0]          record_data,
  input  logic                 record_ready
);

  typedef enum logic [3:0] {
    SELECT,
    HEADER,
    TAG,
    PHASE,
    TIME,
    BIN,
    VALUE,
    CORR_LOW,
    CORR_HIGH,
    SEARCH
  } step_t;

  localparam logic [3:0] WORD_MARKER = 4'd2;
  localparam logic [2:0] QUEUE_SOURCE = 3'd4;

  step_t       step;
  logic [2:0]  source;
  logic [2:0]  last_source;
  logic [2:0]  pick;
  logic        pick_found;
  logic [4:0]  requests;
  logic        output_free;
  logic        emit;
  logic [63:0] emit_data;
  logic        pop;

  logic        current_valid;
  logic [31:0] current_word;
  logic        current_last;
  logic        current_tag_valid;
  logic        marker;

  logic [4:0]  flags;                       // valid, overrun, search, dwell end, first
  logic [5:0]  peak;
  logic [31:0] sample_tag;
  logic [9:0]  dwell_bin;
  logic [31:0] dwell_value;
  logic [23:0] correlation_low;
  logic [5:0]  correlation_index;
  logic        flags_clk;
  logic        sample_tag_clk;
  logic        dwell_bin_clk;
  logic        dwell_value_clk;
  logic        correlation_clk;
  logic        record_clk;

  logic        response_pending;
  logic        response_take;
  logic [63:0] response_pick;

  // RESPONSE SOURCES
  // The record registers of the controllers and the parser form the response
  // queue. Controllers go first, since each posts a record rarely.
  assign response_pending = (|event_valid) || response_valid;

  always_comb begin
    event_ready = '0;
    response_ready = 1'b0;
    response_pick = response_record;
    if (response_take) begin
      if (event_valid[0]) begin
        event_ready[0] = 1'b1;
        response_pick = event_record[0];
      end else if (event_valid[1]) begin
        event_ready[1] = 1'b1;
        response_pick = event_record[1];
      end else if (event_valid[2]) begin
        event_ready[2] = 1'b1;
        response_pick = event_record[2];
      end else if (event_valid[3]) begin
        event_ready[3] = 1'b1;
        response_pick = event_record[3];
      end else begin
        response_ready = 1'b1;
      end
    end
  end

  // ROUND ROBIN
  assign requests = {response_pending, word_valid & channel_active};

  always_comb begin
    pick = '0;
    pick_found = 1'b0;
    for (int offset = 1; offset <= 5; offset++) begin
      logic [2:0] candidate;
      candidate = 3'((32'(last_source) + offset) % 5);
      if (!pick_found && requests[candidate]) begin
        pick = candidate;
        pick_found = 1'b1;
      end
    end
  end

  // CURRENT CHANNEL
  assign current_valid = word_valid[source[1:0]];
  assign current_word = word_data[source[1:0]];
  assign current_last = word_last[source[1:0]];
  assign current_tag_valid = tag_valid[source[1:0]];
  assign marker = current_word[31:28] == WORD_MARKER;
  assign output_free = !record_valid || record_ready;

  // STEP CONTROL
  always_comb begin
    pop = 1'b0;
    emit = 1'b0;
    emit_data = '0;
    response_take = 1'b0;
    case (step)
      SELECT: begin
        if (output_free && pick_found && pick == QUEUE_SOURCE) begin
          response_take = 1'b1;
          emit = 1'b1;
          emit_data = response_pick;
        end
      end
      HEADER: begin
        if (current_valid && output_free) begin
          if (marker) begin
            pop = 1'b1;
            emit = 1'b1;
            emit_data = {4'd7, source[1:0], 6'd0, 4'd1, time_base};
          end else if (current_tag_valid) begin
            pop = 1'b1;
          end
        end
      end
      TAG, BIN, VALUE, CORR_LOW: begin
        pop = current_valid;
      end
      PHASE: begin
        if (current_valid && output_free) begin
          pop = 1'b1;
          emit = 1'b1;
          emit_data = {4'd1, source[1:0], flags, current_word[20:16], 1'b0, current_word[14:0], sample_tag};
        end
      end
      TIME: begin
        emit = output_free;
        emit_data = {4'd2, source[1:0], 4'd0, peak, tag[source[1:0]]};
      end
      CORR_HIGH: begin
        if (current_valid && output_free) begin
          pop = 1'b1;
          emit = 1'b1;
          emit_data = {4'd3, source[1:0], 4'd0, correlation_index, current_word[23:0], correlation_low};
        end
      end
      default: begin
        emit = output_free;
        emit_data = {4'd4, source[1:0], 16'd0, dwell_bin, dwell_value};
      end
    endcase
  end

  for (genvar index = 0; index < 4; index++) begin : g_channel
    assign word_pop[index] = pop && source == index;
    assign tag_pop[index] = step == TIME && output_free && source == index;
  end

  // MARKER TO THE CONTROLLERS
  // Registered, because the controllers sit beside their partitions and the
  // decode from the source register does not reach them in one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_consumed <= '0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        marker_consumed[index] <= step == HEADER && pop && marker && source == 3'(index);
      end
    end
  end

  // STEP SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= SELECT;
      source <= '0;
      last_source <= QUEUE_SOURCE;
      correlation_index <= '0;
    end else begin
      case (step)
        SELECT: begin
          if (output_free && pick_found) begin
            last_source <= pick;
            if (pick != QUEUE_SOURCE) begin
              source <= pick;
              step <= HEADER;
            end
          end
        end
        HEADER: begin
          if (pop) begin
            step <= step_t'(marker || current_last ? SELECT : TAG);
          end
        end
        TAG: begin
          if (pop) begin
            step <= step_t'(current_last ? SELECT : PHASE);
          end
        end
        PHASE: begin
          if (pop) begin
            step <= step_t'(current_last ? SELECT : TIME);
          end
        end
        TIME: begin
          if (emit) begin
            step <= BIN;
          end
        end
        BIN: begin
          if (pop) begin
            step <= step_t'(current_last ? SELECT : VALUE);
          end
        end
        VALUE: begin
          if (pop) begin
            correlation_index <= '0;
            step <= step_t'(current_last ? SELECT : CORR_LOW);
          end
        end
        CORR_LOW: begin
          if (pop) begin
            step <= step_t'(current_last ? SELECT : CORR_HIGH);
          end
        end
        CORR_HIGH: begin
          if (pop) begin
            correlation_index <= correlation_index + 6'd2;
            if (current_last) begin
              step <= step_t'(flags[1] ? SEARCH : SELECT);
            end else begin
              step <= CORR_LOW;
            end
          end
        end
        default: begin
          if (emit) begin
            step <= SELECT;
          end
        end
      endcase
    end
  end

  // RECORD FIELDS
  orx_clk_gate u_flags_gate (
    .clk     (clk),
    .enable  (step == HEADER && pop),
    .scan_en (scan_en),
    .gclk    (flags_clk)
  );

  always_ff @(posedge flags_clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= '0;
      peak <= '0;
    end else begin
      flags <= current_word[27:23];
      peak <= current_word[21:16];
    end
  end

  orx_clk_gate u_sample_tag_gate (
    .clk     (clk),
    .enable  (step == TAG && pop),
    .scan_en (scan_en),
    .gclk    (sample_tag_clk)
  );

  always_ff @(posedge sample_tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_tag <= '0;
    end else begin
      sample_tag <= current_word;
    end
  end

  orx_clk_gate u_dwell_bin_gate (
    .clk     (clk),
    .enable  (step == BIN && pop),
    .scan_en (scan_en),
    .gclk    (dwell_bin_clk)
  );

  always_ff @(posedge dwell_bin_clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_bin <= '0;
    end else begin
      dwell_bin <= current_word[9:0];
    end
  end

  orx_clk_gate u_dwell_value_gate (
    .clk     (clk),
    .enable  (step == VALUE && pop),
    .scan_en (scan_en),
    .gclk    (dwell_value_clk)
  );

  always_ff @(posedge dwell_value_clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_value <= '0;
    end else begin
      dwell_value <= current_word;
    end
  end

  orx_clk_gate u_correlation_gate (
    .clk     (clk),
    .enable  (step == CORR_LOW && pop),
    .scan_en (scan_en),
    .gclk    (correlation_clk)
  );

  always_ff @(posedge correlation_clk or negedge rst_n) begin
    if (!rst_n) begin
      correlation_low <= '0;
    end else begin
      correlation_low <= current_word[23:0];
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else if (emit) begin
      record_valid <= 1'b1;
    end else if (record_ready) begin
      record_valid <= 1'b0;
    end
  end

  orx_clk_gate u_record_gate (
    .clk     (clk),
    .enable  (emit),
    .scan_en (scan_en),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_data <= '0;
    end else begin
      record_data <= emit_data;
    end
  end

endmodule
