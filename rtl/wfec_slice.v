`include "wfec_defs.vh"

module wfec_slice (
  input  wire                     clk,
  input  wire                     rst_n,
  input  wire                     test_mode,
  input  wire                     scan_en,
  input  wire [2:0]               scan_in,
  output wire [2:0]               scan_out,

  input  wire                     ing_valid,
  input  wire [1:0]               ing_beat,
  input  wire [7:0]               ing_slot,
  input  wire                     ing_write,
  input  wire [191:0]             ing_data,

  input  wire                     cmd_valid,
  input  wire [1:0]               cmd_op,
  input  wire [7:0]               cmd_slot,
  input  wire                     cmd_first,
  input  wire [`WFEC_ACC_W-1:0]   cmd_acc,
  input  wire [8*`WFEC_ACC-1:0]   cmd_coef,

  output wire                     done_valid,
  output wire [1:0]               done_op,
  output wire [7:0]               done_slot,
  output wire                     done_idle,

  output wire                     egr_valid,
  output wire [1:0]               egr_beat,
  output wire [191:0]             egr_data
);

endmodule
