`ifndef WFEC_DEFS_VH
`define WFEC_DEFS_VH

// Recovery accumulators per slice, may be 1 to 4
`define WFEC_ACC 2
// Width of an accumulator index
`define WFEC_ACC_W 1

// Slice command queue depth and egress buffer credits in beats
`define WFEC_CMD_DEPTH 4
`define WFEC_EG_CREDITS 12

// Slice command codes
`define WFEC_OP_RELEASE 2'd0
`define WFEC_OP_ACCUM   2'd1
`define WFEC_OP_WRBACK  2'd2

// Arrival kinds
`define WFEC_ARR_GOOD    3'd0
`define WFEC_ARR_CRC     3'd1
`define WFEC_ARR_FRAME   3'd2
`define WFEC_ARR_BEHIND  3'd3
`define WFEC_ARR_HELD    3'd4
`define WFEC_ARR_AHEAD   3'd5

// Slot map operations
`define WFEC_WIN_NONE    2'd0
`define WFEC_WIN_CLEAR   2'd1
`define WFEC_WIN_RESERVE 2'd2
`define WFEC_WIN_MARK    2'd3

`endif
