// Asynchronous FIFO of 16 dump words from clk_adc to clk_core.
module orx_dump_fifo (
  // write side, clk_adc
  input  logic        write_clk,
  input  logic        write_rst_n,          // channel reset synchronized in clk_adc
  input  logic        scan_en,
  input  logic        dump_valid,
  input  logic [31:0] dump_data,
  input  logic        dump_last,
  output logic        dump_ready,

  // read side, clk_core
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_clear,           // channel stopped or restarting
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        word_last,
  input  logic        word_pop
);

  logic [32:0] storage [16];

  logic [4:0]  write_binary;
  logic [4:0]  write_gray;
  logic [4:0]  write_binary_next;
  logic [4:0]  read_gray_sync;
  logic        full;
  logic        push;

  logic [4:0]  read_binary;
  logic [4:0]  read_gray;
  logic [4:0]  read_binary_next;
  logic [4:0]  write_gray_sync;
  logic        empty;
  logic        load;
  logic        output_clk;

  // POINTER SYNCHRONIZERS
  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_sync
    orx_sync u_read_to_write (
      .clk   (write_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[bit_index]),
      .q     (read_gray_sync[bit_index])
    );

    orx_sync u_write_to_read (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_sync[bit_index])
    );
  end

  // WRITE SIDE
  // The ready is a register, so the partition sees it straight from a flop.
  // It is computed for the pointer after this cycle's push and the read
  // pointer as last seen, which can only understate the free space.
  logic [4:0] write_gray_after;

  assign push = dump_valid && dump_ready;
  assign write_binary_next = write_binary + 5'd1;
  assign write_gray_after = push ? (write_binary_next ^ (write_binary_next >> 1)) : write_gray;
  assign full = write_gray_after == {~read_gray_sync[4:3], read_gray_sync[2:0]};

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      dump_ready <= 1'b0;
    end else begin
      dump_ready <= !full;
    end
  end

  // Each storage word has its own clock gate in place of 33 enable muxes
  for (genvar word = 0; word < 16; word++) begin : g_word
    logic        word_clk;
    logic [32:0] word_q;
    logic        word_enable;

    assign word_enable = push && write_binary[3:0] == word;

    orx_clk_gate u_gate (
      .clk     (write_clk),
      .enable  (word_enable),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= {dump_last, dump_data};
    end

    assign storage[word] = word_q;
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // READ SIDE
  // The output word is loaded straight from the storage flops, so the only
  // logic on this crossing is the read mux.
  assign empty = read_gray == write_gray_sync;
  assign load = !empty && (!word_valid || word_pop);
  assign read_binary_next = read_binary + 5'd1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
      word_valid <= 1'b0;
    end else if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
      word_valid <= 1'b0;
    end else begin
      if (load) begin
        read_binary <= read_binary_next;
        read_gray <= read_binary_next ^ (read_binary_next >> 1);
        word_valid <= 1'b1;
      end else if (word_pop) begin
        word_valid <= 1'b0;
      end
    end
  end

  orx_clk_gate u_output_gate (
    .clk     (read_clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    {word_last, word_data} <= storage[read_binary[3:0]];
  end

endmodule
