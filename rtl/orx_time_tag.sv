// Time base latched at each retained integration end of one channel.
module orx_time_tag (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,                // channel stopped or restarting
  input  logic        scan_en,
  input  logic        stat_int_toggle,
  input  logic [47:0] time_base,
  output logic        tag_valid,
  output logic [47:0] tag,
  input  logic        tag_pop
);

  logic        toggle_sync;
  logic        toggle_previous;
  logic        push;
  logic        pop;
  logic [1:0]  count;
  logic        head;
  logic [47:0] entry [2];

  orx_sync u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (stat_int_toggle),
    .q     (toggle_sync)
  );

  // EDGE DETECT
  // The previous value follows the synchronizer during clear, so the
  // toggle reset by the channel reset pushes nothing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_previous <= 1'b0;
    end else begin
      toggle_previous <= toggle_sync;
    end
  end

  assign push = (toggle_sync != toggle_previous) && !clear;
  assign pop = tag_pop && tag_valid;

  // TWO-ENTRY QUEUE
  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic        entry_clk;
    logic [47:0] entry_q;
    logic        entry_enable;

    assign entry_enable = push && (count != 2'd2 || pop) && (head ^ count[0]) == index;

    orx_clk_gate u_gate (
      .clk     (clk),
      .enable  (entry_enable),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= time_base;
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
      if (push && !pop && count != 2'd2) begin
        count <= count + 2'd1;
      end else if (!push && pop) begin
        count <= count - 2'd1;
      end
    end
  end

  assign tag_valid = count != 2'd0;
  assign tag = entry[head];

endmodule
