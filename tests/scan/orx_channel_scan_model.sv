// Scan-only model of the channel partition for shift simulation of the top.
module orx_channel (
  input  logic        clk_adc,
  input  logic [19:0] smp_data,
  input  logic        smp_valid,
  input  logic        rst_n,
  input  logic        chan_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        cfg_en,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        dump_valid,
  input  logic        dump_ready,
  output logic [31:0] dump_data,
  output logic        dump_last,
  input  logic        start_go,
  input  logic        start_stop,
  output logic        stat_running,
  output logic        stat_int_toggle
);

  // CHAIN LENGTHS
  // Sixteen bits a chain, chain 0 lowest, as traced in the partition netlist
  localparam logic [63:0] LENGTHS = `CHAIN_LENGTHS;
  localparam logic [3:0]  INVERSIONS = `CHAIN_INVERSIONS;

  assign cfg_ack = 1'b0;
  assign cfg_rdata = '0;
  assign dump_valid = 1'b0;
  assign dump_data = '0;
  assign dump_last = 1'b0;
  assign stat_running = 1'b0;
  assign stat_int_toggle = 1'b0;

  // CHAINS
  for (genvar chain = 0; chain < 4; chain++) begin : g_chain
    localparam int LENGTH = LENGTHS[16 * chain +: 16];

    logic [LENGTH:0] stage;

    assign stage[0] = scan_in[chain];

    always_ff @(posedge clk_adc) begin
      if (scan_en) begin
        stage[LENGTH:1] <= stage[LENGTH - 1:0];
      end
    end

    assign scan_out[chain] = stage[LENGTH] ^ INVERSIONS[chain];
  end

endmodule
