// Sequence numbers, acknowledgement window and replay buffer.
module fpk_replay (
  input  logic          clk_free,
  input  logic          clk,
  input  logic          rst_n,

  // NORTH CAPTURE
  input  logic          rxl_ack_valid,
  input  logic [9:0]    rxl_ack_seq,
  input  logic          rxl_nak_valid,
  input  logic [9:0]    rxl_nak_seq,
  input  logic          rxl_txack_valid,
  input  logic [9:0]    rxl_txack_seq,
  input  logic          rxl_crd_valid,
  input  logic [7:0]    rxl_crd_count,
  output logic          wake,

  // LAUNCH OF NEW FLITS AT STAGE S
  output logic          launch_allow,   // window and replay state permit a new flit
  output logic          flit_needed,    // an acknowledgement or credits wait for a flit
  input  logic          launch,         // half A of a new flit is launched this cycle
  output logic [15:0]   flit_header,    // header of the flit launched this cycle
  output logic [9:0]    flit_seq,
  output logic [15:0]   flit_credit,    // credit field of the flit launched this cycle
  input  logic          pipe_empty,     // no half in stages S to W

  // STAGE W
  input  logic          write_valid,
  input  logic          write_second,
  input  logic          write_replayed,
  input  logic [9:0]    write_seq,
  input  logic [1023:0] write_half,

  // REPLAY INTO STAGE B
  output logic          replay_valid,   // replay_half is taken by stage B this cycle
  output logic          replay_second,
  output logic [9:0]    replay_seq,
  output logic [15:0]   replay_header,
  output logic [1023:0] replay_half,

  // TX FIFO
  input  logic [5:0]    fifo_free_flits,
  input  logic          tx_in_reset,
  output logic          drain_request,
  input  logic          drain_done,

  // STATUS READ
  input  logic          status_request, // level handshake from cfg_clk
  input  logic [3:0]    status_address,
  output logic          status_acknowledge,
  output logic [31:0]   status_data
);

endmodule
