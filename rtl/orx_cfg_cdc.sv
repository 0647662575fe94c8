// Register access handshake from clk_core into one channel's clk_adc.
module orx_cfg_cdc (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic        scan_en,

  // parser access, held until done
  input  logic        parser_valid,
  input  logic        parser_write,
  input  logic [7:0]  parser_address,
  input  logic [31:0] parser_wdata,
  output logic        parser_done,

  // controller, owns the handshake while claim is held
  input  logic        control_claim,
  output logic        control_grant,
  input  logic        control_valid,
  input  logic [7:0]  control_address,
  input  logic [31:0] control_wdata,
  output logic        control_done,

  output logic [31:0] read_data,
  output logic        idle,

  // partition
  output logic        cfg_en,
  output logic        cfg_we,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata
);

  typedef enum logic [1:0] {
    OWNER_NONE,
    OWNER_PARSER,
    OWNER_CONTROL
  } owner_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_WAIT_ACK,
    CORE_WAIT_RELEASE
  } core_phase_t;

  typedef enum logic [1:0] {
    ADC_IDLE,
    ADC_ACCESS,
    ADC_HOLD
  } adc_phase_t;

  owner_t      owner;
  core_phase_t core_phase;
  logic        request;
  logic        acknowledge_sync;
  logic        start_parser;
  logic        start_control;
  logic        access_clk;

  adc_phase_t  adc_phase;
  logic        request_sync;
  logic        acknowledge;
  logic [31:0] adc_rdata;
  logic        rdata_clk;
  logic        rdata_load;

  // CORE SIDE
  assign start_parser = owner == OWNER_NONE && core_phase == CORE_IDLE && parser_valid && !control_claim;
  assign start_control = owner == OWNER_CONTROL && core_phase == CORE_IDLE && control_valid;
  assign control_grant = owner == OWNER_CONTROL;
  assign idle = owner == OWNER_NONE && core_phase == CORE_IDLE;

  orx_sync u_acknowledge_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      owner <= OWNER_NONE;
    end else begin
      case (owner)
        OWNER_NONE: begin
          if (core_phase == CORE_IDLE && control_claim) begin
            owner <= OWNER_CONTROL;
          end else if (start_parser) begin
            owner <= OWNER_PARSER;
          end
        end
        OWNER_PARSER: begin
          if (core_phase == CORE_WAIT_ACK && acknowledge_sync) begin
            owner <= OWNER_NONE;
          end
        end
        default: begin
          if (core_phase == CORE_IDLE && !control_claim) begin
            owner <= OWNER_NONE;
          end
        end
      endcase
    end
  end

  // The access fields stay registered here from the request until the
  // release, so the partition samples them as stable data.
  orx_clk_gate u_access_gate (
    .clk     (core_clk),
    .enable  (start_parser | start_control),
    .scan_en (scan_en),
    .gclk    (access_clk)
  );

  always_ff @(posedge access_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_we <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else if (start_parser) begin
      cfg_we <= parser_write;
      cfg_addr <= parser_address;
      cfg_wdata <= parser_wdata;
    end else if (start_control) begin
      cfg_we <= 1'b1;
      cfg_addr <= control_address;
      cfg_wdata <= control_wdata;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_phase <= CORE_IDLE;
      request <= 1'b0;
      parser_done <= 1'b0;
      control_done <= 1'b0;
    end else begin
      parser_done <= 1'b0;
      control_done <= 1'b0;
      case (core_phase)
        CORE_IDLE: begin
          if (start_parser || start_control) begin
            request <= 1'b1;
            core_phase <= CORE_WAIT_ACK;
          end
        end
        CORE_WAIT_ACK: begin
          if (acknowledge_sync) begin
            parser_done <= owner == OWNER_PARSER;
            control_done <= owner == OWNER_CONTROL;
            request <= 1'b0;
            core_phase <= CORE_WAIT_RELEASE;
          end
        end
        default: begin
          if (!acknowledge_sync) begin
            core_phase <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // ADC SIDE
  // The read data stays in its clk_adc register until the next access ends,
  // so the parser takes it directly once done is seen.
  assign read_data = adc_rdata;

  orx_sync u_request_sync (
    .clk   (adc_clk),
    .rst_n (adc_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign rdata_load = adc_phase == ADC_ACCESS && cfg_ack;

  orx_clk_gate u_rdata_gate (
    .clk     (adc_clk),
    .enable  (rdata_load),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      adc_rdata <= '0;
    end else begin
      adc_rdata <= cfg_rdata;
    end
  end

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      adc_phase <= ADC_IDLE;
      cfg_en <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      cfg_en <= 1'b0;
      case (adc_phase)
        ADC_IDLE: begin
          if (request_sync) begin
            cfg_en <= 1'b1;
            adc_phase <= ADC_ACCESS;
          end
        end
        ADC_ACCESS: begin
          if (cfg_ack) begin
            acknowledge <= 1'b1;
            adc_phase <= ADC_HOLD;
          end
        end
        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            adc_phase <= ADC_IDLE;
          end
        end
      endcase
    end
  end

endmodule
