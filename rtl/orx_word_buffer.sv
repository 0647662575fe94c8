// Two-word buffer between a dump FIFO and the formatter.
module orx_word_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,                // channel stopped or restarting
  input  logic        scan_en,

  // dump FIFO side
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        in_last,
  output logic        in_ready,

  // formatter side
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        out_last,
  input  logic        out_pop
);

  logic [1:0]  count;
  logic        head;
  logic        take;
  logic        pop;
  logic [32:0] entry [2];

  // The ready comes straight from the count, so the formatter's decision
  // never travels back to the FIFO in the same cycle. Two entries keep one
  // word a cycle moving while the ready lags the pop by a cycle.
  assign in_ready = count != 2'd2;
  assign take = in_valid && in_ready;
  assign pop = out_pop && out_valid;

  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic        entry_clk;
    logic [32:0] entry_q;
    logic        entry_enable;

    assign entry_enable = take && (head ^ count[0]) == index;

    orx_clk_gate u_gate (
      .clk     (clk),
      .enable  (entry_enable),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {in_last, in_data};
    end

    assign entry[index] = entry_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      head <= 1'b0;
    end else if (clear) begin
      count <= 2'd0;
      head <= 1'b0;
    end else begin
      if (pop) begin
        head <= !head;
      end
      if (take && !pop) begin
        count <= count + 2'd1;
      end else if (!take && pop) begin
        count <= count - 2'd1;
      end
    end
  end

  assign out_valid = count != 2'd0;
  assign {out_last, out_data} = entry[head];

endmodule
