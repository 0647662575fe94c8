// Stop, restart and start sequence of one channel.
module orx_chan_ctrl #(
  parameter logic [1:0] CHANNEL = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,                // core reset, synchronized
  input  logic        rst_async_n,          // raw global reset
  input  logic        test_mode,
  input  logic        scan_en,

  // commands from the parser
  input  logic        command_stop,
  input  logic        command_start,
  input  logic [47:0] start_time,
  input  logic [30:0] start_phase,
  input  logic [31:0] start_rate,
  input  logic [31:0] start_header,
  output logic        command_ready,
  output logic [2:0]  state_code,
  output logic [47:0] request_time,
  output logic [30:0] request_phase,
  output logic [31:0] request_rate,

  input  logic [23:0] min_idle,
  input  logic [47:0] time_base,

  // shared start calculation
  output logic        calc_request,
  input  logic        calc_begun,
  input  logic        calc_done,
  input  logic        calc_in_range,
  input  logic [14:0] calc_code_aid,

  // configuration handshake
  output logic        cfg_claim,
  input  logic        cfg_grant,
  output logic        cfg_valid,
  output logic [7:0]  cfg_address,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_done,
  input  logic        cfg_idle,

  // channel
  input  logic        stat_running,
  input  logic        marker_consumed,
  output logic        start_toggle,
  output logic        stop_toggle,
  output logic        chan_rst_n,
  output logic        chan_idle,
  output logic        clear,                // dump FIFO read side and time tags

  // event and error records
  output logic        record_valid,
  output logic [63:0] record_data,
  input  logic        record_ready
);

  typedef enum logic [2:0] {
    RUN          = 3'd0,
    STARTING     = 3'd1,
    STARTED      = 3'd2,
    STOPPING     = 3'd3,
    STOPPED      = 3'd4,
    RESTART_WAIT = 3'd5,
    RESTARTING   = 3'd6
  } state_t;

  typedef enum logic [2:0] {
    STEP_CLAIM,
    STEP_CALCULATE,
    STEP_WRITE,
    STEP_WRITE_WAIT,
    STEP_SCHEDULE
  } step_t;

  localparam logic [7:0] ADDR_CODE_AID = 8'h08;
  localparam logic [3:0] EVENT_STOPPED = 4'd1;
  localparam logic [3:0] EVENT_STARTED = 4'd2;
  localparam logic [3:0] ERROR_TIME = 4'd4;

  state_t      state;
  state_t      state_next;
  step_t       step;
  logic        run;
  logic        running_sync;
  logic        running_dropped;
  logic        start_pending;
  logic        stop_sent;
  logic [23:0] idle_remaining;
  logic        idle_clk;
  logic        idle_load;
  logic        idle_decrement;

  logic        request_clk;
  logic [31:0] request_header;
  logic [5:0]  countdown;
  logic        start_failed;
  logic        calc_begun_seen;
  logic        start_reached;

  logic        record_clk;
  logic        record_started;
  logic        record_stopped;
  logic        record_error;
  logic [3:0]  record_event;
  logic [47:0] record_time;

  orx_sync u_running_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (stat_running),
    .q     (running_sync)
  );

  // CHANNEL RESET
  // Plain logic after the run flop. In test mode the raw reset alone reaches
  // the partition, so no scan flop drives a reset pin during shift.
  assign chan_rst_n = rst_async_n & (run | test_mode);

  assign state_code = state;
  assign command_ready = !record_valid;

  // NEXT STATE
  always_comb begin
    state_next = state;
    case (state)
      RUN: begin
        if (command_start) begin
          state_next = STARTING;
        end else if (command_stop) begin
          state_next = STOPPING;
        end
      end
      STARTING: begin
        if (start_failed) begin
          state_next = RUN;
        end else if (step == STEP_SCHEDULE && start_reached) begin
          state_next = STARTED;
        end
      end
      STARTED: begin
        if (command_stop) begin
          state_next = STOPPING;
        end
      end
      STOPPING: begin
        if (marker_consumed) begin
          state_next = STOPPED;
        end
      end
      STOPPED: begin
        if (command_start) begin
          state_next = RESTART_WAIT;
        end
      end
      RESTART_WAIT: begin
        if (command_stop) begin
          state_next = STOPPED;
        end else if (!command_start && idle_remaining[23:1] == '0) begin
          state_next = RESTARTING;
        end
      end
      default: begin
        if (command_stop) begin
          state_next = STOPPED;
        end else if (!command_start && running_dropped && running_sync) begin
          state_next = state_t'(start_pending ? STARTING : RUN);
        end
      end
    endcase
  end

  // STATE AND CHANNEL CONTROLS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RESTARTING;
      run <= 1'b1;
      chan_idle <= 1'b0;
      clear <= 1'b1;
    end else begin
      state <= state_next;
      run <= !(state_next == STOPPED || state_next == RESTART_WAIT);
      chan_idle <= state_next == STOPPED || state_next == RESTART_WAIT;
      clear <= state_next == STOPPED || state_next == RESTART_WAIT || state_next == RESTARTING;
    end
  end

  // IDLE TIME AND RESTART
  // The idle count is loaded with MIN_IDLE in the first idle cycle and the
  // restart may leave in the cycle where it reads 1 or 0.
  assign idle_load = state_next == STOPPED && state != STOPPED && state != RESTART_WAIT;
  assign idle_decrement = (state == STOPPED || state == RESTART_WAIT) && idle_remaining != '0;

  orx_clk_gate u_idle_gate (
    .clk     (clk),
    .enable  (idle_load | idle_decrement),
    .scan_en (scan_en),
    .gclk    (idle_clk)
  );

  always_ff @(posedge idle_clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_remaining <= '0;
    end else if (idle_load) begin
      idle_remaining <= min_idle;
    end else if (idle_decrement) begin
      idle_remaining <= idle_remaining - 24'd1;
    end
  end

  // stat_running is taken only after it has been seen low since the stop,
  // because its synchronizer can still hold the value from before the reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_dropped <= 1'b1;
      start_pending <= 1'b0;
    end else begin
      if (idle_load) begin
        running_dropped <= 1'b0;
      end else if (clear && !running_sync) begin
        running_dropped <= 1'b1;
      end

      if (command_start && state != RUN) begin
        start_pending <= 1'b1;
      end else if (state_next != state && (state_next == STARTING || state_next == RUN || state_next == STOPPED)) begin
        start_pending <= 1'b0;
      end
    end
  end

  // STOP AND START REQUESTS
  // Both toggles return to 0 with the channel reset, as do their
  // synchronizers in clk_adc.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_toggle <= 1'b0;
      start_toggle <= 1'b0;
      stop_sent <= 1'b0;
    end else if (clear) begin
      stop_toggle <= 1'b0;
      start_toggle <= 1'b0;
      stop_sent <= 1'b0;
    end else begin
      if (state != STOPPING) begin
        stop_sent <= 1'b0;
      end else if (!stop_sent && cfg_idle) begin
        stop_toggle <= !stop_toggle;
        stop_sent <= 1'b1;
      end
      if (state == STARTING && step == STEP_SCHEDULE && start_reached) begin
        start_toggle <= !start_toggle;
      end
    end
  end

  // START PARAMETERS
  orx_clk_gate u_request_gate (
    .clk     (clk),
    .enable  (command_start),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_time <= '0;
      request_phase <= '0;
      request_rate <= '0;
      request_header <= '0;
    end else begin
      request_time <= start_time;
      request_phase <= start_phase;
      request_rate <= start_rate;
      request_header <= start_header;
    end
  end

  // START SEQUENCE
  // The start pulse is counted 64 cycles from the cycle in which the time
  // base was taken instead of compared with t0, so a LOAD_TIME in between
  // does not move it.
  assign cfg_claim = state == STARTING && step != STEP_SCHEDULE && !record_valid;
  assign calc_request = state == STARTING && step == STEP_CALCULATE && !calc_begun_seen;
  assign cfg_valid = state == STARTING && step == STEP_WRITE;
  assign cfg_address = ADDR_CODE_AID;
  assign cfg_wdata = {17'd0, calc_code_aid};
  assign start_failed = state == STARTING && step == STEP_CALCULATE && calc_done && !calc_in_range;
  assign start_reached = countdown == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_CLAIM;
      calc_begun_seen <= 1'b0;
      countdown <= '0;
    end else if (state != STARTING) begin
      step <= STEP_CLAIM;
      calc_begun_seen <= 1'b0;
    end else begin
      if (calc_begun) begin
        countdown <= 6'd63;
        calc_begun_seen <= 1'b1;
      end else if (countdown != '0) begin
        countdown <= countdown - 6'd1;
      end

      case (step)
        STEP_CLAIM: begin
          if (cfg_grant) begin
            step <= STEP_CALCULATE;
          end
        end
        STEP_CALCULATE: begin
          if (calc_done && calc_in_range) begin
            step <= STEP_WRITE;
          end
        end
        STEP_WRITE: begin
          step <= STEP_WRITE_WAIT;
        end
        STEP_WRITE_WAIT: begin
          if (cfg_done) begin
            step <= STEP_SCHEDULE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // RECORDS
  assign record_started = state == STARTING && step == STEP_SCHEDULE && start_reached;
  assign record_stopped = command_stop && (state == RESTART_WAIT || state == RESTARTING);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else if (start_failed || record_started || record_stopped) begin
      record_valid <= 1'b1;
    end else if (record_ready) begin
      record_valid <= 1'b0;
    end
  end

  orx_clk_gate u_record_gate (
    .clk     (clk),
    .enable  (start_failed | record_started | record_stopped),
    .scan_en (scan_en),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_error <= 1'b0;
      record_event <= '0;
      record_time <= '0;
    end else if (start_failed) begin
      record_error <= 1'b1;
    end else if (record_started) begin
      record_error <= 1'b0;
      record_event <= EVENT_STARTED;
      record_time <= time_base;
    end else if (record_stopped) begin
      record_error <= 1'b0;
      record_event <= EVENT_STOPPED;
      record_time <= time_base;
    end
  end

  assign record_data = record_error ? {4'd6, CHANNEL, 6'd0, ERROR_TIME, 16'd0, request_header}
                                    : {4'd7, CHANNEL, 6'd0, record_event, record_time};

endmodule
