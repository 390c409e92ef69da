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

endmodule
