// Circular buffer of 512 records in one single-port RAM.
module orx_meas_buf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic [63:0] write_data,
  output logic        write_ready,

  output logic        record_valid,
  output logic [63:0] record_data,
  input  logic        record_pop
);

  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic [9:0]  count;                       // records written and not yet read
  logic        write;
  logic        read;
  logic        read_in_flight;
  logic        capture_valid;
  logic [63:0] capture;
  logic [63:0] ram_dout;
  logic        capture_clk;
  logic        output_load;
  logic        output_clk;

  // RAM PORT
  // A write takes the port, so a read never returns a record written in the
  // same cycle. A read is issued only while the capture and output registers
  // have a place for it.
  assign write_ready = count != 10'd512;
  assign write = write_valid && write_ready;
  assign read = !write && count != 10'd0
                && (2'(read_in_flight) + 2'(capture_valid) + 2'(record_valid)) < 2'd2;

  orx_sram_512x64 u_ram (
    .clk  (clk),
    .men  (write || read),
    .wen  (write),
    .ren  (read),
    .addr (write ? write_pointer : read_pointer),
    .din  (write_data),
    .dout (ram_dout)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 9'd1;
      end
      if (write && !read) begin
        count <= count + 10'd1;
      end else if (read && !write) begin
        count <= count - 10'd1;
      end
    end
  end

  // READ CAPTURE
  // The RAM output goes into a register with no logic in front of it. It is
  // loaded at the edge after each read, and the RAM holds its output until
  // the next read.
  orx_clk_gate u_capture_gate (
    .clk     (clk),
    .enable  (read_in_flight),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= ram_dout;
  end

  assign output_load = capture_valid && !record_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_in_flight <= 1'b0;
      capture_valid <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      read_in_flight <= read;
      if (read_in_flight) begin
        capture_valid <= 1'b1;
      end else if (output_load) begin
        capture_valid <= 1'b0;
      end

      if (output_load) begin
        record_valid <= 1'b1;
      end else if (record_pop) begin
        record_valid <= 1'b0;
      end
    end
  end

  // OUTPUT RECORD
  orx_clk_gate u_output_gate (
    .clk     (clk),
    .enable  (output_load),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_data <= '0;
    end else begin
      record_data <= capture;
    end
  end

endmodule
