`include "wfec_defs.vh"

module wfec_ctrl (
  input  wire                     clk,
  input  wire                     rst_n,
  input  wire                     test_mode,
  input  wire                     scan_en,
  input  wire [1:0]               scan_in,
  output wire [1:0]               scan_out,

  input  wire                     arr_valid,
  input  wire [2:0]               arr_kind,
  input  wire [31:0]              arr_header,

  output wire                     cmd_valid,
  output wire [1:0]               cmd_op,
  output wire [7:0]               cmd_slot,
  output wire                     cmd_first,
  output wire [`WFEC_ACC_W-1:0]   cmd_acc,
  output wire [8*`WFEC_ACC-1:0]   cmd_coef,

  input  wire [3:0]               done_valid,
  input  wire [7:0]               done_op,
  input  wire [31:0]              done_slot,

  output wire                     rel_valid,
  output wire [31:0]              rel_header,
  output wire [1:0]               rel_status,

  input  wire                     crd_valid,

  output wire                     win_valid,
  output wire [11:0]              win_base,
  output wire [1:0]               win_op,
  output wire [3:0]               win_block,
  output wire [15:0]              win_mask,

  output wire                     req_valid,
  output wire [27:0]              req_data,
  input  wire                     req_ready,

  input  wire                     cfg_valid,
  input  wire                     cfg_write,
  input  wire [15:0]              cfg_addr,
  input  wire [31:0]              cfg_wdata,
  output wire                     sts_valid,
  output wire [31:0]              sts_rdata,
  output wire                     sts_active
);

endmodule
