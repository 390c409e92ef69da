// Transmit flit packer of one x16 CXL port, latency-optimized 256-byte flits.
module fpk_top #(
  parameter int POOL_ENTRIES = 40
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

  // WAKE HOLD AFTER RESET
  // The gated clock runs while the core is in reset and for two more edges,
  // so every gated flop sees the reset before the clock may stop.
  logic [1:0] reset_hold_q;
  logic       reset_hold;

  always_ff @(posedge core_clk_root) begin
    if (!core_rst_sync_n) begin
      reset_hold_q <= 2'd0;
    end else if (reset_hold_q != 2'd2) begin
      reset_hold_q <= reset_hold_q + 2'd1;
    end
  end

  assign reset_hold = !core_rst_sync_n || (reset_hold_q != 2'd2);

  // CORE NETS
  logic                                       ingress_ready;
  logic                                       ingress_busy;
  logic [POOL_ENTRIES-1:0]                    ndr_write;
  logic [47:0]                                ndr_write_header;
  logic [POOL_ENTRIES-1:0]                    drs_write;
  logic [47:0]                                drs_write_header;
  logic                                       line_write;
  logic [511:0]                               line_write_data;
  logic [6:0]                                 write_line;
  logic [POOL_ENTRIES-1:0]                    pool_valid;
  logic [POOL_ENTRIES-1:0]                    ndr_ready;
  logic [POOL_ENTRIES-1:0]                    drs_ready;
  logic [POOL_ENTRIES-1:0][POOL_ENTRIES-1:0]  older;
  logic [POOL_ENTRIES-1:0][47:0]              pool_header;
  logic [POOL_ENTRIES-1:0][6:0]               pool_line;
  logic [POOL_ENTRIES-1:0]                    release_entries;
  logic                                       half_chosen;
  logic                                       line_chosen;
  logic                                       launch_allow;
  logic                                       flit_needed;
  logic                                       launch;
  logic [15:0]                                flit_header;
  logic [9:0]                                 flit_seq;
  logic [15:0]                                flit_credit;
  logic                                       read_enable;
  logic [6:0]                                 read_address;
  logic [511:0]                               read_data;
  logic                                       pick_valid;
  logic                                       pick_second;
  logic                                       pick_line;
  logic [3:0][POOL_ENTRIES-1:0]               pick_ndr;
  logic [POOL_ENTRIES-1:0]                    pick_drs;
  logic                                       half_pending;
  logic                                       select_busy;
  logic                                       stage_b_valid;
  logic                                       stage_b_second;
  logic [1023:0]                              stage_b_half;
  logic [47:0]                                crc;
  logic [47:0]                                check;
  logic                                       write_valid;
  logic                                       write_second;
  logic                                       write_replayed;
  logic [9:0]                                 write_seq;
  logic [1023:0]                              write_half;
  logic                                       build_busy;
  logic                                       pipe_empty;
  logic                                       replay_valid;
  logic                                       replay_second;
  logic [9:0]                                 replay_seq;
  logic [15:0]                                replay_header;
  logic [1023:0]                              replay_half;
  logic                                       replay_wake;
  logic [5:0]                                 fifo_free_flits;
  logic                                       tx_in_reset;
  logic                                       drain_request;
  logic                                       drain_done;
  logic                                       fifo_wake;
  logic                                       flit_available;
  logic                                       fifo_read_enable;
  logic                                       fifo_read_second;
  logic [1023:0]                              fifo_read_half;
  logic                                       rate_request;
  logic                                       rate_value;
  logic                                       rate_acknowledge;
  logic                                       rate_slow;
  logic                                       status_request;
  logic [3:0]                                 status_address;
  logic                                       status_acknowledge;
  logic [31:0]                                status_data;
  logic                                       regs_ack;

  // INGRESS
  fpk_ingress #(
    .POOL_ENTRIES (POOL_ENTRIES)
  ) u_ingress (
    .clk_free         (core_clk_root),
    .clk              (core_clk_gated),
    .rst_n            (core_rst_sync_n),
    .ndr_valid        (mc_ndr_valid),
    .ndr_header       (mc_ndr_hdr),
    .drs_valid        (mc_drs_valid),
    .drs_header       (mc_drs_hdr),
    .drs_data         (mc_drs_data),
    .ready            (ingress_ready),
    .pool_valid       (pool_valid),
    .pool_ndr         (ndr_ready),
    .half_chosen      (half_chosen),
    .line_chosen      (line_chosen),
    .ndr_write        (ndr_write),
    .ndr_write_header (ndr_write_header),
    .drs_write        (drs_write),
    .drs_write_header (drs_write_header),
    .line_write       (line_write),
    .line_write_data  (line_write_data),
    .busy             (ingress_busy)
  );

  // Ready falls with the reset at once, before the flops behind it reset.
  assign mc_ndr_ready = ingress_ready && core_rst_sync_n;
  assign mc_drs_ready = ingress_ready && core_rst_sync_n;

  // POOL AND STAGING
  fpk_pool #(
    .POOL_ENTRIES (POOL_ENTRIES)
  ) u_pool (
    .clk              (core_clk_gated),
    .rst_n            (core_rst_sync_n),
    .ndr_write        (ndr_write),
    .ndr_write_header (ndr_write_header),
    .drs_write        (drs_write),
    .drs_write_header (drs_write_header),
    .drs_write_line   (write_line),
    .release_entries  (release_entries),
    .valid            (pool_valid),
    .ndr_ready        (ndr_ready),
    .drs_ready        (drs_ready),
    .older            (older),
    .header           (pool_header),
    .line             (pool_line)
  );

  fpk_staging u_staging (
    .clk          (core_clk_gated),
    .rst_n        (core_rst_sync_n),
    .write_enable (line_write),
    .write_data   (line_write_data),
    .write_line   (write_line),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data)
  );

  // SLOT CHOICE
  fpk_select #(
    .POOL_ENTRIES (POOL_ENTRIES)
  ) u_select (
    .clk             (core_clk_gated),
    .rst_n           (core_rst_sync_n),
    .ndr_ready       (ndr_ready),
    .drs_ready       (drs_ready),
    .older           (older),
    .line            (pool_line),
    .release_entries (release_entries),
    .launch_allow    (launch_allow),
    .flit_needed     (flit_needed),
    .fifo_free_flits (fifo_free_flits),
    .launch          (launch),
    .write_valid     (write_valid),
    .write_second    (write_second),
    .write_replayed  (write_replayed),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .pick_valid      (pick_valid),
    .pick_second     (pick_second),
    .pick_line       (pick_line),
    .pick_ndr        (pick_ndr),
    .pick_drs        (pick_drs),
    .half_chosen     (half_chosen),
    .line_chosen     (line_chosen),
    .half_pending    (half_pending),
    .busy            (select_busy)
  );

  // HALF BUILD, CRC AND FEC
  fpk_build #(
    .POOL_ENTRIES (POOL_ENTRIES)
  ) u_build (
    .clk            (core_clk_gated),
    .rst_n          (core_rst_sync_n),
    .pick_valid     (pick_valid),
    .pick_second    (pick_second),
    .pick_line      (pick_line),
    .pick_ndr       (pick_ndr),
    .pick_drs       (pick_drs),
    .header         (pool_header),
    .line_data      (read_data),
    .launch         (launch),
    .flit_header    (flit_header),
    .flit_seq       (flit_seq),
    .flit_credit    (flit_credit),
    .replay_valid   (replay_valid),
    .replay_second  (replay_second),
    .replay_seq     (replay_seq),
    .replay_header  (replay_header),
    .replay_half    (replay_half),
    .stage_b_valid  (stage_b_valid),
    .stage_b_second (stage_b_second),
    .stage_b_half   (stage_b_half),
    .crc            (crc),
    .check          (check),
    .write_valid    (write_valid),
    .write_second   (write_second),
    .write_replayed (write_replayed),
    .write_seq      (write_seq),
    .write_half     (write_half),
    .busy           (build_busy)
  );

  fpk_crc u_crc (
    .half        (stage_b_half),
    .second_half (stage_b_second),
    .crc         (crc)
  );

  fpk_fec u_fec (
    .clk         (core_clk_gated),
    .rst_n       (core_rst_sync_n),
    .advance     (stage_b_valid),
    .second_half (stage_b_second),
    .half        (stage_b_half),
    .check       (check)
  );

  // REPLAY
  assign pipe_empty = !(half_pending || build_busy);

  fpk_replay u_replay (
    .clk_free           (core_clk_root),
    .clk                (core_clk_gated),
    .rst_n              (core_rst_sync_n),
    .rxl_ack_valid      (rxl_ack_valid),
    .rxl_ack_seq        (rxl_ack_seq),
    .rxl_nak_valid      (rxl_nak_valid),
    .rxl_nak_seq        (rxl_nak_seq),
    .rxl_txack_valid    (rxl_txack_valid),
    .rxl_txack_seq      (rxl_txack_seq),
    .rxl_crd_valid      (rxl_crd_valid),
    .rxl_crd_count      (rxl_crd_count),
    .wake               (replay_wake),
    .launch_allow       (launch_allow),
    .flit_needed        (flit_needed),
    .launch             (launch),
    .flit_header        (flit_header),
    .flit_seq           (flit_seq),
    .flit_credit        (flit_credit),
    .pipe_empty         (pipe_empty),
    .write_valid        (write_valid),
    .write_second       (write_second),
    .write_replayed     (write_replayed),
    .write_seq          (write_seq),
    .write_half         (write_half),
    .replay_valid       (replay_valid),
    .replay_second      (replay_second),
    .replay_seq         (replay_seq),
    .replay_header      (replay_header),
    .replay_half        (replay_half),
    .fifo_free_flits    (fifo_free_flits),
    .tx_in_reset        (tx_in_reset),
    .drain_request      (drain_request),
    .drain_done         (drain_done),
    .status_request     (status_request),
    .status_address     (status_address),
    .status_acknowledge (status_acknowledge),
    .status_data        (status_data)
  );

  // TX FIFO
  fpk_txfifo u_txfifo (
    .core_clk_free  (core_clk_root),
    .core_clk       (core_clk_gated),
    .core_rst_n     (core_rst_sync_n),
    .write_enable   (write_valid),
    .write_second   (write_second),
    .write_half     (write_half),
    .free_flits     (fifo_free_flits),
    .tx_in_reset    (tx_in_reset),
    .drain_request  (drain_request),
    .drain_done     (drain_done),
    .wake           (fifo_wake),
    .tx_clk         (tx_clk),
    .tx_rst_n       (tx_rst_sync_n),
    .flit_available (flit_available),
    .read_enable    (fifo_read_enable),
    .read_second    (fifo_read_second),
    .read_half      (fifo_read_half)
  );

  // CORE CLOCK ENABLE
  assign core_clk_enable = reset_hold
                        || ingress_busy
                        || (|pool_valid)
                        || select_busy
                        || build_busy
                        || replay_wake
                        || fifo_wake;

  // TX SIDE
  fpk_txclk u_txclk (
    .pclk             (pclk),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .tx_rst_n         (tx_rst_n),
    .rate_request     (rate_request),
    .rate_value       (rate_value),
    .rate_acknowledge (rate_acknowledge),
    .rate_slow        (rate_slow),
    .tx_clk           (tx_clk),
    .pipe_tx_clk      (pipe_tx_clk)
  );

  fpk_pipe_tx u_pipe_tx (
    .tx_clk         (tx_clk),
    .tx_rst_n       (tx_rst_sync_n),
    .rate_slow      (rate_slow),
    .flit_available (flit_available),
    .read_enable    (fifo_read_enable),
    .read_second    (fifo_read_second),
    .read_half      (fifo_read_half),
    .pipe_tx_data   (pipe_tx_data),
    .pipe_tx_start  (pipe_tx_start),
    .pipe_tx_rate   (pipe_tx_rate)
  );

  // REGISTER PORT
  fpk_regs u_regs (
    .cfg_clk            (cfg_clk_root),
    .cfg_rst_n          (cfg_rst_sync_n),
    .cfg_req            (cfg_req),
    .cfg_we             (cfg_we),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (regs_ack),
    .cfg_rdata          (cfg_rdata),
    .rate_request       (rate_request),
    .rate_value         (rate_value),
    .rate_acknowledge   (rate_acknowledge),
    .rate_active        (pipe_tx_rate),
    .status_request     (status_request),
    .status_address     (status_address),
    .status_acknowledge (status_acknowledge),
    .status_data        (status_data)
  );

  assign cfg_ack = regs_ack && cfg_rst_sync_n;

  // TEST
  // Scan chains are stitched in the layout.
  logic unused_scan;

  assign unused_scan = scan_en ^ (^scan_in);
  assign scan_out = '0;

endmodule
