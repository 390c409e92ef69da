// Reset synchronizer: asynchronous assertion, release after two edges.
module fpk_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // The tester drives the reset pin directly in scan mode. A cell mux keeps
  // the raw reset off the functional timing arcs.
  fpk_clock_mux u_bypass (
    .clk0    (stage2_q),
    .clk1    (rst_n),
    .select  (scan_mode),
    .clk_out (rst_sync_n)
  );

endmodule
