// Header pool: response headers in flops, ordered by an age matrix.
module fpk_pool #(
  parameter int POOL_ENTRIES = 32
) (
  input  logic                                       clk,
  input  logic                                       rst_n,

  // WRITE
  input  logic [POOL_ENTRIES-1:0]                    ndr_write,
  input  logic [47:0]                                ndr_write_header,
  input  logic [POOL_ENTRIES-1:0]                    drs_write,
  input  logic [47:0]                                drs_write_header,
  input  logic [6:0]                                 drs_write_line,

  // RELEASE
  input  logic [POOL_ENTRIES-1:0]                    release_entries,

  // ENTRIES
  output logic [POOL_ENTRIES-1:0]                    valid,
  output logic [POOL_ENTRIES-1:0]                    ndr_ready,
  output logic [POOL_ENTRIES-1:0]                    drs_ready,
  output logic [POOL_ENTRIES-1:0][POOL_ENTRIES-1:0]  older,   // older[j][i]: j arrived before i
  output logic [POOL_ENTRIES-1:0][47:0]              header,
  output logic [POOL_ENTRIES-1:0][6:0]               line
);

  logic [POOL_ENTRIES-1:0]        ndr_valid_q;
  logic [POOL_ENTRIES-1:0]        drs_valid_q;
  logic [POOL_ENTRIES-1:0][47:0]  header_q;
  logic [POOL_ENTRIES-1:0][6:0]   line_q;
  logic [POOL_ENTRIES-1:0]        write;

  assign write = ndr_write | drs_write;

  // VALID
  // Each type has its own valid flops, because the NDR ones start the
  // slot-choice loop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ndr_valid_q <= '0;
      drs_valid_q <= '0;
    end else begin
      ndr_valid_q <= (ndr_valid_q & ~release_entries) | ndr_write;
      drs_valid_q <= (drs_valid_q & ~release_entries) | drs_write;
    end
  end

  // CONTENTS
  always_ff @(posedge clk) begin
    for (int i = 0; i < POOL_ENTRIES; i++) begin
      if (ndr_write[i]) begin
        header_q[i] <= ndr_write_header;
      end
      if (drs_write[i]) begin
        header_q[i] <= drs_write_header;
        line_q[i] <= drs_write_line;
      end
    end
  end

  // AGE MATRIX
  // Only the upper triangle is stored and the lower one is its complement.
  // A newly written entry is younger than every other. An NDR and a DRS
  // written together are ordered NDR first, though the order between the
  // two types is never used.
  for (genvar i = 0; i < POOL_ENTRIES; i++) begin : g_row
    for (genvar j = 0; j < POOL_ENTRIES; j++) begin : g_column
      if (i < j) begin : g_stored
        logic older_q;

        always_ff @(posedge clk) begin
          if (write[i] && write[j]) begin
            older_q <= ndr_write[i];
          end else if (write[i]) begin
            older_q <= 1'b0;
          end else if (write[j]) begin
            older_q <= 1'b1;
          end
        end

        assign older[i][j] = older_q;
        assign older[j][i] = !older_q;
      end else if (i == j) begin : g_self
        assign older[i][j] = 1'b0;
      end
    end
  end

  assign valid = ndr_valid_q | drs_valid_q;
  assign ndr_ready = ndr_valid_q;
  assign drs_ready = drs_valid_q;
  assign header = header_q;
  assign line = line_q;

endmodule
