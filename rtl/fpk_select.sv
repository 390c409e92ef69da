// Slot choice, staging read pointer and launch control at stage S.
module fpk_select #(
  parameter int POOL_ENTRIES = 32
) (
  input  logic                                       clk,
  input  logic                                       rst_n,

  // POOL
  input  logic [POOL_ENTRIES-1:0]                    ndr_ready,
  input  logic [POOL_ENTRIES-1:0]                    drs_ready,
  input  logic [POOL_ENTRIES-1:0][POOL_ENTRIES-1:0]  older,
  input  logic [POOL_ENTRIES-1:0][6:0]               line,
  output logic [POOL_ENTRIES-1:0]                    release_entries,

  // LAUNCH
  input  logic                                       launch_allow,
  input  logic                                       flit_needed,
  input  logic [5:0]                                 fifo_free_flits,
  output logic                                       launch,

  // FLIT WRITTEN AT STAGE W
  input  logic                                       write_valid,
  input  logic                                       write_second,
  input  logic                                       write_replayed,

  // STAGING READ
  output logic                                       read_enable,
  output logic [6:0]                                 read_address,

  // PICKS TO STAGE B
  output logic                                       pick_valid,
  output logic                                       pick_second,
  output logic                                       pick_line,
  output logic [3:0][POOL_ENTRIES-1:0]               pick_ndr,
  output logic [POOL_ENTRIES-1:0]                    pick_drs,

  output logic                                       half_chosen,   // a half is chosen this cycle
  output logic                                       line_chosen,   // and takes the DRS at the read pointer
  output logic                                       half_pending,  // a half in S or in the pick register
  output logic                                       busy
);

  localparam int LEVELS = $clog2(POOL_ENTRIES);
  localparam int LEAVES = 2 ** LEVELS;

  logic                              half_b_q;
  logic                              pick_valid_q;
  logic                              pick_second_q;
  logic                              pick_line_q;
  logic [3:0][POOL_ENTRIES-1:0]      pick_ndr_q;
  logic [POOL_ENTRIES-1:0]           pick_drs_q;
  logic                              pointer_valid_q;
  logic [POOL_ENTRIES-1:0]           pointer_entry_q;
  logic [6:0]                        pointer_line_q;
  logic [2:0]                        in_flight_q;
  logic                              retire_q;

  logic                              choose;
  logic                              take;
  logic [POOL_ENTRIES-1:0]           taken;
  logic [POOL_ENTRIES-1:0][3:0]      rank;
  logic [3:0][POOL_ENTRIES-1:0]      pick_ndr_next;
  logic [POOL_ENTRIES-1:0]           ndr_sent;
  logic [POOL_ENTRIES-1:0]           candidate;
  logic [POOL_ENTRIES-1:0]           oldest;
  logic [6:0]                        oldest_line;
  logic                              room;
  logic                              room_q;
  logic                              room_hold;
  logic                              room_launch;
  logic                              advance;
  logic                              retire;

  // Rank counts are thermometers: bit k is set when at least k + 1 older
  // NDRs are ready, so the count saturates at four.
  function automatic logic [3:0] merge_count(logic [3:0] a, logic [3:0] b);
    logic [3:0] sum;
    sum[0] = a[0] | b[0];
    sum[1] = a[1] | b[1] | (a[0] & b[0]);
    sum[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
    sum[3] = a[3] | b[3] | (a[2] & b[0]) | (a[1] & b[1]) | (a[0] & b[2]);
    return sum;
  endfunction

  // LAUNCH
  // FIFO room is decided a cycle ahead, for the flits in flight after this
  // cycle's launch and with one flit of margin, because the free count falls
  // by at most one flit per cycle. This keeps the FIFO's pointer arithmetic
  // out of the slot-choice loop.
  assign room_hold = {3'b000, fifo_free_flits} > ({6'b000000, in_flight_q} + 9'd1);
  assign room_launch = {3'b000, fifo_free_flits} > ({6'b000000, in_flight_q} + 9'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_q <= 1'b0;
    end else begin
      room_q <= launch ? room_launch : room_hold;
    end
  end

  assign room = room_q;
  assign launch = !half_b_q && launch_allow && room && ((|ndr_ready) || pointer_valid_q || flit_needed);
  assign choose = launch || half_b_q;
  assign take = choose && pointer_valid_q;
  assign taken = take ? pointer_entry_q : '0;

  // NDR RANKS
  for (genvar i = 0; i < POOL_ENTRIES; i++) begin : g_rank
    logic [3:0] node [2*LEAVES-1];

    always_comb begin
      for (int n = 0; n < 2 * LEAVES - 1; n++) begin
        node[n] = '0;
      end
      for (int j = 0; j < POOL_ENTRIES; j++) begin
        node[LEAVES-1+j] = {3'b000, ndr_ready[j] & older[j][i]};
      end
      for (int n = LEAVES - 2; n >= 0; n--) begin
        node[n] = merge_count(node[2*n+1], node[2*n+2]);
      end
    end

    assign rank[i] = node[0];
  end

  // NDR PICKS
  always_comb begin
    for (int i = 0; i < POOL_ENTRIES; i++) begin
      pick_ndr_next[0][i] = choose && ndr_ready[i] && !rank[i][0];
      pick_ndr_next[1][i] = choose && ndr_ready[i] && rank[i][0] && !rank[i][1];
      pick_ndr_next[2][i] = choose && ndr_ready[i] && rank[i][1] && !rank[i][2];
      pick_ndr_next[3][i] = choose && ndr_ready[i] && rank[i][2] && !rank[i][3];
      ndr_sent[i] = choose && ndr_ready[i] && !rank[i][3];
    end
  end

  assign release_entries = ndr_sent | taken;

  // READ POINTER
  // The search runs over the DRSs other than the one at the pointer, which
  // is the oldest, so the launch decision only selects between holding the
  // pointer and taking the search result. DRSs written this cycle are younger
  // than every candidate and are found one cycle later.
  assign candidate = drs_ready & ~pointer_entry_q;

  always_comb begin
    for (int i = 0; i < POOL_ENTRIES; i++) begin
      logic any_older;
      any_older = 1'b0;
      for (int j = 0; j < POOL_ENTRIES; j++) begin
        any_older = any_older | (candidate[j] & older[j][i]);
      end
      oldest[i] = candidate[i] && !any_older;
    end
  end

  always_comb begin
    oldest_line = '0;
    for (int i = 0; i < POOL_ENTRIES; i++) begin
      oldest_line = oldest_line | (oldest[i] ? line[i] : 7'd0);
    end
  end

  assign advance = take || !pointer_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_valid_q <= 1'b0;
      pointer_entry_q <= '0;
    end else if (advance) begin
      pointer_valid_q <= |candidate;
      pointer_entry_q <= oldest;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      pointer_line_q <= oldest_line;
    end
  end

  assign read_enable = take;
  assign read_address = pointer_line_q;

  // PICK REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_b_q <= 1'b0;
      pick_valid_q <= 1'b0;
      pick_second_q <= 1'b0;
      pick_line_q <= 1'b0;
      pick_ndr_q <= '0;
      pick_drs_q <= '0;
    end else begin
      half_b_q <= launch;
      pick_valid_q <= choose;
      pick_second_q <= half_b_q;
      pick_line_q <= take;
      pick_ndr_q <= pick_ndr_next;
      pick_drs_q <= taken;
    end
  end

  // FLITS IN FLIGHT
  // A flit counts from its launch until one cycle after its half B is
  // written, so the count also covers a FIFO whose free count is registered.
  assign retire = write_valid && write_second && !write_replayed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight_q <= '0;
      retire_q <= 1'b0;
    end else begin
      retire_q <= retire;
      in_flight_q <= in_flight_q + 3'(launch) - 3'(retire_q);
    end
  end

  assign half_chosen = choose;
  assign line_chosen = take;
  assign pick_valid = pick_valid_q;
  assign pick_second = pick_second_q;
  assign pick_line = pick_line_q;
  assign pick_ndr = pick_ndr_q;
  assign pick_drs = pick_drs_q;
  assign half_pending = half_b_q || pick_valid_q;
  assign busy = half_b_q || pick_valid_q || pointer_valid_q || retire_q;

endmodule
