`include "wfec_defs.vh"

// Window base and slot map.
// Good and reserved are only ever read together, so one bit per slot holds
// their union (taken). The win_ inputs are registered first, and the op in
// that register acts on the map at the end of the cycle. Each read names its
// slot a cycle early and sees the map after the op of the cycle it is used in,
// and a good arrival set in the same cycle lands after that op.
module wfec_slot_map (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,

  input  wire        win_valid,
  input  wire [11:0] win_base,
  input  wire [1:0]  win_op,
  input  wire [3:0]  win_block,
  input  wire [15:0] win_mask,

  output reg         base_valid,
  output reg  [11:0] base,

  input  wire [7:0]  next_slot_a,
  output wire        taken_a,
  input  wire [7:0]  next_slot_b,
  output wire        taken_b,

  input  wire        set_active,
  input  wire        set_valid,
  input  wire [7:0]  set_slot
);

  // Control's outputs
  reg [1:0]  op;
  reg [3:0]  op_block;
  reg [15:0] op_mask;

  always @(posedge clk) begin
    if (!rst_n) begin
      base_valid <= 1'b0;
      op         <= `WFEC_WIN_NONE;
    end else begin
      base_valid <= win_valid;
      op         <= win_op;
    end
  end

  always @(posedge clk) begin
    base     <= win_base;
    op_block <= win_block;
    op_mask  <= win_mask;
  end

  // Map after this cycle's op
  wire op_clear = (op == `WFEC_WIN_CLEAR);
  wire op_set   = (op == `WFEC_WIN_RESERVE) || (op == `WFEC_WIN_MARK);

  reg  [255:0] taken;
  wire [255:0] after_op;

  genvar s;
  generate
    for (s = 0; s < 256; s = s + 1) begin : g_slot
      localparam [7:0] SLOT = s;
      wire hit = (op_block == SLOT[7:4]) && op_mask[SLOT[3:0]];
      assign after_op[s] = (hit && op_clear) ? 1'b0 : ((hit && op_set) ? 1'b1 : taken[s]);
    end
  endgenerate

  // Reads, one cycle ahead of their use so that the 256-way choice is off the
  // decision and judging paths. The map a cycle later is the map after this
  // cycle's op plus this cycle's good arrival, and the next op is applied to
  // the one bit read. Complete packets are judged at least four cycles apart,
  // so read b never needs the good arrival.
  reg       ahead_a;
  reg       ahead_b;
  reg [7:0] slot_a;
  reg [7:0] slot_b;

  always @(posedge clk) begin
    ahead_a <= after_op[next_slot_a] | (set_valid && (set_slot == next_slot_a));
    ahead_b <= after_op[next_slot_b];
    slot_a  <= next_slot_a;
    slot_b  <= next_slot_b;
  end

  wire hit_a = (op_block == slot_a[7:4]) && op_mask[slot_a[3:0]];
  wire hit_b = (op_block == slot_b[7:4]) && op_mask[slot_b[3:0]];

  assign taken_a = (hit_a && op_clear) ? 1'b0 : ((hit_a && op_set) ? 1'b1 : ahead_a);
  assign taken_b = (hit_b && op_clear) ? 1'b0 : ((hit_b && op_set) ? 1'b1 : ahead_b);

  // Map update, gated while nothing can change it
  wire map_clk;

  wfec_icg u_gate_map (
    .clk        (clk),
    .enable     (op_clear | op_set | set_active | !rst_n),
    .test_enable(test_mode),
    .gated_clk  (map_clk)
  );

  integer i;

  always @(posedge map_clk) begin
    if (!rst_n) begin
      taken <= 256'b0;
    end else begin
      for (i = 0; i < 256; i = i + 1)
        taken[i] <= after_op[i] | (set_valid && (set_slot == i[7:0]));
    end
  end

endmodule
