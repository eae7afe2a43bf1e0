// Ingress input registers and the register that holds beat 0 or 2 for its pair
module wfec_slice_ingress (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,

  input  wire         ing_valid,
  input  wire [1:0]   ing_beat,
  input  wire [7:0]   ing_slot,
  input  wire         ing_write,
  input  wire [191:0] ing_data,

  output wire         busy,
  output wire         write_a,
  output wire         write_b,
  output wire [7:0]   slot,
  output wire [191:0] pair_hi,
  output wire [191:0] pair_lo
);

  reg         valid_q;
  reg [1:0]   beat_q;
  reg [7:0]   slot_q;
  reg         write_q;
  reg [191:0] data_q;
  reg [191:0] even_beat;

  // Input registers
  always @(posedge clk) begin
    if (!rst_n)
      valid_q <= 1'b0;
    else
      valid_q <= ing_valid;
  end

  always @(posedge clk) begin
    beat_q  <= ing_beat;
    slot_q  <= ing_slot;
    write_q <= ing_write;
    data_q  <= ing_data;
  end

  // Even beat waits one cycle for its partner
  wire even_enable = valid_q & ~beat_q[0];
  wire even_clk;

  wfec_icg u_even_gate (
    .clk        (clk),
    .enable     (even_enable | ~rst_n),
    .test_enable(test_mode),
    .gated_clk  (even_clk)
  );

  always @(posedge even_clk) begin
    even_beat <= data_q;
  end

  // Bank writes, in the cycle the odd beat sits in the input register
  assign write_a = valid_q & write_q & (beat_q == 2'd1);
  assign write_b = valid_q & write_q & (beat_q == 2'd3);

  assign busy    = valid_q;
  assign slot    = slot_q;
  assign pair_hi = data_q;
  assign pair_lo = even_beat;

endmodule
