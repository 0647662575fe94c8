// Channel registers and RAM access over the configuration port.
module orx_ch_cfg #(
  parameter int N_CORR = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_en,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        access_we,
  output logic [31:0] access_wdata,
  output logic        loop_en,
  output logic        agc_en,
  output logic        search,
  output logic [31:0] nco_inc,
  output logic [15:0] mu_recip,
  output logic [4:0]  kp,
  output logic [4:0]  ki,
  output logic [15:0] int_len,
  output logic [9:0]  agc_gain,
  output logic [9:0]  agc_low,
  output logic [9:0]  agc_high,
  output logic [23:0] valid_threshold,
  output logic [14:0] code_aid,
  output logic [7:0]  dwell,
  output logic        code_request,
  output logic [8:0]  code_address,
  input  logic        code_grant,
  input  logic        code_closed,
  input  logic        code_rdone,
  input  logic [31:0] code_rdata,
  output logic        bin_request,
  output logic [9:0]  bin_address,
  input  logic        bin_grant,
  input  logic        bin_done,
  input  logic [31:0] bin_rdata,
  input  logic        stat_running,
  input  logic        started,
  input  logic [7:0]  overrun_count,
  input  logic [15:0] integration_count,
  input  logic [9:0]  search_bin,
  input  logic [31:0] search_value
);

  // ADDRESS MAP
  localparam logic [7:0] ADDR_CTRL         = 8'h00;
  localparam logic [7:0] ADDR_NCO_INC      = 8'h01;
  localparam logic [7:0] ADDR_MU_RECIP     = 8'h02;
  localparam logic [7:0] ADDR_LOOP_GAIN    = 8'h03;
  localparam logic [7:0] ADDR_INT_LEN      = 8'h04;
  localparam logic [7:0] ADDR_AGC_GAIN     = 8'h05;
  localparam logic [7:0] ADDR_AGC_LEVEL    = 8'h06;
  localparam logic [7:0] ADDR_VALID_THR    = 8'h07;
  localparam logic [7:0] ADDR_CODE_AID     = 8'h08;
  localparam logic [7:0] ADDR_DWELL        = 8'h09;
  localparam logic [7:0] ADDR_CODE_ADDR    = 8'h0A;
  localparam logic [7:0] ADDR_CODE_DATA    = 8'h0B;
  localparam logic [7:0] ADDR_BIN_ADDR     = 8'h0C;
  localparam logic [7:0] ADDR_BIN_DATA     = 8'h0D;
  localparam logic [7:0] ADDR_STATUS       = 8'h10;
  localparam logic [7:0] ADDR_SEARCH_BIN   = 8'h11;
  localparam logic [7:0] ADDR_SEARCH_VALUE = 8'h12;
  localparam logic [7:0] ADDR_SIZE         = 8'h13;

  // PORT REGISTERS
  // The access is taken into registers at the port, so that the decode and
  // the read multiplexer start from a register and the ports drive one load.
  // The port holds write flag, address and data until cfg_ack, so the
  // registered copies stay valid for the whole access.
  logic       access_en;
  logic [7:0] access_addr;
  logic       access_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_en <= 1'b0;
    end else begin
      access_en <= cfg_en;
    end
  end

  orx_clk_gate u_access_gate (
    .clk(clk),
    .enable(cfg_en),
    .scan_en(scan_en),
    .gclk(access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_we <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
    end else begin
      access_we <= cfg_we;
      access_addr <= cfg_addr;
      access_wdata <= cfg_wdata;
    end
  end

  // ACCESS HANDSHAKE
  // RAM accesses wait for a free cycle of their RAM. A channel in reset has
  // its RAM enables held low, and so has the code RAM from start_stop on, so
  // an access to a disabled RAM completes at once and reads 0, and a code RAM
  // request still waiting when it closes is aborted alike.
  logic code_access;
  logic bin_access;
  logic code_busy;
  logic bin_busy;
  logic code_step;
  logic bin_step;
  logic abort;
  logic rdata_clk;
  logic [31:0] read_value;

  assign code_access = access_en & (access_addr == ADDR_CODE_DATA) & stat_running & ~code_closed;
  assign bin_access = access_en & (access_addr == ADDR_BIN_DATA) & ~access_we & stat_running;
  assign code_step = (code_grant & access_we) | code_rdone;
  assign bin_step = bin_done;
  assign abort = ((code_busy | bin_busy) & ~stat_running) | (code_request & code_closed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_request <= 1'b0;
      code_busy <= 1'b0;
      bin_request <= 1'b0;
      bin_busy <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= 1'b0;

      if (code_access) begin
        code_request <= 1'b1;
        code_busy <= 1'b1;
      end else if (bin_access) begin
        bin_request <= 1'b1;
        bin_busy <= 1'b1;
      end else if (access_en) begin
        cfg_ack <= 1'b1;
      end

      if (code_grant) begin
        code_request <= 1'b0;
      end
      if (bin_grant) begin
        bin_request <= 1'b0;
      end

      if (code_step) begin
        code_busy <= 1'b0;
        cfg_ack <= 1'b1;
      end
      if (bin_step) begin
        bin_busy <= 1'b0;
        cfg_ack <= 1'b1;
      end

      if (abort) begin
        code_request <= 1'b0;
        code_busy <= 1'b0;
        bin_request <= 1'b0;
        bin_busy <= 1'b0;
        cfg_ack <= 1'b1;
      end
    end
  end

  // READ DATA
  orx_clk_gate u_rdata_gate (
    .clk(clk),
    .enable(access_en | code_step | bin_step | abort),
    .scan_en(scan_en),
    .gclk(rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      if (access_en && !code_access && !bin_access) begin
        cfg_rdata <= access_we ? '0 : read_value;
      end

      if (code_step) begin
        cfg_rdata <= access_we ? '0 : code_rdata;
      end
      if (bin_step) begin
        cfg_rdata <= bin_rdata;
      end

      if (abort) begin
        cfg_rdata <= '0;
      end
    end
  end

  // CONFIGURATION REGISTERS
  logic       config_write;
  logic       config_clk;
  logic [2:0] ctrl;

  always_comb begin
    case (access_addr)
      ADDR_CTRL, ADDR_NCO_INC, ADDR_MU_RECIP, ADDR_LOOP_GAIN, ADDR_INT_LEN, ADDR_AGC_GAIN,
      ADDR_AGC_LEVEL, ADDR_VALID_THR, ADDR_CODE_AID, ADDR_DWELL, ADDR_CODE_ADDR,
      ADDR_BIN_ADDR: config_write = access_en & access_we;
      default:       config_write = 1'b0;
    endcase
  end

  orx_clk_gate u_config_gate (
    .clk(clk),
    .enable(config_write | code_step | bin_step),
    .scan_en(scan_en),
    .gclk(config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl <= '0;
      nco_inc <= '0;
      mu_recip <= '0;
      kp <= '0;
      ki <= '0;
      int_len <= 16'd255;
      agc_gain <= 10'd64;
      agc_low <= 10'd0;
      agc_high <= 10'd512;
      valid_threshold <= '0;
      code_aid <= '0;
      dwell <= '0;
      code_address <= '0;
      bin_address <= '0;
    end else begin
      if (config_write) begin
        case (access_addr)
          ADDR_CTRL: begin
            ctrl <= access_wdata[2:0];
          end
          ADDR_NCO_INC: begin
            nco_inc <= access_wdata;
          end
          ADDR_MU_RECIP: begin
            mu_recip <= access_wdata[15:0];
          end
          ADDR_LOOP_GAIN: begin
            kp <= access_wdata[4:0];
            ki <= access_wdata[12:8];
          end
          ADDR_INT_LEN: begin
            int_len <= access_wdata[15:0];
          end
          ADDR_AGC_GAIN: begin
            agc_gain <= access_wdata[9:0];
          end
          ADDR_AGC_LEVEL: begin
            agc_low <= access_wdata[9:0];
            agc_high <= access_wdata[25:16];
          end
          ADDR_VALID_THR: begin
            valid_threshold <= access_wdata[23:0];
          end
          ADDR_CODE_AID: begin
            code_aid <= access_wdata[14:0];
          end
          ADDR_DWELL: begin
            dwell <= access_wdata[7:0];
          end
          ADDR_CODE_ADDR: begin
            code_address <= access_wdata[8:0];
          end
          ADDR_BIN_ADDR: begin
            bin_address <= access_wdata[9:0];
          end
          default: begin
          end
        endcase
      end
      if (code_step) begin
        code_address <= code_address + 9'd1;
      end
      if (bin_step) begin
        bin_address <= bin_address + 10'd1;
      end
    end
  end

  assign loop_en = ctrl[0];
  assign agc_en = ctrl[1];
  assign search = ctrl[2];

  // READ MUX
  always_comb begin
    case (access_addr)
      ADDR_CTRL:         read_value = {29'd0, ctrl};
      ADDR_NCO_INC:      read_value = nco_inc;
      ADDR_MU_RECIP:     read_value = {16'd0, mu_recip};
      ADDR_LOOP_GAIN:    read_value = {19'd0, ki, 3'd0, kp};
      ADDR_INT_LEN:      read_value = {16'd0, int_len};
      ADDR_AGC_GAIN:     read_value = {22'd0, agc_gain};
      ADDR_AGC_LEVEL:    read_value = {6'd0, agc_high, 6'd0, agc_low};
      ADDR_VALID_THR:    read_value = {8'd0, valid_threshold};
      ADDR_CODE_AID:     read_value = {17'd0, code_aid};
      ADDR_DWELL:        read_value = {24'd0, dwell};
      ADDR_CODE_ADDR:    read_value = {23'd0, code_address};
      ADDR_BIN_ADDR:     read_value = {22'd0, bin_address};
      ADDR_STATUS:       read_value = {integration_count, overrun_count, 6'd0, started, stat_running};
      ADDR_SEARCH_BIN:   read_value = {22'd0, search_bin};
      ADDR_SEARCH_VALUE: read_value = search_value;
      ADDR_SIZE:         read_value = 32'(N_CORR);
      default:           read_value = '0;
    endcase
  end

endmodule
