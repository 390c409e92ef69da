// Check bytes of the three interleaved Reed-Solomon codewords.
module fpk_fec (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          advance,     // stage C takes a half this cycle
  input  logic          second_half,
  input  logic [1023:0] half,        // stage B half, CRC and check fields ignored
  output logic [47:0]   check        // check[8k+7:8k] is flit byte 250+k
);

  // The check bytes are linear in the half, so half A's share is kept in a
  // register and half B's is added when it passes. Both halves use the CRC
  // unit's 122-byte window, with the CRC bytes at window bytes 122 to 127.
  // Their share is folded in through the CRC's own linear map, so no XOR tree
  // here waits for the CRC.
  //
  // The tree gives, for each window byte class w mod 3, the remainder of that
  // class as if the window ended the codeword. Half B's classes are its
  // codewords shifted by two (flit byte w + 122). Half A's class c is codeword
  // c, still to be multiplied by x to the number of codeword c bytes in half B,
  // which is done after the register.
  localparam int WINDOW_BYTES = 122;
  localparam int OFFSET_BYTES = 6;
  localparam int WINDOW_BITS = 8 * WINDOW_BYTES;
  localparam int OFFSET_BITS = 8 * OFFSET_BYTES;
  localparam int LAST_BYTE = WINDOW_BYTES + 5;
  localparam int HALF_B_FIRST = 128;
  localparam int DATA_LAST = 249;
  localparam logic [47:0] GENERATOR = 48'h42F0_E1EB_A9EA;

  // CRC REGISTER STEP
  function automatic logic [47:0] crc_step(logic [47:0] state, logic data);
    logic feedback;
    feedback = state[47] ^ data;
    return {state[46:0], 1'b0} ^ (feedback ? GENERATOR : 48'd0);
  endfunction

  function automatic logic [47:0] preset_after(int bits);
    logic [47:0] state;
    state = '1;
    for (int step = 0; step < bits; step++) begin
      state = crc_step(state, 1'b0);
    end
    return state;
  endfunction

  // GF(2^8) ARITHMETIC
  function automatic logic [7:0] gf_multiply(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product ^= shifted;
      end
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  // Polynomials a x + b modulo g(x) = x^2 + 3x + 2 are held as {a, b}.
  function automatic logic [15:0] mod_multiply(logic [15:0] p, logic [15:0] q);
    logic [7:0] square;
    logic [7:0] high;
    logic [7:0] low;
    square = gf_multiply(p[15:8], q[15:8]);
    high = gf_multiply(square, 8'h03) ^ gf_multiply(p[15:8], q[7:0]) ^ gf_multiply(p[7:0], q[15:8]);
    low = gf_multiply(square, 8'h02) ^ gf_multiply(p[7:0], q[7:0]);
    return {high, low};
  endfunction

  localparam int MAX_EXPONENT = 48;

  function automatic logic [MAX_EXPONENT-1:0][15:0] x_powers();
    logic [MAX_EXPONENT-1:0][15:0] powers;
    powers[0] = 16'h0001;
    for (int exponent = 1; exponent < MAX_EXPONENT; exponent++) begin
      powers[exponent] = mod_multiply(powers[exponent-1], 16'h0100);
    end
    return powers;
  endfunction

  localparam logic [MAX_EXPONENT-1:0][15:0] X_POWERS = x_powers();

  // CLASS REMAINDER OF ONE WINDOW BIT
  // Class c of the remainder vector is {p1, p0} at bits 16c+15:16c.
  function automatic logic [47:0] bit_share(int window_byte, int bit_index);
    logic [15:0] power;
    logic [7:0] value;
    logic [47:0] share;
    power = X_POWERS[2 + (LAST_BYTE - window_byte) / 3];
    value = 8'(1 << bit_index);
    share = '0;
    share[16 * (window_byte % 3) +: 16] = {gf_multiply(value, power[15:8]), gf_multiply(value, power[7:0])};
    return share;
  endfunction

  // WINDOW BITS FEEDING ONE CLASS REMAINDER BIT, CRC SHARE INCLUDED
  function automatic logic [WINDOW_BITS-1:0] remainder_row(int remainder_bit);
    logic [47:0] crc_mask;
    logic [47:0] column;
    logic [47:0] share;
    logic [WINDOW_BITS-1:0] row;
    int window_bit;
    for (int crc_bit = 0; crc_bit < 48; crc_bit++) begin
      share = bit_share(LAST_BYTE - crc_bit / 8, crc_bit % 8);
      crc_mask[crc_bit] = share[remainder_bit];
    end
    column = GENERATOR;
    row = '0;
    for (int position = WINDOW_BITS - 1; position >= 0; position--) begin
      window_bit = 8 * (position / 8) + 7 - position % 8;
      row[window_bit] = ^(column & crc_mask);
      if ((window_bit / 8) % 3 == remainder_bit / 16) begin
        share = bit_share(window_bit / 8, window_bit % 8);
        row[window_bit] ^= share[remainder_bit];
      end
      column = crc_step(column, 1'b0);
    end
    return row;
  endfunction

  // CRC PRESET SHARE OF ONE HALF
  function automatic logic [47:0] preset_share(int bits);
    logic [47:0] preset;
    logic [47:0] share;
    preset = preset_after(bits);
    share = '0;
    for (int crc_bit = 0; crc_bit < 48; crc_bit++) begin
      if (preset[crc_bit]) begin
        share ^= bit_share(LAST_BYTE - crc_bit / 8, crc_bit % 8);
      end
    end
    return share;
  endfunction

  // CLASS REMAINDERS TO CHECK BYTES
  // Codeword c has p1 at flit byte 250 + (c+2) mod 3 and p0 three bytes on.
  function automatic logic [47:0] place_codeword(int codeword, logic [15:0] remainder);
    logic [47:0] placed;
    placed = '0;
    placed[8 * ((codeword + 2) % 3) +: 8] = remainder[15:8];
    placed[8 * ((codeword + 2) % 3 + 3) +: 8] = remainder[7:0];
    return placed;
  endfunction

  function automatic logic [47:0] check_of_b(logic [47:0] remainders);
    logic [47:0] placed;
    placed = '0;
    for (int class_index = 0; class_index < 3; class_index++) begin
      placed ^= place_codeword((class_index + HALF_B_FIRST - OFFSET_BYTES) % 3, remainders[16 * class_index +: 16]);
    end
    return placed;
  endfunction

  function automatic logic [47:0] check_of_a(logic [47:0] remainders);
    logic [47:0] placed;
    int later_bytes;
    placed = '0;
    for (int codeword = 0; codeword < 3; codeword++) begin
      later_bytes = 0;
      for (int flit_byte = HALF_B_FIRST; flit_byte <= DATA_LAST; flit_byte++) begin
        if (flit_byte % 3 == codeword) begin
          later_bytes++;
        end
      end
      placed ^= place_codeword(codeword, mod_multiply(remainders[16 * codeword +: 16], X_POWERS[later_bytes]));
    end
    return placed;
  endfunction

  // CHECK BYTE MATRICES AND CONSTANT
  function automatic logic [47:0][47:0] check_rows(logic half_a);
    logic [47:0] column;
    logic [47:0][47:0] rows;
    for (int remainder_bit = 0; remainder_bit < 48; remainder_bit++) begin
      column = half_a ? check_of_a(48'd1 << remainder_bit) : check_of_b(48'd1 << remainder_bit);
      for (int check_bit = 0; check_bit < 48; check_bit++) begin
        rows[check_bit][remainder_bit] = column[check_bit];
      end
    end
    return rows;
  endfunction

  localparam logic [47:0][47:0] CHECK_ROWS_A = check_rows(1'b1);
  localparam logic [47:0][47:0] CHECK_ROWS_B = check_rows(1'b0);
  localparam logic [47:0] CHECK_PRESET = check_of_a(preset_share(WINDOW_BITS)) ^ check_of_b(preset_share(WINDOW_BITS - OFFSET_BITS));

  // MESSAGE WINDOW
  logic [WINDOW_BITS-1:0] window;

  assign window[OFFSET_BITS-1:0] = second_half ? '0 : half[OFFSET_BITS-1:0];
  assign window[WINDOW_BITS-1:OFFSET_BITS] = second_half ? half[WINDOW_BITS-OFFSET_BITS-1:0] : half[WINDOW_BITS-1:OFFSET_BITS];

  // The CRC and check fields of the half are not covered.
  logic unused_fields;

  assign unused_fields = ^half[1023:WINDOW_BITS];

  // CLASS REMAINDER TREES
  logic [47:0] remainders;

  for (genvar remainder_bit = 0; remainder_bit < 48; remainder_bit++) begin : g_remainder
    localparam logic [WINDOW_BITS-1:0] ROW = remainder_row(remainder_bit);
    assign remainders[remainder_bit] = ^(window & ROW);
  end

  // HALF A SHARE
  logic [47:0] half_a_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_a_q <= '0;
    end else if (advance && !second_half) begin
      half_a_q <= remainders;
    end
  end

  // CHECK BYTES
  for (genvar check_bit = 0; check_bit < 48; check_bit++) begin : g_check
    assign check[check_bit] = (^(half_a_q & CHECK_ROWS_A[check_bit])) ^ (^(remainders & CHECK_ROWS_B[check_bit])) ^ CHECK_PRESET[check_bit];
  end

endmodule
