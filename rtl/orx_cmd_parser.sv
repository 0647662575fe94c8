// Command packet parser for top and channel register accesses.
module orx_cmd_parser (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [31:0]            s_axis_cmd_tdata,
  input  logic                   s_axis_cmd_tvalid,
  output logic                   s_axis_cmd_tready,
  input  logic                   s_axis_cmd_tlast,

  // top registers and time base
  output logic                   register_write,
  output logic                   register_read,
  output logic [7:0]             register_address,
  output logic [23:0]            register_wdata,
  input  logic [31:0]            register_rdata,
  output logic                   time_load,
  output logic [47:0]            time_value,

  // channel register accesses
  output logic [3:0]             access_valid,
  output logic                   access_write,
  output logic [7:0]             access_address,
  output logic [31:0]            access_wdata,
  input  logic [3:0]             access_done,
  input  logic [3:0][31:0]       access_rdata,

  // channel controllers
  input  logic [3:0][2:0]        chan_state,
  input  logic [3:0]             command_ready,
  output logic [3:0]             command_stop,
  output logic [3:0]             command_start,
  output logic [47:0]            start_time,
  output logic [30:0]            start_phase,
  output logic [31:0]            start_rate,
  output logic [31:0]            start_header,

  // response and error records
  output logic                   record_valid,
  output logic [63:0]            record_data,
  input  logic                   record_ready
);

  typedef enum logic [3:0] {
    HEADER,
    DATA,
    ACCESS,
    RESPOND,
    START_WORDS,
    START_ISSUE,
    STOP_ISSUE,
    TIME_WORDS,
    DROP,
    ERROR
  } phase_t;

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_WRITE_FIXED = 4'd3;
  localparam logic [3:0] OP_READ_FIXED = 4'd4;
  localparam logic [3:0] OP_START = 4'd5;
  localparam logic [3:0] OP_STOP = 4'd6;
  localparam logic [3:0] OP_LOAD_TIME = 4'd7;

  localparam logic [3:0] ERROR_OPCODE = 4'd1;
  localparam logic [3:0] ERROR_LENGTH = 4'd2;
  localparam logic [3:0] ERROR_ACCESS = 4'd3;
  localparam logic [3:0] ERROR_STATE = 4'd5;

  localparam logic [2:0] STATE_RUN = 3'd0;
  localparam logic [2:0] STATE_STARTING = 3'd1;
  localparam logic [2:0] STATE_STARTED = 3'd2;
  localparam logic [2:0] STATE_STOPPING = 3'd3;
  localparam logic [2:0] STATE_STOPPED = 3'd4;

  phase_t      phase;
  logic        enabled;                     // out of reset for one cycle
  logic        accept;
  logic [31:0] header;
  logic [3:0]  opcode;
  logic [1:0]  channel;
  logic        top;
  logic        packet_last;                 // tlast seen on the expected last word
  logic [10:0] remaining;
  logic [1:0]  word_index;
  logic [31:0] read_value;
  logic [31:0] write_data;
  logic [3:0]  error_code;
  logic [31:0] time_low;
  logic [7:0]  address;

  logic [3:0]  header_opcode;
  logic [15:0] header_count;
  logic        header_top;
  logic        count_valid;
  logic        header_accessible;
  logic [2:0]  header_state;
  logic [2:0]  state;
  logic        stop_refused;
  logic        start_refused;
  logic        address_step;
  logic        is_read;

  logic        header_take;
  logic        data_take;
  logic        access_end;
  logic        response_load;
  logic        error_load;
  logic        start_take;
  logic        time_take;
  logic        advance;
  logic        header_clk;
  logic        count_clk;
  logic        write_data_clk;
  logic        read_value_clk;
  logic        start_clk;
  logic        time_clk;
  logic        record_clk;

  assign accept = s_axis_cmd_tvalid && s_axis_cmd_tready;
  assign opcode = header[31:28];
  assign channel = header[27:26];
  assign top = header[25] && opcode != OP_START && opcode != OP_STOP;
  assign is_read = opcode == OP_READ || opcode == OP_READ_FIXED;
  assign address_step = opcode == OP_WRITE || opcode == OP_READ;

  // HANDSHAKE
  always_comb begin
    case (phase)
      HEADER, DATA, START_WORDS, TIME_WORDS, DROP: s_axis_cmd_tready = enabled;
      default: s_axis_cmd_tready = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled <= 1'b0;
    end else begin
      enabled <= 1'b1;
    end
  end

  // HEADER CHECKS
  assign header_opcode = s_axis_cmd_tdata[31:28];
  assign header_count = s_axis_cmd_tdata[15:0];
  assign header_top = s_axis_cmd_tdata[25];
  assign header_state = chan_state[s_axis_cmd_tdata[27:26]];
  assign count_valid = header_count != 16'd0 && header_count <= 16'd1024;
  assign header_accessible = header_top || header_state == STATE_RUN || header_state == STATE_STARTING
                             || header_state == STATE_STARTED;

  // CONTROLLER CHECKS
  assign state = chan_state[channel];
  assign stop_refused = state == STATE_STOPPED || state == STATE_STOPPING;
  assign start_refused = state == STATE_STARTING || state == STATE_STARTED || state == STATE_STOPPING;

  // TOP REGISTERS AND TIME BASE
  assign register_write = phase == ACCESS && top && !is_read;
  assign register_read = phase == ACCESS && top && is_read;
  assign register_address = address;
  assign time_load = phase == TIME_WORDS && word_index == 2'd1 && accept;
  assign time_value = {s_axis_cmd_tdata[15:0], time_low};

  // CHANNEL ACCESSES
  for (genvar index = 0; index < 4; index++) begin : g_access
    assign access_valid[index] = phase == ACCESS && !top && channel == index;
    assign command_stop[index] = phase == STOP_ISSUE && channel == index && command_ready[index]
                                 && state != STATE_STARTING && !stop_refused;
    assign command_start[index] = phase == START_ISSUE && channel == index && command_ready[index]
                                  && !start_refused;
  end

  assign access_write = !is_read;
  assign access_address = address;
  assign access_wdata = write_data;
  assign register_wdata = write_data[23:0];
  assign start_header = header;

  // PACKET SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= HEADER;
      packet_last <= 1'b0;
      word_index <= '0;
      error_code <= '0;
      record_valid <= 1'b0;
    end else begin
      if (record_ready) begin
        record_valid <= 1'b0;
      end

      case (phase)
        HEADER: begin
          if (accept) begin
            packet_last <= s_axis_cmd_tlast;
            word_index <= '0;
            error_code <= '0;
            case (header_opcode)
              OP_WRITE, OP_WRITE_FIXED, OP_READ, OP_READ_FIXED: begin
                if (!count_valid) begin
                  error_code <= ERROR_LENGTH;
                  phase <= phase_t'(s_axis_cmd_tlast ? ERROR : DROP);
                end else if (!header_accessible) begin
                  error_code <= ERROR_ACCESS;
                  phase <= phase_t'(s_axis_cmd_tlast ? ERROR : DROP);
                end else if (header_opcode == OP_READ || header_opcode == OP_READ_FIXED) begin
                  phase <= ACCESS;
                end else if (s_axis_cmd_tlast) begin
                  error_code <= ERROR_LENGTH;
                  phase <= ERROR;
                end else begin
                  phase <= DATA;
                end
              end
              OP_START, OP_LOAD_TIME: begin
                if (s_axis_cmd_tlast) begin
                  error_code <= ERROR_LENGTH;
                  phase <= ERROR;
                end else begin
                  phase <= phase_t'(header_opcode == OP_START ? START_WORDS : TIME_WORDS);
                end
              end
              OP_STOP: begin
                phase <= STOP_ISSUE;
              end
              default: begin
                error_code <= ERROR_OPCODE;
                phase <= phase_t'(s_axis_cmd_tlast ? ERROR : DROP);
              end
            endcase
          end
        end

        DATA: begin
          if (accept) begin
            packet_last <= s_axis_cmd_tlast;
            phase <= ACCESS;
          end
        end

        ACCESS: begin
          if (top || access_done[channel]) begin
            if (is_read) begin
              phase <= RESPOND;
            end else begin
              if (remaining == 11'd1) begin
                if (packet_last) begin
                  phase <= HEADER;
                end else begin
                  error_code <= ERROR_LENGTH;
                  phase <= DROP;
                end
              end else if (packet_last) begin
                error_code <= ERROR_LENGTH;
                phase <= ERROR;
              end else begin
                phase <= DATA;
              end
            end
          end
        end

        RESPOND: begin
          if (!record_valid) begin
            record_valid <= 1'b1;
            if (remaining != 11'd1) begin
              phase <= ACCESS;
            end else if (packet_last) begin
              phase <= HEADER;
            end else begin
              error_code <= ERROR_LENGTH;
              phase <= DROP;
            end
          end
        end

        START_WORDS: begin
          if (accept) begin
            word_index <= word_index + 2'd1;
            if (word_index == 2'd3) begin
              packet_last <= s_axis_cmd_tlast;
              phase <= START_ISSUE;
            end else if (s_axis_cmd_tlast) begin
              error_code <= ERROR_LENGTH;
              phase <= ERROR;
            end
          end
        end

        START_ISSUE: begin
          if (command_ready[channel] || start_refused) begin
            if (start_refused) begin
              error_code <= ERROR_STATE;
            end
            if (packet_last) begin
              phase <= phase_t'(start_refused ? ERROR : HEADER);
            end else begin
              if (!start_refused) begin
                error_code <= ERROR_LENGTH;
              end
              phase <= DROP;
            end
          end
        end

        // STOP waits while a start sequence runs and takes the state it ends in
        STOP_ISSUE: begin
          if (state != STATE_STARTING && (command_ready[channel] || stop_refused)) begin
            if (stop_refused) begin
              error_code <= ERROR_STATE;
            end
            if (packet_last) begin
              phase <= phase_t'(stop_refused ? ERROR : HEADER);
            end else begin
              if (!stop_refused) begin
                error_code <= ERROR_LENGTH;
              end
              phase <= DROP;
            end
          end
        end

        TIME_WORDS: begin
          if (accept) begin
            word_index <= word_index + 2'd1;
            if (word_index == 2'd0) begin
              if (s_axis_cmd_tlast) begin
                error_code <= ERROR_LENGTH;
                phase <= ERROR;
              end
            end else begin
              phase <= phase_t'(s_axis_cmd_tlast ? HEADER : DROP);
              if (!s_axis_cmd_tlast) begin
                error_code <= ERROR_LENGTH;
              end
            end
          end
        end

        DROP: begin
          if (accept && s_axis_cmd_tlast) begin
            phase <= ERROR;
          end
        end

        default: begin
          if (!record_valid) begin
            record_valid <= 1'b1;
            phase <= HEADER;
          end
        end
      endcase
    end
  end

  // PACKET FIELDS
  assign header_take = phase == HEADER && accept;
  assign data_take = phase == DATA && accept;
  assign access_end = phase == ACCESS && (top || access_done[channel]);
  assign response_load = phase == RESPOND && !record_valid;
  // The unused phase codes leave through the error record, as ERROR does
  assign error_load = phase >= ERROR && !record_valid;
  assign start_take = phase == START_WORDS && accept;
  assign time_take = phase == TIME_WORDS && accept && word_index == 2'd0;
  assign advance = (access_end && !is_read) || response_load;

  orx_clk_gate u_header_gate (
    .clk     (clk),
    .enable  (header_take),
    .scan_en (scan_en),
    .gclk    (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      header <= '0;
    end else begin
      header <= s_axis_cmd_tdata;
    end
  end

  orx_clk_gate u_count_gate (
    .clk     (clk),
    .enable  (header_take | advance),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
      remaining <= '0;
    end else if (header_take) begin
      address <= s_axis_cmd_tdata[23:16];
      remaining <= header_count[10:0];
    end else if (advance) begin
      remaining <= remaining - 11'd1;
      if (address_step) begin
        address <= address + 8'd1;
      end
    end
  end

  orx_clk_gate u_write_data_gate (
    .clk     (clk),
    .enable  (data_take),
    .scan_en (scan_en),
    .gclk    (write_data_clk)
  );

  always_ff @(posedge write_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else begin
      write_data <= s_axis_cmd_tdata;
    end
  end

  orx_clk_gate u_read_value_gate (
    .clk     (clk),
    .enable  (access_end),
    .scan_en (scan_en),
    .gclk    (read_value_clk)
  );

  always_ff @(posedge read_value_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_value <= '0;
    end else begin
      read_value <= top ? register_rdata : access_rdata[channel];
    end
  end

  orx_clk_gate u_start_gate (
    .clk     (clk),
    .enable  (start_take),
    .scan_en (scan_en),
    .gclk    (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_time <= '0;
      start_phase <= '0;
      start_rate <= '0;
    end else begin
      case (word_index)
        2'd0: start_time[31:0] <= s_axis_cmd_tdata;
        2'd1: start_time[47:32] <= s_axis_cmd_tdata[15:0];
        2'd2: start_phase <= s_axis_cmd_tdata[30:0];
        default: start_rate <= s_axis_cmd_tdata;
      endcase
    end
  end

  orx_clk_gate u_time_gate (
    .clk     (clk),
    .enable  (time_take),
    .scan_en (scan_en),
    .gclk    (time_clk)
  );

  always_ff @(posedge time_clk or negedge rst_n) begin
    if (!rst_n) begin
      time_low <= '0;
    end else begin
      time_low <= s_axis_cmd_tdata;
    end
  end

  // RECORD
  orx_clk_gate u_record_gate (
    .clk     (clk),
    .enable  (response_load | error_load),
    .scan_en (scan_en),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_data <= '0;
    end else if (response_load) begin
      record_data <= {4'd5, channel, top, 1'b0, address, 16'd0, read_value};
    end else if (error_load) begin
      record_data <= {4'd6, channel, 6'd0, error_code, 16'd0, header};
    end
  end

endmodule
