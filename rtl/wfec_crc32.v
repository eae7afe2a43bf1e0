// CRC-32 over one 768-bit beat per cycle.
// We sum the data term of each beat into registered partial results, one per
// quarter beat, and fold them into the old state in the next cycle, so that
// neither XOR tree is too deep for the period. Each bit is the parity of a
// constant mask, which synthesis builds as a balanced tree. The state after a
// packet's last beat is ready two cycles after that beat is registered.
module wfec_crc32 (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         beat_valid,
  input  wire         beat_start,
  input  wire [767:0] beat_data,
  output wire         crc_ok
);

  localparam [31:0] POLY    = 32'hEDB88320;
  localparam [31:0] RESIDUE = 32'hDEBB20E3;

  // One step of the reflected register with a zero data bit
  function [31:0] shift_zero;
    input [31:0] state;
    begin
      shift_zero = (state >> 1) ^ (state[0] ? POLY : 32'h0);
    end
  endfunction

  // Data bits of a beat that reach one bit of the register, bit 0 first in
  function [767:0] data_mask;
    input [4:0] crc_bit;
    integer i;
    reg [31:0] column;
    begin
      column = POLY;
      for (i = 767; i >= 0; i = i - 1) begin
        data_mask[i] = column[crc_bit];
        column = shift_zero(column);
      end
    end
  endfunction

  // Register bits that reach one bit of the register after a whole beat
  function [31:0] state_mask;
    input [4:0] crc_bit;
    integer i;
    integer j;
    reg [31:0] column;
    begin
      for (j = 0; j < 32; j = j + 1) begin
        column = 32'h1 << j;
        for (i = 0; i < 768; i = i + 1)
          column = shift_zero(column);
        state_mask[j] = column[crc_bit];
      end
    end
  endfunction

  // All-ones start value carried over one beat
  function [31:0] start_value;
    input integer unused;
    integer i;
    begin
      start_value = 32'hFFFFFFFF;
      for (i = 0; i < 768; i = i + 1)
        start_value = shift_zero(start_value);
    end
  endfunction

  localparam [31:0] START = start_value(0);

  wire [127:0] data_term;
  wire [31:0]  state_term;
  reg  [31:0]  crc_state;
  reg  [127:0] partial;

  // One partial sum per quarter beat
  genvar b;
  genvar q;
  generate
    for (b = 0; b < 32; b = b + 1) begin : g_bit
      localparam [4:0]   BIT        = b;
      localparam [767:0] DATA_MASK  = data_mask(BIT);
      localparam [31:0]  STATE_MASK = state_mask(BIT);
      for (q = 0; q < 4; q = q + 1) begin : g_quarter
        assign data_term[32*q+b] = ^(beat_data[192*q+191:192*q] & DATA_MASK[192*q+191:192*q]);
      end
      assign state_term[b] = ^(crc_state & STATE_MASK);
    end
  endgenerate

  wire [31:0] partial_sum = partial[31:0] ^ partial[63:32] ^ partial[95:64] ^ partial[127:96];

  // Partial sums of the beat
  wire        partial_clk;
  reg         partial_valid;
  reg         partial_start;

  wfec_icg u_gate_partial (
    .clk        (clk),
    .enable     (beat_valid | !rst_n),
    .test_enable(test_mode),
    .gated_clk  (partial_clk)
  );

  always @(posedge partial_clk) begin
    partial_start <= beat_start;
    partial       <= data_term;
  end

  always @(posedge clk) begin
    if (!rst_n)
      partial_valid <= 1'b0;
    else
      partial_valid <= beat_valid;
  end

  // State update
  wire state_clk;

  wfec_icg u_gate_state (
    .clk        (clk),
    .enable     (partial_valid | !rst_n),
    .test_enable(test_mode),
    .gated_clk  (state_clk)
  );

  always @(posedge state_clk) begin
    if (partial_start)
      crc_state <= START ^ partial_sum;
    else
      crc_state <= state_term ^ partial_sum;
  end

  assign crc_ok = (crc_state == RESIDUE);

endmodule
