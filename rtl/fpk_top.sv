// Transmit flit packer of one x16 CXL port, latency-optimized 256-byte flits.
module fpk_top #(
  parameter int POOL_ENTRIES = 32
) (
  // CLOCKS AND RESETS
  input  logic          core_clk,
  input  logic          pclk,
  input  logic          cfg_clk,
  input  logic          scan_clk,
  input  logic          core_rst_n,
  input  logic          tx_rst_n,
  input  logic          cfg_rst_n,

  // WEST: DRAM CONTROLLER
  input  logic          mc_ndr_valid,
  output logic          mc_ndr_ready,
  input  logic [47:0]   mc_ndr_hdr,
  input  logic          mc_drs_valid,
  output logic          mc_drs_ready,
  input  logic [47:0]   mc_drs_hdr,
  input  logic [511:0]  mc_drs_data,

  // NORTH: RECEIVE LINK LAYER
  input  logic          rxl_ack_valid,
  input  logic [9:0]    rxl_ack_seq,
  input  logic          rxl_nak_valid,
  input  logic [9:0]    rxl_nak_seq,
  input  logic          rxl_txack_valid,
  input  logic [9:0]    rxl_txack_seq,
  input  logic          rxl_crd_valid,
  input  logic [7:0]    rxl_crd_count,

  // EAST: PIPE TX
  output logic [1023:0] pipe_tx_data,
  output logic          pipe_tx_start,
  output logic          pipe_tx_rate,
  output logic          pipe_tx_clk,

  // SOUTH: REGISTER PORT
  input  logic          cfg_req,
  input  logic          cfg_we,
  input  logic [11:0]   cfg_addr,
  input  logic [31:0]   cfg_wdata,
  output logic          cfg_ack,
  output logic [31:0]   cfg_rdata,

  // SOUTH: TEST
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // CLOCK ROOTS
  logic core_clk_root;
  logic core_clk_gated;
  logic core_clk_enable;
  logic cfg_clk_root;
  logic tx_clk;

  fpk_clock_mux u_core_test_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (core_clk_root)
  );

  fpk_clock_gate u_core_gate (
    .clk         (core_clk_root),
    .enable      (core_clk_enable),
    .test_enable (scan_mode),
    .gated_clk   (core_clk_gated)
  );

  fpk_clock_mux u_cfg_test_mux (
    .clk0    (cfg_clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (cfg_clk_root)
  );

  // RESET SYNCHRONIZERS
  logic core_rst_sync_n;
  logic tx_rst_sync_n;
  logic cfg_rst_sync_n;

  fpk_reset_sync u_core_reset_sync (
    .clk        (core_clk_root),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  fpk_reset_sync u_tx_reset_sync (
    .clk        (tx_clk),
    .rst_n      (tx_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (tx_rst_sync_n)
  );

  fpk_reset_sync u_cfg_reset_sync (
    .clk        (cfg_clk_root),
    .rst_n      (cfg_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (cfg_rst_sync_n)
  );

endmodule
