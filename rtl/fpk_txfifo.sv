// TX FIFO of 64 half-flits between core_clk and tx_clk.
module fpk_txfifo (
  // CORE SIDE
  input  logic          core_clk_free,
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          write_enable,
  input  logic          write_second,   // the flit pointer advances after half B
  input  logic [1023:0] write_half,
  output logic [5:0]    free_flits,
  output logic          tx_in_reset,
  input  logic          drain_request,
  output logic          drain_done,
  output logic          wake,

  // TX SIDE
  input  logic          tx_clk,
  input  logic          tx_rst_n,
  output logic          flit_available,
  input  logic          read_enable,
  input  logic          read_second,    // the flit pointer advances after half B
  output logic [1023:0] read_half
);

endmodule
