// Register file behind the request/acknowledge port.
module fpk_regs (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // RATE LOAD TO PCLK
  output logic        rate_request,
  output logic        rate_value,
  input  logic        rate_acknowledge,
  input  logic        rate_active,      // tx_clk domain level

  // STATUS READ FROM CORE
  output logic        status_request,
  output logic [3:0]  status_address,
  input  logic        status_acknowledge,
  input  logic [31:0] status_data
);

  localparam logic [31:0] ID_VALUE = 32'h4650_4B01;

  // SYNCHRONIZERS
  logic rate_acknowledge_sync;
  logic rate_active_sync;
  logic status_acknowledge_sync;

  fpk_sync u_rate_acknowledge_sync (
    .clk      (cfg_clk),
    .async_in (rate_acknowledge),
    .sync_out (rate_acknowledge_sync)
  );

  fpk_sync u_rate_active_sync (
    .clk      (cfg_clk),
    .async_in (rate_active),
    .sync_out (rate_active_sync)
  );

  fpk_sync u_status_acknowledge_sync (
    .clk      (cfg_clk),
    .async_in (status_acknowledge),
    .sync_out (status_acknowledge_sync)
  );

  // ADDRESS DECODE
  logic       word_in_range;
  logic [3:0] word;
  logic       select_id;
  logic       select_ctrl;
  logic       select_status;
  logic       select_core;

  assign word_in_range = (cfg_addr[11:6] == 6'd0);
  assign word          = cfg_addr[5:2];
  assign select_id     = word_in_range && (word == 4'd0);
  assign select_ctrl   = word_in_range && (word == 4'd1);
  assign select_status = word_in_range && (word == 4'd2);
  assign select_core   = word_in_range && (word >= 4'd4) && (word <= 4'd7);

  logic [31:0] local_data;

  always_comb begin
    local_data = 32'd0;
    if (select_id) begin
      local_data = ID_VALUE;
    end else if (select_ctrl) begin
      local_data = {31'd0, rate_value};
    end else if (select_status) begin
      local_data = {31'd0, rate_active_sync};
    end
  end

  // ACCESS SEQUENCE
  // A handshake is raised only after the acknowledge of the previous one
  // has fallen, which also covers a handshake cut by cfg_rst_n.
  typedef enum logic [1:0] {
    IDLE,
    RATE_LOAD,
    CORE_READ,
    DONE
  } state_t;

  state_t     state_q;
  logic       ack_q;
  logic [2:0] address_q;                // core words 4 to 7 only

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      state_q        <= IDLE;
      ack_q          <= 1'b0;
      cfg_rdata      <= 32'd0;
      rate_request   <= 1'b0;
      rate_value     <= 1'b0;
      status_request <= 1'b0;
    end else begin
      ack_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (cfg_req) begin
            if (cfg_we && select_ctrl) begin
              state_q <= RATE_LOAD;
            end else if (!cfg_we && select_core) begin
              state_q <= CORE_READ;
            end else begin
              state_q   <= DONE;
              ack_q     <= 1'b1;
              cfg_rdata <= cfg_we ? 32'd0 : local_data;
            end
          end
        end

        RATE_LOAD: begin
          if (!rate_request && !rate_acknowledge_sync) begin
            rate_request <= 1'b1;
            rate_value   <= cfg_wdata[0];
          end else if (rate_request && rate_acknowledge_sync) begin
            rate_request <= 1'b0;
            state_q      <= DONE;
            ack_q        <= 1'b1;
          end
        end

        CORE_READ: begin
          if (!status_request && !status_acknowledge_sync) begin
            status_request <= 1'b1;
          end else if (status_request && status_acknowledge_sync) begin
            status_request <= 1'b0;
            state_q        <= DONE;
            ack_q          <= 1'b1;
            cfg_rdata      <= status_data;
          end
        end

        default: begin
          if (!cfg_req) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // The status address has no reset: it is loaded with the request and
  // stays still until the next request, also across cfg_rst_n, while the
  // core may still be sampling it.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst_n && (state_q == CORE_READ) && !status_request && !status_acknowledge_sync) begin
      address_q <= word[2:0];
    end
  end

  assign status_address = {1'b0, address_q};
  assign cfg_ack        = ack_q && cfg_rst_n;

endmodule
