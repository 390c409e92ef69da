// PIPE TX output register with idle flit insertion.
module fpk_pipe_tx (
  input  logic          tx_clk,
  input  logic          tx_rst_n,
  input  logic          rate_slow,
  input  logic          flit_available,
  output logic          read_enable,
  output logic          read_second,
  input  logic [1023:0] read_half,
  output logic [1023:0] pipe_tx_data,
  output logic          pipe_tx_start,
  output logic          pipe_tx_rate
);

endmodule
