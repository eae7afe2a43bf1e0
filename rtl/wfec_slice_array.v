`include "wfec_defs.vh"

// Recovery array: every accumulator multiplies each quarter beat of a
// survivor by its own coefficient in GF(2^8) and adds it in. An accumulator
// holds its four beats in a ring that turns once per accumulate, so only the
// register at the tail takes new data and the beats are back in place when
// the command ends. Write-back reads beats 0 and 1 from the head of the ring
// and, two cycles later, beats 2 and 3 from its tail.
module wfec_slice_array (
  input  wire                       clk,
  input  wire                       rst_n,
  input  wire                       test_mode,

  input  wire                       start_first,
  input  wire [8*`WFEC_ACC-1:0]     start_coef,
  input  wire [5:1]                 accum_phase,
  input  wire [191:0]               read_a_hi,
  input  wire [191:0]               read_a_lo,
  input  wire [191:0]               read_b_hi,
  input  wire [191:0]               read_b_lo,

  input  wire [`WFEC_ACC_W-1:0]     write_a_acc,
  input  wire [`WFEC_ACC_W-1:0]     write_b_acc,
  output wire [191:0]               write_a_hi,
  output wire [191:0]               write_a_lo,
  output wire [191:0]               write_b_hi,
  output wire [191:0]               write_b_lo
);

  localparam ACC = `WFEC_ACC;

  // Coefficients of the head command
  // Loaded in every cycle without an enable. The matrices take them in the
  // cycle after an accumulate starts, and the next accumulate starts three
  // cycles later at the earliest.
  reg [8*ACC-1:0] coef_q;
  reg             first_q;

  always @(posedge clk) begin
    coef_q  <= start_coef;
    first_q <= start_first;
  end

  // Read registers
  reg [191:0] beat;
  reg [191:0] odd_beat;
  wire        beat_clk;
  wire        odd_clk;

  wfec_icg u_beat_gate (
    .clk        (clk),
    .enable     ((|accum_phase[4:1]) | ~rst_n),
    .test_enable(test_mode),
    .gated_clk  (beat_clk)
  );

  wfec_icg u_odd_gate (
    .clk        (clk),
    .enable     (accum_phase[1] | accum_phase[3] | ~rst_n),
    .test_enable(test_mode),
    .gated_clk  (odd_clk)
  );

  always @(posedge odd_clk) begin
    odd_beat <= accum_phase[3] ? read_b_hi : read_a_hi;
  end

  always @(posedge beat_clk) begin
    if (accum_phase[1])
      beat <= read_a_lo;
    else if (accum_phase[3])
      beat <= read_b_lo;
    else
      beat <= odd_beat;
  end

  // Multiplication matrices, loaded while beat 0 is read
  reg  first_m;
  wire matrix_clk;

  wfec_icg u_matrix_gate (
    .clk        (clk),
    .enable     (accum_phase[1] | ~rst_n),
    .test_enable(test_mode),
    .gated_clk  (matrix_clk)
  );

  always @(posedge matrix_clk) begin
    first_m <= first_q;
  end

  // Accumulators
  wire fold = |accum_phase[5:2];

  wire [191:0] ring_0 [0:ACC-1];
  wire [191:0] ring_1 [0:ACC-1];
  wire [191:0] ring_2 [0:ACC-1];
  wire [191:0] ring_3 [0:ACC-1];

  genvar a;
  genvar j;
  generate
    for (a = 0; a < ACC; a = a + 1) begin : g_acc
      // Columns c, c*x, ..., c*x^7, reduced by 0x11D
      wire [7:0] column [0:7];
      reg  [63:0] matrix;

      assign column[0] = coef_q[8*a +: 8];

      for (j = 1; j < 8; j = j + 1) begin : g_column
        assign column[j] = {column[j-1][6:0], 1'b0} ^ (column[j-1][7] ? 8'h1d : 8'h00);
      end

      always @(posedge matrix_clk) begin
        matrix <= {column[7], column[6], column[5], column[4], column[3], column[2], column[1], column[0]};
      end

      // Product of the beat, byte by byte
      reg [191:0] product;
      integer n;
      integer i;

      always @(*) begin
        for (n = 0; n < 24; n = n + 1) begin
          product[8*n +: 8] = 8'h00;
          for (i = 0; i < 8; i = i + 1)
            product[8*n +: 8] = product[8*n +: 8] ^ (matrix[8*i +: 8] & {8{beat[8*n + i]}});
        end
      end

      // Ring of the four beats
      reg  [191:0] stage_0;
      reg  [191:0] stage_1;
      reg  [191:0] stage_2;
      reg  [191:0] stage_3;
      wire         ring_clk;

      wfec_icg u_ring_gate (
        .clk        (clk),
        .enable     (fold | ~rst_n),
        .test_enable(test_mode),
        .gated_clk  (ring_clk)
      );

      always @(posedge ring_clk) begin
        stage_0 <= stage_1;
        stage_1 <= stage_2;
        stage_2 <= stage_3;
        stage_3 <= (first_m ? 192'd0 : stage_0) ^ product;
      end

      assign ring_0[a] = stage_0;
      assign ring_1[a] = stage_1;
      assign ring_2[a] = stage_2;
      assign ring_3[a] = stage_3;
    end
  endgenerate

  // Write-back data
  assign write_a_lo = ring_0[write_a_acc];
  assign write_a_hi = ring_1[write_a_acc];
  assign write_b_lo = ring_2[write_b_acc];
  assign write_b_hi = ring_3[write_b_acc];

endmodule
