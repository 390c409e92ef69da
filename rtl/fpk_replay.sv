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

  localparam logic [1:0] TYPE_PAYLOAD = 2'd1;
  localparam logic [1:0] COMMAND_SEQ = 2'd0;
  localparam logic [1:0] COMMAND_ACK = 2'd1;
  localparam logic [7:0] WINDOW_FLITS = 8'd128;

  // NORTH CAPTURE (FREE CLOCK)
  // Each event is held for one cycle. It raises wake, so the gated clock
  // has an edge at the end of that cycle, at which the gated logic takes it.
  logic       ack_valid_q;
  logic [9:0] ack_seq_q;
  logic       nak_valid_q;
  logic [9:0] nak_seq_q;
  logic       txack_valid_q;
  logic [9:0] txack_seq_q;
  logic       credit_valid_q;
  logic [7:0] credit_count_q;

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      ack_valid_q    <= 1'b0;
      ack_seq_q      <= '0;
      nak_valid_q    <= 1'b0;
      nak_seq_q      <= '0;
      txack_valid_q  <= 1'b0;
      txack_seq_q    <= '0;
      credit_valid_q <= 1'b0;
      credit_count_q <= '0;
    end else begin
      ack_valid_q    <= rxl_ack_valid;
      ack_seq_q      <= rxl_ack_seq;
      nak_valid_q    <= rxl_nak_valid;
      nak_seq_q      <= rxl_nak_seq;
      txack_valid_q  <= rxl_txack_valid;
      txack_seq_q    <= rxl_txack_seq;
      credit_valid_q <= rxl_crd_valid;
      credit_count_q <= rxl_crd_count;
    end
  end

  logic status_request_sync;

  fpk_sync u_status_request_sync (
    .clk      (clk_free),
    .async_in (status_request),
    .sync_out (status_request_sync)
  );

  // WINDOW
  logic [9:0] next_seq_q;
  logic [9:0] oldest_q;
  logic [7:0] unacked_q;                // launched and not acknowledged
  logic       force_seq_q;              // after nak of the next number

  logic [9:0] ack_distance;
  logic [9:0] nak_distance;
  logic       ack_accept;
  logic       nak_accept;
  logic       nak_names_next;
  logic [9:0] oldest_next;
  logic [9:0] freed;

  assign ack_distance = ack_seq_q - oldest_q;
  assign nak_distance = nak_seq_q - oldest_q;
  assign ack_accept = ack_valid_q && (ack_distance < {2'b00, unacked_q});

  // The nak is judged against the window that the ack leaves.
  assign nak_accept = nak_valid_q && (nak_distance < {2'b00, unacked_q}) && (!ack_accept || (nak_distance > ack_distance));
  assign nak_names_next = nak_valid_q && (nak_distance == {2'b00, unacked_q});

  always_comb begin
    oldest_next = oldest_q;
    if (nak_accept) begin
      oldest_next = nak_seq_q;
    end else if (nak_names_next) begin
      oldest_next = next_seq_q;
    end else if (ack_accept) begin
      oldest_next = ack_seq_q + 10'd1;
    end
  end

  assign freed = oldest_next - oldest_q;

  // FLIT HEADER AND CREDITS
  // A nak of the next number in the capture register already forces SEQ
  // for a flit launched in the same cycle, since that flit takes the number.
  logic        ack_waiting_q;
  logic [9:0]  ack_number_q;
  logic [15:0] credit_q;
  logic        header_ack;
  logic [16:0] credit_sum;

  assign header_ack = ack_waiting_q && !force_seq_q && !nak_names_next;

  assign flit_header = {header_ack ? ack_number_q : next_seq_q, 2'b00, header_ack ? COMMAND_ACK : COMMAND_SEQ, TYPE_PAYLOAD};
  assign flit_seq = next_seq_q;
  assign flit_credit = credit_q;
  assign flit_needed = ack_waiting_q || (credit_q != 16'd0);

  assign credit_sum = {1'b0, launch ? 16'd0 : credit_q} + {9'd0, credit_valid_q ? credit_count_q : 8'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_waiting_q <= 1'b0;
      ack_number_q  <= '0;
      credit_q      <= '0;
    end else begin
      if (txack_valid_q) begin
        ack_waiting_q <= 1'b1;
        ack_number_q  <= txack_seq_q;
      end else if (launch && header_ack) begin
        ack_waiting_q <= 1'b0;
      end
      credit_q <= credit_sum[16] ? 16'hFFFF : credit_sum[15:0];
    end
  end

  // REPLAY ENGINE STATE
  // pending: waiting for tx reset release, an empty pipeline and the end of
  // the previous drain handshake. Then drain_request until drain_done, then
  // sending from replay_next_q up to next_seq_q.
  logic       pending_q;
  logic       drain_request_q;
  logic       sending_q;
  logic [9:0] replay_next_q;
  logic       replay_valid_q;
  logic       replay_second_q;
  logic [9:0] replay_seq_q;
  logic [5:0] in_flight_q;              // replayed flits read and not yet retired
  logic       retire_q;

  logic       restart;
  logic       pointer_freed;
  logic       half_b_due;
  logic       read_a;
  logic       read_b;
  logic       drain_start;
  logic       drain_end;
  logic       retire;
  logic [9:0] pointer_distance;

  assign restart = nak_accept || tx_in_reset;
  // The pointer is compared with each case of the new oldest number in
  // parallel with the accept logic, which then only selects a result, so
  // the read decision does not wait for oldest_next and freed.
  assign pointer_distance = replay_next_q - oldest_q;

  always_comb begin
    if (nak_accept) begin
      pointer_freed = pointer_distance < nak_distance;
    end else if (nak_names_next) begin
      pointer_freed = pointer_distance < (next_seq_q - oldest_q);
    end else if (ack_accept) begin
      pointer_freed = pointer_distance <= ack_distance;
    end else begin
      pointer_freed = 1'b0;
    end
  end
  assign half_b_due = replay_valid_q && !replay_second_q;

  // A read waits one cycle when this cycle's ack frees its flit, so the
  // pointer is clamped first. Half B always follows its half A unless the
  // replay restarts, and the orphan half A is then drained.
  assign read_a = sending_q && !half_b_due && (replay_next_q != next_seq_q) && (fifo_free_flits > in_flight_q) && !restart && !pointer_freed;
  assign read_b = half_b_due && !restart;

  assign drain_start = pending_q && !tx_in_reset && pipe_empty && !replay_valid_q && !drain_done;
  assign drain_end = drain_request_q && drain_done && !tx_in_reset;
  assign retire = write_valid && write_second && write_replayed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q       <= 1'b1;
      drain_request_q <= 1'b0;
      sending_q       <= 1'b0;
      replay_next_q   <= '0;
      replay_valid_q  <= 1'b0;
      replay_second_q <= 1'b0;
      replay_seq_q    <= '0;
      in_flight_q     <= '0;
      retire_q        <= 1'b0;
    end else begin
      // phase
      if (restart && !drain_request_q) begin
        pending_q <= 1'b1;
        sending_q <= 1'b0;
      end else if (drain_start) begin
        pending_q       <= 1'b0;
        drain_request_q <= 1'b1;
      end else if (drain_end) begin
        drain_request_q <= 1'b0;
        sending_q       <= 1'b1;
      end else if (sending_q && !half_b_due && (replay_next_q == next_seq_q)) begin
        sending_q <= 1'b0;
      end

      // pointer
      if (restart) begin
        replay_next_q <= oldest_next;
      end else if (read_a) begin
        replay_next_q <= replay_next_q + 10'd1;
      end else if (pointer_freed) begin
        replay_next_q <= oldest_next;
      end

      // read into stage B
      replay_valid_q <= read_a || read_b;
      if (read_a) begin
        replay_second_q <= 1'b0;
        replay_seq_q    <= replay_next_q;
      end else if (read_b) begin
        replay_second_q <= 1'b1;
      end

      // flits in flight, counted until one cycle after half B is written
      retire_q    <= retire;
      in_flight_q <= in_flight_q + {5'd0, read_a} - {5'd0, retire_q} - {5'd0, half_b_due && restart};
    end
  end

  assign replay_valid = replay_valid_q;
  assign replay_second = replay_second_q;
  assign replay_seq = replay_seq_q;
  assign replay_header = {replay_seq_q, 2'b00, COMMAND_SEQ, TYPE_PAYLOAD};
  assign drain_request = drain_request_q;

  // WINDOW UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_seq_q  <= '0;
      oldest_q    <= '0;
      unacked_q   <= '0;
      force_seq_q <= 1'b0;
    end else begin
      next_seq_q  <= next_seq_q + {9'd0, launch};
      oldest_q    <= oldest_next;
      unacked_q   <= unacked_q - freed[7:0] + {7'd0, launch};
      force_seq_q <= (nak_names_next || force_seq_q) && !launch;
    end
  end

  // New flits also wait for the end of every drain handshake. After a core
  // reset this holds them until the first drain is complete.
  assign launch_allow = !pending_q && !drain_request_q && !sending_q && (in_flight_q == 6'd0) && !tx_in_reset && !drain_done && (unacked_q != WINDOW_FLITS);

  // REPLAY BUFFER
  logic         buffer_write;
  logic         buffer_enable;
  logic [7:0]   buffer_address;
  logic [255:0] read_slice [4];

  assign buffer_write = write_valid && !write_replayed;
  assign buffer_enable = buffer_write || read_a || read_b;

  always_comb begin
    if (buffer_write) begin
      buffer_address = {write_seq[6:0], write_second};
    end else if (read_b) begin
      buffer_address = {replay_seq_q[6:0], 1'b1};
    end else begin
      buffer_address = {replay_next_q[6:0], 1'b0};
    end
  end

  fpk_sram_256x256 u_buffer_0 (
    .clk        (clk),
    .enable     (buffer_enable),
    .write      (buffer_write),
    .address    (buffer_address),
    .write_data (write_half[255:0]),
    .read_data  (read_slice[0])
  );

  fpk_sram_256x256 u_buffer_1 (
    .clk        (clk),
    .enable     (buffer_enable),
    .write      (buffer_write),
    .address    (buffer_address),
    .write_data (write_half[511:256]),
    .read_data  (read_slice[1])
  );

  fpk_sram_256x256 u_buffer_2 (
    .clk        (clk),
    .enable     (buffer_enable),
    .write      (buffer_write),
    .address    (buffer_address),
    .write_data (write_half[767:512]),
    .read_data  (read_slice[2])
  );

  fpk_sram_256x256 u_buffer_3 (
    .clk        (clk),
    .enable     (buffer_enable),
    .write      (buffer_write),
    .address    (buffer_address),
    .write_data (write_half[1023:768]),
    .read_data  (read_slice[3])
  );

  assign replay_half = {read_slice[3], read_slice[2], read_slice[1], read_slice[0]};

  // The buffer is single-ported: new flits are written only while no replay
  // is pending or running, and replayed halves are not written back.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(buffer_write && (read_a || read_b)));
    end
  end

  // STATUS READ
  logic [31:0] flit_count_q;
  logic [31:0] nak_count_q;
  logic [15:0] ack_ignored_q;           // captured acks outside the window
  logic [15:0] nak_ignored_q;           // captured naks neither accepted nor of the next number
  logic        status_acknowledge_q;
  logic [31:0] status_data_q;
  logic [31:0] status_value;

  always_comb begin
    case (status_address)
      4'd4: status_value = flit_count_q;
      4'd5: status_value = nak_count_q;
      4'd6: status_value = {6'd0, oldest_q, 6'd0, next_seq_q};
      4'd7: status_value = {nak_ignored_q, ack_ignored_q};
      default: status_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_count_q         <= '0;
      nak_count_q          <= '0;
      ack_ignored_q        <= '0;
      nak_ignored_q        <= '0;
      status_acknowledge_q <= 1'b0;
    end else begin
      if (write_valid && write_second && !write_replayed) begin
        flit_count_q <= flit_count_q + 32'd1;
      end
      if (nak_accept) begin
        nak_count_q <= nak_count_q + 32'd1;
      end
      if (ack_valid_q && !ack_accept) begin
        ack_ignored_q <= ack_ignored_q + 16'd1;
      end
      if (nak_valid_q && !nak_accept && !nak_names_next) begin
        nak_ignored_q <= nak_ignored_q + 16'd1;
      end
      if (status_request_sync && !status_acknowledge_q) begin
        status_acknowledge_q <= 1'b1;
      end else if (!status_request_sync && status_acknowledge_q) begin
        status_acknowledge_q <= 1'b0;
      end
    end
  end

  // The status word has no reset: it is loaded with the acknowledge and
  // stays still until the next request is taken, also across core_rst_n,
  // while the register port may still be loading it.
  always_ff @(posedge clk) begin
    if (rst_n && status_request_sync && !status_acknowledge_q) begin
      status_data_q <= status_value;
    end
  end

  assign status_acknowledge = status_acknowledge_q && rst_n;
  assign status_data = status_data_q;

  // WAKE
  assign wake = ack_valid_q
             || nak_valid_q
             || txack_valid_q
             || credit_valid_q
             || (status_request_sync != status_acknowledge_q)
             || tx_in_reset
             || drain_done
             || pending_q
             || drain_request_q
             || sending_q
             || replay_valid_q
             || (in_flight_q != 6'd0)
             || flit_needed;

  logic unused_write_seq;

  assign unused_write_seq = ^write_seq[9:7];

endmodule
