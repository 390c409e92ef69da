// Check bytes of the three interleaved Reed-Solomon codewords.
module fpk_fec (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          advance,     // stage C takes a half this cycle
  input  logic          second_half,
  input  logic [1023:0] half,        // stage B half, CRC and check fields ignored
  output logic [47:0]   check        // check[8k+7:8k] is flit byte 250+k
);

endmodule
