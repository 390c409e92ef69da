// CRC-48 of one half-flit.
module fpk_crc (
  input  logic [1023:0] half,        // stage B half, CRC field ignored
  input  logic          second_half, // half B: bytes 0 to 115 are covered
  output logic [47:0]   crc          // crc[47:40] is the first CRC byte
);

endmodule
