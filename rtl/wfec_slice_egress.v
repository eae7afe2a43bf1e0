// Egress output registers, one quarter beat per cycle for each release
module wfec_slice_egress (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,

  input  wire [4:1]   release_phase,
  input  wire [191:0] read_a_hi,
  input  wire [191:0] read_a_lo,
  input  wire [191:0] read_b_hi,
  input  wire [191:0] read_b_lo,

  output wire         egr_valid,
  output wire [1:0]   egr_beat,
  output wire [191:0] egr_data
);

  reg         valid_q;
  reg [1:0]   beat_q;
  reg [191:0] data_q;
  reg [191:0] odd_beat;

  // Valid and beat number
  always @(posedge clk) begin
    if (!rst_n)
      valid_q <= 1'b0;
    else
      valid_q <= |release_phase;
  end

  always @(posedge clk) begin
    beat_q <= {release_phase[3] | release_phase[4], release_phase[2] | release_phase[4]};
  end

  // Beat 1 or 3 waits one cycle behind its even partner
  wire odd_clk;

  wfec_icg u_odd_gate (
    .clk        (clk),
    .enable     (release_phase[1] | release_phase[3] | ~rst_n),
    .test_enable(test_mode),
    .gated_clk  (odd_clk)
  );

  always @(posedge odd_clk) begin
    odd_beat <= release_phase[3] ? read_b_hi : read_a_hi;
  end

  // Output data
  wire data_clk;

  wfec_icg u_data_gate (
    .clk        (clk),
    .enable     ((|release_phase) | ~rst_n),
    .test_enable(test_mode),
    .gated_clk  (data_clk)
  );

  always @(posedge data_clk) begin
    if (release_phase[1])
      data_q <= read_a_lo;
    else if (release_phase[3])
      data_q <= read_b_lo;
    else
      data_q <= odd_beat;
  end

  assign egr_valid = valid_q;
  assign egr_beat  = beat_q;
  assign egr_data  = data_q;

endmodule
