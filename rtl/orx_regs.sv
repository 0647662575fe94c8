// Top registers: identifier, minimum idle time, time base and channel states.
module orx_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             write,
  input  logic             read,
  input  logic [7:0]       address,
  input  logic [23:0]      wdata,
  output logic [31:0]      rdata,
  input  logic [47:0]      time_base,
  input  logic [3:0][2:0]  chan_state,
  output logic [23:0]      min_idle
);

  localparam logic [31:0] BLOCK_ID = 32'h4F52_5801;
  localparam logic [23:0] MIN_IDLE_RESET = 24'd1000;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_MIN_IDLE = 8'h01;
  localparam logic [7:0] ADDR_TIME_LO = 8'h02;
  localparam logic [7:0] ADDR_TIME_HI = 8'h03;
  localparam logic [7:0] ADDR_CHAN_STATE = 8'h04;

  logic [15:0] time_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      min_idle <= MIN_IDLE_RESET;
      time_high <= '0;
    end else begin
      if (write && address == ADDR_MIN_IDLE) begin
        min_idle <= wdata;
      end
      if (read && address == ADDR_TIME_LO) begin
        time_high <= time_base[47:32];
      end
    end
  end

  always_comb begin
    case (address)
      ADDR_ID: rdata = BLOCK_ID;
      ADDR_MIN_IDLE: rdata = {8'd0, min_idle};
      ADDR_TIME_LO: rdata = time_base[31:0];
      ADDR_TIME_HI: rdata = {16'd0, time_high};
      ADDR_CHAN_STATE: rdata = {20'd0, chan_state};
      default: rdata = '0;
    endcase
  end

endmodule
