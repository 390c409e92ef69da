// Staging RAM of 128 lines of 64 bytes, eight macros side by side.
module fpk_staging (
  input  logic         clk,
  input  logic         rst_n,

  // WRITE
  input  logic         write_enable,
  input  logic [511:0] write_data,
  output logic [6:0]   write_line,

  // READ
  input  logic         read_enable,
  input  logic [6:0]   read_address,
  output logic [511:0] read_data
);

  logic [6:0] line_q;

  // LINE ALLOCATOR
  // Lines are read in the order they are written, because DRS headers leave
  // in arrival order, and no more lines are in use than pool entries. A
  // counter is therefore a complete allocator.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_q <= '0;
    end else if (write_enable) begin
      line_q <= line_q + 7'd1;
    end
  end

  assign write_line = line_q;

  // MACROS
  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    fpk_sram_128x64 u_sram (
      .write_clk     (clk),
      .write_enable  (write_enable),
      .write_address (line_q),
      .write_data    (write_data[64*slice +: 64]),
      .read_clk      (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[64*slice +: 64])
    );
  end

endmodule
