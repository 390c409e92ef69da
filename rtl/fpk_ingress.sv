// West port skid registers and the pool and staging write of each response.
module fpk_ingress #(
  parameter int POOL_ENTRIES = 32
) (
  input  logic                    clk_free,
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
  logic [COUNT_BITS-1:0]   committed;
  logic                    room_two;
  logic                    room_three;
  logic                    room_four;
  logic                    ready_next;
  logic [POOL_ENTRIES-1:0] free;
  logic [POOL_ENTRIES-1:0] free_reversed;
  logic [POOL_ENTRIES-1:0] lowest_free;
  logic [POOL_ENTRIES-1:0] highest_free_reversed;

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

  // READY
  // Entries are counted before this cycle's releases, and the responses in I0
  // and those accepted now are added, so an accepted response always finds a
  // free entry in the cycle after it enters I0. The I0 register never stalls.
  assign committed = node[0] + COUNT_BITS'(ndr_valid_q) + COUNT_BITS'(drs_valid_q);
  assign room_two = committed <= COUNT_BITS'(POOL_ENTRIES - 2);
  assign room_three = committed <= COUNT_BITS'(POOL_ENTRIES - 3);
  assign room_four = committed <= COUNT_BITS'(POOL_ENTRIES - 4);

  always_comb begin
    if (ndr_accept && drs_accept) begin
      ready_next = room_four;
    end else if (ndr_accept || drs_accept) begin
      ready_next = room_three;
    end else begin
      ready_next = room_two;
    end
  end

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
  // NDRs take the lowest free entry and DRSs the highest, so both can be
  // written in one cycle.
  assign free = ~pool_valid;

  always_comb begin
    for (int i = 0; i < POOL_ENTRIES; i++) begin
      free_reversed[i] = free[POOL_ENTRIES-1-i];
    end
  end

  assign lowest_free = free & (~free + POOL_ENTRIES'(1));
  assign highest_free_reversed = free_reversed & (~free_reversed + POOL_ENTRIES'(1));

  always_comb begin
    for (int i = 0; i < POOL_ENTRIES; i++) begin
      drs_write[i] = drs_valid_q && highest_free_reversed[POOL_ENTRIES-1-i];
    end
  end

  assign ndr_write = ndr_valid_q ? lowest_free : '0;
  assign ndr_write_header = ndr_header_q;
  assign drs_write_header = drs_header_q;

  // STAGING WRITE
  assign line_write = drs_valid_q;
  assign line_write_data = drs_data_q;

  assign busy = ndr_valid_q || drs_valid_q;

endmodule
