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
  output logic [1023:0] read_half       // in PIPE lane order
);

  function automatic logic [5:0] to_gray(input logic [5:0] binary);
    to_gray = binary ^ (binary >> 1);
  endfunction

  function automatic logic [5:0] from_gray(input logic [5:0] gray);
    logic [5:0] binary;
    binary[5] = gray[5];
    for (int i = 4; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    from_gray = binary;
  endfunction

  // Each pointer is a Gray register plus the binary low bits. The binary
  // MSB equals the Gray MSB, so it is not kept twice.
  logic [5:0]  write_gray_q;
  logic [4:0]  write_low_q;
  logic [5:0]  write_pointer;
  logic [5:0]  write_next;
  logic        write_advance;
  logic [5:0]  read_gray_q;
  logic [4:0]  read_low_q;
  logic [5:0]  read_pointer;
  logic [5:0]  read_next;
  logic        read_advance;

  // CORE SIDE SYNCHRONIZERS (FREE CLOCK)
  logic [5:0]  read_gray_sync;
  logic        tx_rst_sync_n;
  logic        drain_done_sync;
  logic        core_rst_sync_n;               // tx side's view of core_rst_n

  fpk_sync #(.WIDTH(6)) u_read_pointer_sync (
    .clk      (core_clk_free),
    .async_in (read_gray_q),
    .sync_out (read_gray_sync)
  );

  fpk_sync u_tx_reset_sync (
    .clk      (core_clk_free),
    .async_in (tx_rst_n),
    .sync_out (tx_rst_sync_n)
  );

  // The tx side's view of core_rst_n, synchronized back. The core side uses
  // the read pointer and drain_done only once the tx side has seen the core
  // leave reset, because until then the tx side may still reset the read
  // pointer.
  logic core_release_echo;
  logic core_run_q;

  fpk_sync u_core_release_echo_sync (
    .clk      (core_clk_free),
    .async_in (core_rst_sync_n),
    .sync_out (core_release_echo)
  );

  always_ff @(posedge core_clk_free) begin
    if (!core_rst_n) begin
      core_run_q <= 1'b0;
    end else begin
      core_run_q <= core_release_echo;
    end
  end

  // WRITE POINTER
  assign write_pointer = {write_gray_q[5], write_low_q};
  assign write_advance = write_enable && write_second;
  assign write_next    = write_pointer + 6'd1;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n && tx_in_reset) begin
      write_gray_q <= 6'd0;
      write_low_q  <= 5'd0;
    end else if (write_advance) begin
      write_gray_q <= to_gray(write_next);
      write_low_q  <= write_next[4:0];
    end
  end

  // FREE SPACE
  // A one-sided reset can leave the pointers more than 32 flits apart
  // until the drain has caught up, so the space saturates at zero. It reads
  // zero until the tx side has seen the core leave reset.
  logic [5:0] occupancy;

  assign occupancy  = write_pointer - from_gray(read_gray_sync);
  assign free_flits = (!core_run_q || (occupancy > 6'd32)) ? 6'd0 : 6'd32 - occupancy;

  // STATE TO THE GATED LOGIC
  logic tx_reset_seen_q;
  logic drain_done_seen_q;

  assign tx_in_reset = !tx_rst_sync_n;
  assign drain_done  = drain_done_sync && core_run_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tx_reset_seen_q   <= 1'b0;
      drain_done_seen_q <= 1'b0;
    end else begin
      tx_reset_seen_q   <= tx_in_reset;
      drain_done_seen_q <= drain_done;
    end
  end

  assign wake = tx_in_reset || (tx_reset_seen_q != tx_in_reset) || (drain_done_seen_q != drain_done);

  // LANE ORDER
  // Half byte j belongs to lane j mod 16, so each macro holds one lane and
  // the read data needs no further wiring to the PIPE register.
  logic [1023:0] write_lanes;

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    for (genvar column = 0; column < 8; column++) begin : g_column
      assign write_lanes[64*lane+8*column +: 8] = write_half[8*(16*column+lane) +: 8];
    end
  end

  // STORAGE
  logic [5:0] write_address;
  logic [5:0] read_address;

  assign write_address = {write_low_q, write_second};
  assign read_address  = {read_low_q, read_second};

  fpk_sram_64x64 u_lane0 (
    .write_clk     (core_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_lanes[63:0]),
    .read_clk      (tx_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_half[63:0])
  );

  fpk_sram_64x64 u_lane1 (
    .write_clk     (core_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_lanes[127:64]),
    .read_clk      (tx_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_half[127:64])
  );

  fpk_sram_64x64 u_lane2 (
    .write_clk     (core_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_lanes[191:128]),
    .read_clk      (tx_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_half[191:128])
  );

  fpk_sram_64x64 u_lane3 (
    .write_clk     (core_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_lanes[255:192]),
    .read_clk      (tx_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_half[255:192])
  );

  fpk_sram_64x64 u_lane4 (
    .write_clk     (core_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_lanes[319:256]),
    .read_clk      (tx_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_half[319:256])
  );

  fpk_sram_64x64 u_lane5 (
    .write_clk     (core_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_lanes[383:320]),
    .read_clk      (tx_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_half[383:320])
  );

  fpk_sram_64x64 u_lane6 (
    .write_clk     (core_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_lanes[447:384]),
    .read_clk      (tx_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_half[447:384])
  );

  fpk_sram_64x64 u_lane7 (
    .write_clk     (core_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_lanes[511:448]),
    .read_clk      (tx_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_half[511:448])
  );

  fpk_sram_64x64 u_lane8 (
    .write_clk     (core_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_lanes[575:512]),
    .read_clk      (tx_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_half[575:512])
  );

  fpk_sram_64x64 u_lane9 (
    .write_clk     (core_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_lanes[639:576]),
    .read_clk      (tx_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_half[639:576])
  );

  fpk_sram_64x64 u_lane10 (
    .write_clk     (core_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_lanes[703:640]),
    .read_clk      (tx_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_half[703:640])
  );

  fpk_sram_64x64 u_lane11 (
    .write_clk     (core_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_lanes[767:704]),
    .read_clk      (tx_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_half[767:704])
  );

  fpk_sram_64x64 u_lane12 (
    .write_clk     (core_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_lanes[831:768]),
    .read_clk      (tx_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_half[831:768])
  );

  fpk_sram_64x64 u_lane13 (
    .write_clk     (core_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_lanes[895:832]),
    .read_clk      (tx_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_half[895:832])
  );

  fpk_sram_64x64 u_lane14 (
    .write_clk     (core_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_lanes[959:896]),
    .read_clk      (tx_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_half[959:896])
  );

  fpk_sram_64x64 u_lane15 (
    .write_clk     (core_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_lanes[1023:960]),
    .read_clk      (tx_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_half[1023:960])
  );

  // TX SIDE SYNCHRONIZERS
  logic [5:0] write_gray_sync;
  logic       drain_request_sync;

  fpk_sync #(.WIDTH(6)) u_write_pointer_sync (
    .clk      (tx_clk),
    .async_in (write_gray_q),
    .sync_out (write_gray_sync)
  );

  fpk_sync u_core_reset_sync (
    .clk      (tx_clk),
    .async_in (core_rst_n),
    .sync_out (core_rst_sync_n)
  );

  fpk_sync u_drain_request_sync (
    .clk      (tx_clk),
    .async_in (drain_request),
    .sync_out (drain_request_sync)
  );

  // The core side's view of tx_rst_n, synchronized back. The tx side uses
  // the write pointer only once the core side has seen it leave reset,
  // because until then the core side may still reset the write pointer.
  logic tx_release_echo;

  fpk_sync u_tx_release_echo_sync (
    .clk      (tx_clk),
    .async_in (tx_rst_sync_n),
    .sync_out (tx_release_echo)
  );

  // DRAIN
  // After its own reset, and from the time it sees the core in reset, the
  // tx side drains by itself before it reads, so flits written before
  // either reset are never sent and reset overlaps that cleared only one
  // pointer never send stale flits. A core-reset drain ends only once the
  // core is seen out of reset, however long the FIFO takes to step through.
  // A flit whose half A has been read still holds the pointers apart, and
  // its half B read advances the pointer in place of a drain step. Steps
  // wait for run_q, so the pointer holds in reset without taking tx_rst_n
  // into its enable, whose assertion is asynchronous. run_q also waits until
  // the core side has seen the tx side leave reset, so the write pointer
  // has settled before the tx side compares it.
  logic pointers_equal;
  logic drain_step;
  logic run_q;
  logic self_drain_q;
  logic drain_done_q;
  logic caught_up;

  assign pointers_equal = (read_gray_q == write_gray_sync);
  assign caught_up      = run_q && core_rst_sync_n && pointers_equal;
  assign drain_step     = run_q && (self_drain_q || (drain_request_sync && !drain_done_q)) && !pointers_equal;

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      run_q        <= 1'b0;
      self_drain_q <= 1'b1;
      drain_done_q <= 1'b0;
    end else begin
      run_q <= tx_release_echo;
      if (!core_rst_sync_n) begin
        self_drain_q <= 1'b1;
      end else if (caught_up) begin
        self_drain_q <= 1'b0;
      end
      if (!drain_request_sync) begin
        drain_done_q <= 1'b0;
      end else if (caught_up) begin
        drain_done_q <= 1'b1;
      end
    end
  end

  fpk_sync u_drain_done_sync (
    .clk      (core_clk_free),
    .async_in (drain_done_q),
    .sync_out (drain_done_sync)
  );

  assign flit_available = run_q && !pointers_equal && !self_drain_q && !drain_request_sync;

  // READ POINTER
  assign read_pointer = {read_gray_q[5], read_low_q};
  assign read_advance = (read_enable && read_second) || drain_step;
  assign read_next    = read_pointer + 6'd1;

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n && !core_rst_sync_n) begin
      read_gray_q <= 6'd0;
      read_low_q  <= 5'd0;
    end else if (read_advance) begin
      read_gray_q <= to_gray(read_next);
      read_low_q  <= read_next[4:0];
    end
  end

  // GRAY CODE CHECKS
  // A pointer that crosses changes in one bit at most per edge.
  always_ff @(posedge core_clk) begin
    if (core_rst_n && write_advance) begin
      assert ($countones(write_gray_q ^ to_gray(write_next)) <= 1);
    end
  end

  always_ff @(posedge tx_clk) begin
    if (tx_rst_n && read_advance) begin
      assert ($countones(read_gray_q ^ to_gray(read_next)) <= 1);
    end
  end

endmodule
