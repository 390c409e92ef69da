// PIPE TX output register with idle flit insertion.
module fpk_pipe_tx (
  input  logic          tx_clk,
  input  logic          tx_rst_n,
  input  logic          rate_slow,
  input  logic          flit_available,
  output logic          read_enable,
  output logic          read_second,
  input  logic [1023:0] read_half,
  output logic [1023:0] pipe_tx_data,
  output logic          pipe_tx_start,
  output logic          pipe_tx_rate
);

  // IDLE FLIT
  localparam logic [47:0] CRC_POLY = 48'h42F0_E1EB_A9EA;

  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] term;
    product = 8'd0;
    term    = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ term;
      end
      term = term[7] ? ((term << 1) ^ 8'h1D) : (term << 1);
    end
    gf_multiply = product;
  endfunction

  // Flit bytes 0-1 and every slot are zero in the idle flit, so each CRC
  // runs over zero bytes and only the CRC bytes feed the check bytes.
  function automatic logic [47:0] zero_crc(input int bytes);
    logic [47:0] remainder;
    remainder = {48{1'b1}};
    for (int i = 0; i < 8 * bytes; i++) begin
      remainder = remainder[47] ? ((remainder << 1) ^ CRC_POLY) : (remainder << 1);
    end
    zero_crc = remainder;
  endfunction

  function automatic logic [2047:0] idle_flit();
    logic [7:0]  flit [256];
    logic [47:0] crc_a;
    logic [47:0] crc_b;
    logic [7:0]  check1;
    logic [7:0]  check0;
    logic [7:0]  feedback;
    logic [2047:0] lanes;
    for (int i = 0; i < 256; i++) begin
      flit[i] = 8'd0;
    end

    // CRC bytes, most significant first
    crc_a = zero_crc(122);
    crc_b = zero_crc(116);
    for (int k = 0; k < 6; k++) begin
      flit[122 + k] = crc_a[47 - 8*k -: 8];
      flit[244 + k] = crc_b[47 - 8*k -: 8];
    end

    // check bytes of the three codewords, x^2 m(x) mod (x^2 + 3x + 2)
    for (int c = 0; c < 3; c++) begin
      check1 = 8'd0;
      check0 = 8'd0;
      for (int i = c; i < 250; i += 3) begin
        feedback = flit[i] ^ check1;
        check1   = check0 ^ gf_multiply(feedback, 8'h03);
        check0   = gf_multiply(feedback, 8'h02);
      end
      flit[250 + (c + 2) % 3] = check1;
      flit[253 + (c + 2) % 3] = check0;
    end

    // half A in bits 1023:0 and half B above, each in lane order
    lanes = '0;
    for (int i = 0; i < 256; i++) begin
      lanes[1024*(i/128) + 64*(i%16) + 8*((i%128)/16) +: 8] = flit[i];
    end
    idle_flit = lanes;
  endfunction

  localparam logic [2047:0] IDLE_FLIT = idle_flit();
  localparam logic [1023:0] IDLE_A    = IDLE_FLIT[1023:0];
  localparam logic [1023:0] IDLE_B    = IDLE_FLIT[2047:1024];

  // FLIT SEQUENCE
  // phase_q is high in the half B cycle of the flit being read, and the
  // output register then takes half A. It leaves reset high with no read
  // behind it, so the first flit after reset is idle. The read pointer
  // never depends on tx_rst_n directly, because its assertion is
  // asynchronous.
  logic phase_q;
  logic fifo_read_q;

  assign read_enable = phase_q ? fifo_read_q : flit_available;
  assign read_second = phase_q;

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      phase_q     <= 1'b1;
      fifo_read_q <= 1'b0;
    end else begin
      phase_q     <= !phase_q;
      fifo_read_q <= read_enable;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      pipe_tx_data  <= '0;
      pipe_tx_start <= 1'b0;
      pipe_tx_rate  <= 1'b0;
    end else begin
      if (fifo_read_q) begin
        pipe_tx_data <= read_half;
      end else if (phase_q) begin
        pipe_tx_data <= IDLE_A;
      end else begin
        pipe_tx_data <= IDLE_B;
      end
      pipe_tx_start <= phase_q;
      pipe_tx_rate  <= rate_slow;
    end
  end

endmodule
