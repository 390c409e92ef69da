// Line-rate clock: pclk divider, glitch-free rate mux and forwarded clock.
module fpk_txclk (
  input  logic pclk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic tx_rst_n,
  input  logic rate_request,     // level handshake from cfg_clk
  input  logic rate_value,       // held by the requester, 1 selects pclk/2
  output logic rate_acknowledge, // pclk domain
  output logic rate_slow,        // pclk_div2 domain, slow branch running
  output logic tx_clk,
  output logic pipe_tx_clk
);

  logic pclk_root;
  logic pclk_rst_n;
  logic [1:0] reset_delay_q;
  logic logic_rst_n;
  logic divider_q;
  logic divider_clock;
  logic pclk_div2;
  logic request_sync;
  logic rate_target_q;
  logic fast_enable_q;
  logic slow_enable_q;
  logic fast_gated;
  logic slow_gated;
  logic tx_clk_mux;

  // TEST MUX AND RESET
  fpk_clock_mux u_test_mux (
    .clk0    (pclk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (pclk_root)
  );

  fpk_reset_sync u_reset_sync (
    .clk        (pclk_root),
    .rst_n      (tx_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (pclk_rst_n)
  );

  // The divider leaves reset two cycles before the rest, so that the
  // slow-branch enable sees a divided edge while it is still in reset.
  always_ff @(posedge pclk_root) begin
    reset_delay_q <= {reset_delay_q[0], pclk_rst_n};
  end

  assign logic_rst_n = reset_delay_q[1];

  // DIVIDER
  always_ff @(posedge pclk_root) begin
    if (!pclk_rst_n) begin
      divider_q <= 1'b0;
    end else begin
      divider_q <= ~divider_q;
    end
  end

  // In scan mode the divided branch is clocked by scan_clk like the rest.
  fpk_clock_mux u_divider_test_mux (
    .clk0    (divider_q),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (divider_clock)
  );

  fpk_clock_buffer u_divider_buffer (
    .clk_in  (divider_clock),
    .clk_out (pclk_div2)
  );

  // RATE LOAD
  fpk_sync u_request_sync (
    .clk      (pclk_root),
    .async_in (rate_request),
    .sync_out (request_sync)
  );

  always_ff @(posedge pclk_root) begin
    if (!logic_rst_n) begin
      rate_target_q    <= 1'b0;
      rate_acknowledge <= 1'b0;
    end else begin
      rate_acknowledge <= request_sync;
      if (request_sync && !rate_acknowledge) begin
        rate_target_q <= rate_value;
      end
    end
  end

  // GLITCH-FREE RATE MUX
  // Each branch enables only after the other has stopped, and the gates
  // latch their enables in the low phase, so no pulse is cut short.
  always_ff @(posedge pclk_root) begin
    if (!logic_rst_n) begin
      fast_enable_q <= 1'b1;
    end else begin
      fast_enable_q <= !rate_target_q && !slow_enable_q;
    end
  end

  always_ff @(posedge pclk_div2) begin
    if (!logic_rst_n) begin
      slow_enable_q <= 1'b0;
    end else begin
      slow_enable_q <= rate_target_q && !fast_enable_q;
    end
  end

  fpk_clock_gate u_fast_gate (
    .clk         (pclk_root),
    .enable      (fast_enable_q),
    .test_enable (scan_mode),
    .gated_clk   (fast_gated)
  );

  fpk_clock_gate u_slow_gate (
    .clk         (pclk_div2),
    .enable      (slow_enable_q && logic_rst_n && !scan_mode),
    .test_enable (1'b0),
    .gated_clk   (slow_gated)
  );

  fpk_clock_or u_rate_mux (
    .clk0    (fast_gated),
    .clk1    (slow_gated),
    .clk_out (tx_clk_mux)
  );

  assign tx_clk    = tx_clk_mux;
  // The slow enable takes its reset only on the first divided edge, so the
  // rate output is held at 64 GT/s until the rest of the logic leaves reset.
  assign rate_slow = slow_enable_q && logic_rst_n;

  // FORWARDED CLOCK
  fpk_clock_buffer u_forward_buffer (
    .clk_in  (tx_clk_mux),
    .clk_out (pipe_tx_clk)
  );

endmodule
