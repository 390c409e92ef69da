// CRC-48 of one half-flit.
module fpk_crc (
  input  logic [1023:0] half,        // stage B half, CRC field ignored
  input  logic          second_half, // half B: bytes 0 to 115 are covered
  output logic [47:0]   crc          // crc[47:40] is the first CRC byte
);

  // One XOR network serves both halves. Half B's 116 bytes are placed at the
  // end of half A's 122-byte window behind six zero bytes, which changes the
  // preset's contribution only, so each half adds its own constant.
  localparam int WINDOW_BYTES = 122;
  localparam int OFFSET_BYTES = 6;
  localparam int WINDOW_BITS = 8 * WINDOW_BYTES;
  localparam int OFFSET_BITS = 8 * OFFSET_BYTES;
  localparam logic [47:0] GENERATOR = 48'h42F0_E1EB_A9EA;

  // REGISTER STEP
  function automatic logic [47:0] crc_step(logic [47:0] state, logic data);
    logic feedback;
    feedback = state[47] ^ data;
    return {state[46:0], 1'b0} ^ (feedback ? GENERATOR : 48'd0);
  endfunction

  // PRESET AFTER A NUMBER OF MESSAGE BITS
  function automatic logic [47:0] preset_after(int bits);
    logic [47:0] state;
    state = '1;
    for (int step = 0; step < bits; step++) begin
      state = crc_step(state, 1'b0);
    end
    return state;
  endfunction

  // WINDOW BITS FEEDING ONE CRC BIT
  // Message bit p is window bit 8*(p/8) + 7 - p%8, since bytes enter MSB
  // first. A lone one as the last message bit leaves the generator, and each
  // earlier position is that column stepped once more.
  function automatic logic [WINDOW_BITS-1:0] crc_row(logic [5:0] crc_bit);
    logic [47:0] column;
    logic [WINDOW_BITS-1:0] row;
    column = GENERATOR;
    row = '0;
    for (int position = WINDOW_BITS - 1; position >= 0; position--) begin
      row[8 * (position / 8) + 7 - position % 8] = column[crc_bit];
      column = crc_step(column, 1'b0);
    end
    return row;
  endfunction

  localparam logic [47:0] PRESET_A = preset_after(WINDOW_BITS);
  localparam logic [47:0] PRESET_B = preset_after(WINDOW_BITS - OFFSET_BITS);
  localparam logic [47:0] PRESET_DIFFERENCE = PRESET_A ^ PRESET_B;

  // MESSAGE WINDOW
  logic [WINDOW_BITS-1:0] window;

  assign window[OFFSET_BITS-1:0] = second_half ? '0 : half[OFFSET_BITS-1:0];
  assign window[WINDOW_BITS-1:OFFSET_BITS] = second_half ? half[WINDOW_BITS-OFFSET_BITS-1:0] : half[WINDOW_BITS-1:OFFSET_BITS];

  // The CRC and check fields of the half are not covered.
  logic unused_fields;

  assign unused_fields = ^half[1023:WINDOW_BITS];

  // XOR TREES
  for (genvar crc_bit = 0; crc_bit < 48; crc_bit++) begin : g_bit
    localparam logic [WINDOW_BITS-1:0] ROW = crc_row(crc_bit);
    assign crc[crc_bit] = (^(window & ROW)) ^ PRESET_A[crc_bit] ^ (second_half & PRESET_DIFFERENCE[crc_bit]);
  end

endmodule
