// West port skid registers and the pool and staging write of each response.
module fpk_ingress #(
  parameter int POOL_ENTRIES = 32
) (
  input  logic                    clk_free,
  input  logic                    clk,
  input  logic                    rst_n,

  // WEST PORT
  input  logic                    ndr_valid,
  input  logic [47:0]             ndr_header,
  input  logic                    drs_valid,
  input  logic [47:0]             drs_header,
  input  logic [511:0]            drs_data,
  output logic                    ready,            // registered, before the reset gating

  // POOL WRITE
  input  logic [POOL_ENTRIES-1:0] pool_valid,
  input  logic [POOL_ENTRIES-1:0] pool_ndr,         // the NDR entries among them
  input  logic                    half_chosen,      // a half is chosen this cycle
  input  logic                    line_chosen,      // and it takes the DRS at the read pointer
  output logic [POOL_ENTRIES-1:0] ndr_write,
  output logic [47:0]             ndr_write_header,
  output logic [POOL_ENTRIES-1:0] drs_write,
  output logic [47:0]             drs_write_header,

  // STAGING WRITE
  output logic                    line_write,
  output logic [511:0]            line_write_data,

  output logic                    busy
);

  localparam int LEVELS = $clog2(POOL_ENTRIES);
  localparam int LEAVES = 2 ** LEVELS;
  localparam int COUNT_BITS = $clog2(POOL_ENTRIES + 5);

  logic                    ndr_valid_q;
  logic [47:0]             ndr_header_q;
  logic                    drs_valid_q;
  logic [47:0]             drs_header_q;
  logic [511:0]            drs_data_q;
  logic                    ready_q;
  logic                    ndr_accept;
  logic                    drs_accept;
  logic [COUNT_BITS-1:0]   node [2*LEAVES-1];
  logic [2:0]              ndr_node [2*LEAVES-1];
  logic [2:0]              leaving;
  logic [COUNT_BITS-1:0]   kept;
  logic [1:0]              waiting;
  logic                    room_two;
  logic                    room_four;
  logic                    kept_two;
  logic                    kept_four;
  logic                    ready_next;
  logic [POOL_ENTRIES-1:0] ndr_target_q;
  logic [POOL_ENTRIES-1:0] drs_target_q;
  logic [POOL_ENTRIES-1:0] free;
  logic [POOL_ENTRIES-1:0] free_reversed;
  logic [POOL_ENTRIES-1:0] lowest_free;
  logic [POOL_ENTRIES-1:0] highest_free_reversed;
  logic [POOL_ENTRIES-1:0] highest_free;

  assign ndr_accept = ndr_valid && ready_q;
  assign drs_accept = drs_valid && ready_q;

  // OCCUPIED POOL ENTRIES
  always_comb begin
    for (int n = 0; n < 2 * LEAVES - 1; n++) begin
      node[n] = '0;
    end
    for (int n = 0; n < POOL_ENTRIES; n++) begin
      node[LEAVES-1+n] = COUNT_BITS'(pool_valid[n]);
    end
    for (int n = LEAVES - 2; n >= 0; n--) begin
      node[n] = node[2*n+1] + node[2*n+2];
    end
  end

  // NDR ENTRIES, COUNTED UP TO FOUR
  always_comb begin
    for (int n = 0; n < 2 * LEAVES - 1; n++) begin
      ndr_node[n] = '0;
    end
    for (int n = 0; n < POOL_ENTRIES; n++) begin
      ndr_node[LEAVES-1+n] = {2'b00, pool_ndr[n]};
    end
    for (int n = LEAVES - 2; n >= 0; n--) begin
      ndr_node[n] = ({1'b0, ndr_node[2*n+1]} + {1'b0, ndr_node[2*n+2]} > 4'd4) ? 3'd4 : ndr_node[2*n+1] + ndr_node[2*n+2];
    end
  end

  // ENTRIES LEFT AFTER THIS CYCLE'S RELEASES
  // A half chosen this cycle frees the oldest four ready NDR entries at
  // most, and the DRS entry at the read pointer if it takes the line, at the
  // edge that ends the cycle.
  assign leaving = ndr_node[0] + {2'b00, line_chosen};
  assign kept = node[0] - COUNT_BITS'(leaving);

  // READY
  // Entries are counted after this cycle's releases, and the responses in
  // I0 are added, so an accepted response always finds a free entry in the
  // cycle after it enters I0, and the I0 register never stalls. While ready
  // is high both ports are taken to transfer, which keeps the valid inputs
  // off this path. The counts with and without a chosen half are compared
  // first, so the choice only selects between them.
  assign waiting = {1'b0, ndr_valid_q} + {1'b0, drs_valid_q};

  always_comb begin
    case (waiting)
      2'd0: begin
        room_two = node[0] <= COUNT_BITS'(POOL_ENTRIES - 2);
        room_four = node[0] <= COUNT_BITS'(POOL_ENTRIES - 4);
        kept_two = kept <= COUNT_BITS'(POOL_ENTRIES - 2);
        kept_four = kept <= COUNT_BITS'(POOL_ENTRIES - 4);
      end
      2'd1: begin
        room_two = node[0] <= COUNT_BITS'(POOL_ENTRIES - 3);
        room_four = node[0] <= COUNT_BITS'(POOL_ENTRIES - 5);
        kept_two = kept <= COUNT_BITS'(POOL_ENTRIES - 3);
        kept_four = kept <= COUNT_BITS'(POOL_ENTRIES - 5);
      end
      default: begin
        room_two = node[0] <= COUNT_BITS'(POOL_ENTRIES - 4);
        room_four = node[0] <= COUNT_BITS'(POOL_ENTRIES - 6);
        kept_two = kept <= COUNT_BITS'(POOL_ENTRIES - 4);
        kept_four = kept <= COUNT_BITS'(POOL_ENTRIES - 6);
      end
    endcase
  end

  assign ready_next = half_chosen ? (ready_q ? kept_four : kept_two) : (ready_q ? room_four : room_two);

  // I0 REGISTERS
  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      ndr_valid_q <= 1'b0;
      drs_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      ndr_valid_q <= ndr_accept;
      drs_valid_q <= drs_accept;
      ready_q <= ready_next;
    end
  end

  // The sender holds the payload while valid is high, so the payload is taken
  // on valid alone and a refused cycle loads the same values again.
  always_ff @(posedge clk_free) begin
    if (ndr_valid) begin
      ndr_header_q <= ndr_header;
    end
    if (drs_valid) begin
      drs_header_q <= drs_header;
      drs_data_q <= drs_data;
    end
  end

  assign ready = ready_q;

  // FREE ENTRY CHOICE
  // The entries for the next writes are chosen a cycle ahead from the entries
  // that are neither valid nor written now. Releases of this cycle are left
  // out. The ready rule that let the responses in counted the releases of
  // the cycle before, which are free now, so the set always holds an entry
  // for each response in I0. NDRs take the lowest free entry and DRSs the
  // highest.
  assign free = ~(pool_valid | ndr_write | drs_write);

  always_comb begin
    for (int i = 0; i < POOL_ENTRIES; i++) begin
      free_reversed[i] = free[POOL_ENTRIES-1-i];
    end
  end

  assign lowest_free = free & (~free + POOL_ENTRIES'(1));
  assign highest_free_reversed = free_reversed & (~free_reversed + POOL_ENTRIES'(1));

  always_comb begin
    for (int i = 0; i < POOL_ENTRIES; i++) begin
      highest_free[i] = highest_free_reversed[POOL_ENTRIES-1-i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ndr_target_q <= POOL_ENTRIES'(1);
      drs_target_q <= {1'b1, {(POOL_ENTRIES-1){1'b0}}};
    end else begin
      ndr_target_q <= lowest_free;
      drs_target_q <= highest_free;
    end
  end

  assign ndr_write = ndr_valid_q ? ndr_target_q : '0;
  assign drs_write = drs_valid_q ? drs_target_q : '0;
  assign ndr_write_header = ndr_header_q;
  assign drs_write_header = drs_header_q;

  // STAGING WRITE
  assign line_write = drs_valid_q;
  assign line_write_data = drs_data_q;

  assign busy = ndr_valid_q || drs_valid_q;

endmodule
