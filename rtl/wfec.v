`include "wfec_defs.vh"

module wfec (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          test_mode,
  input  wire          scan_en,
  input  wire [15:0]   scan_in,
  output wire [15:0]   scan_out,

  input  wire          rx_valid,
  input  wire          rx_sop,
  input  wire          rx_eop,
  input  wire [767:0]  rx_data,

  output wire          rr_valid,
  input  wire          rr_ready,
  output wire [63:0]   rr_data,

  output wire          eg_valid,
  input  wire          eg_ready,
  output wire          eg_sop,
  output wire          eg_eop,
  output wire [767:0]  eg_data,

  input  wire          reg_clk,
  input  wire          reg_rst_n,
  input  wire          reg_req,
  input  wire          reg_write,
  input  wire [15:0]   reg_addr,
  input  wire [31:0]   reg_wdata,
  output wire          reg_ack,
  output wire [31:0]   reg_rdata
);

endmodule
