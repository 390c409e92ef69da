// Half-flit crossbar (stage B) and the stage C register with CRC and FEC.
module fpk_build #(
  parameter int POOL_ENTRIES = 32
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // PICKS FROM STAGE S
  input  logic                              pick_valid,
  input  logic                              pick_second,
  input  logic                              pick_line,
  input  logic [3:0][POOL_ENTRIES-1:0]      pick_ndr,
  input  logic [POOL_ENTRIES-1:0]           pick_drs,
  input  logic [POOL_ENTRIES-1:0][47:0]     header,
  input  logic [511:0]                      line_data,

  // FLIT FIELDS AT LAUNCH
  input  logic                              launch,
  input  logic [15:0]                       flit_header,
  input  logic [9:0]                        flit_seq,
  input  logic [15:0]                       flit_credit,

  // REPLAY
  input  logic                              replay_valid,
  input  logic                              replay_second,
  input  logic [9:0]                        replay_seq,
  input  logic [15:0]                       replay_header,
  input  logic [1023:0]                     replay_half,

  // STAGE B TO CRC AND FEC
  output logic                              stage_b_valid,
  output logic                              stage_b_second,
  output logic [1023:0]                     stage_b_half,
  input  logic [47:0]                       crc,
  input  logic [47:0]                       check,

  // STAGE W
  output logic                              write_valid,
  output logic                              write_second,
  output logic                              write_replayed,
  output logic [9:0]                        write_seq,
  output logic [1023:0]                     write_half,

  output logic                              busy
);

  // Bytes 122 to 127 are CRC or check bytes in both halves and are filled at
  // stage C, so stage B holds bytes 0 to 121 only.
  localparam int HELD_BITS = 8 * 122;

  logic [15:0]           flit_header_q;
  logic [9:0]            flit_seq_q;
  logic [15:0]           flit_credit_q;
  logic                  b_valid_q;
  logic                  b_second_q;
  logic                  b_replayed_q;
  logic [9:0]            b_seq_q;
  logic [HELD_BITS-1:0]  b_half_q;
  logic                  c_valid_q;
  logic                  c_second_q;
  logic                  c_replayed_q;
  logic [9:0]            c_seq_q;
  logic [1023:0]         c_half_q;

  logic [3:0][47:0]      ndr_header;
  logic [3:0]            ndr_present;
  logic [47:0]           drs_header;
  logic [511:0]          data;
  logic [HELD_BITS-1:0]  half_a;
  logic [HELD_BITS-1:0]  half_b;
  logic [HELD_BITS-1:0]  replayed;
  logic [HELD_BITS-1:0]  b_next;
  logic [47:0]           crc_field;
  logic [1023:0]         c_next;

  // FLIT FIELDS
  always_ff @(posedge clk) begin
    if (launch) begin
      flit_header_q <= flit_header;
      flit_seq_q <= flit_seq;
      flit_credit_q <= flit_credit;
    end
  end

  // HEADER SELECTION
  always_comb begin
    ndr_header = '0;
    drs_header = '0;
    for (int i = 0; i < POOL_ENTRIES; i++) begin
      for (int k = 0; k < 4; k++) begin
        ndr_header[k] = ndr_header[k] | (pick_ndr[k][i] ? header[i] : 48'd0);
      end
      drs_header = drs_header | (pick_drs[i] ? header[i] : 48'd0);
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      ndr_present[k] = |pick_ndr[k];
    end
  end

  assign data = pick_line ? line_data : '0;

  // HALF A
  always_comb begin
    half_a = '0;
    half_a[0 +: 16] = flit_header_q;
    half_a[8*2 +: 8] = {5'b00000, ndr_present[0], pick_line, pick_line};
    half_a[8*3 +: 48] = drs_header;
    half_a[8*9 +: 48] = ndr_header[0];
    half_a[8*16 +: 512] = data;
    half_a[8*80 +: 8] = {5'b00000, ndr_present[2], 1'b0, ndr_present[1]};
    half_a[8*81 +: 48] = ndr_header[1];
    half_a[8*87 +: 48] = ndr_header[2];
    half_a[8*96 +: 8] = {7'b0000000, ndr_present[3]};
    half_a[8*97 +: 48] = ndr_header[3];
  end

  // HALF B
  always_comb begin
    half_b = '0;
    half_b[8*6 +: 8] = {6'b000000, pick_line, pick_line};
    half_b[8*7 +: 48] = drs_header;
    half_b[8*18 +: 512] = data;
    half_b[8*82 +: 8] = {5'b00000, ndr_present[1], 1'b0, ndr_present[0]};
    half_b[8*83 +: 48] = ndr_header[0];
    half_b[8*89 +: 48] = ndr_header[1];
    half_b[8*98 +: 8] = {5'b00000, ndr_present[3], 1'b0, ndr_present[2]};
    half_b[8*99 +: 48] = ndr_header[2];
    half_b[8*105 +: 48] = ndr_header[3];
    half_b[8*114 +: 16] = flit_credit_q;
  end

  // REPLAYED HALF
  // The CRC and check bytes read back from the replay buffer are computed
  // again at stage C.
  logic unused_replay_check;

  assign unused_replay_check = ^replay_half[1023:HELD_BITS];

  always_comb begin
    replayed = replay_half[HELD_BITS-1:0];
    if (!replay_second) begin
      replayed[0 +: 16] = replay_header;
    end
  end

  always_comb begin
    if (replay_valid) begin
      b_next = replayed;
    end else if (pick_second) begin
      b_next = half_b;
    end else begin
      b_next = half_a;
    end
  end

  // STAGE B REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid_q <= 1'b0;
      b_second_q <= 1'b0;
      b_replayed_q <= 1'b0;
    end else begin
      b_valid_q <= replay_valid || pick_valid;
      b_second_q <= replay_valid ? replay_second : pick_second;
      b_replayed_q <= replay_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_valid || pick_valid) begin
      b_seq_q <= replay_valid ? replay_seq : flit_seq_q;
      b_half_q <= b_next;
    end
  end

  assign stage_b_valid = b_valid_q;
  assign stage_b_second = b_second_q;
  assign stage_b_half = {48'd0, b_half_q};

  // STAGE C
  // The CRC goes most significant byte first, at bytes 122 to 127 of half A
  // and 116 to 121 of half B, where the check bytes then fill 122 to 127.
  always_comb begin
    for (int m = 0; m < 6; m++) begin
      crc_field[8*m +: 8] = crc[8*(5-m) +: 8];
    end
  end

  always_comb begin
    c_next = {48'd0, b_half_q};
    if (b_second_q) begin
      c_next[8*116 +: 48] = crc_field;
      c_next[8*122 +: 48] = check;
    end else begin
      c_next[8*122 +: 48] = crc_field;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid_q <= 1'b0;
      c_second_q <= 1'b0;
      c_replayed_q <= 1'b0;
    end else begin
      c_valid_q <= b_valid_q;
      c_second_q <= b_second_q;
      c_replayed_q <= b_replayed_q;
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid_q) begin
      c_seq_q <= b_seq_q;
      c_half_q <= c_next;
    end
  end

  // The stage C flops reset on the first gated edge of a reset, which the FIFO
  // and replay macros also see, so the write is cut by the reset directly.
  assign write_valid = c_valid_q && rst_n;
  assign write_second = c_second_q;
  assign write_replayed = c_replayed_q;
  assign write_seq = c_seq_q;
  assign write_half = c_half_q;

  assign busy = b_valid_q || c_valid_q;

endmodule
