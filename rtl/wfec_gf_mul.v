// GF(2^8) multiplier for the field polynomial 0x11D
module wfec_gf_mul (
  input  wire [7:0] a,
  input  wire [7:0] b,
  output reg  [7:0] product
);

  // x^14 down to x^8 reduced by the field polynomial
  localparam [55:0] FOLD = {8'h13, 8'h87, 8'hcd, 8'he8, 8'h74, 8'h3a, 8'h1d};

  reg [14:0] wide;
  integer    i;

  always @* begin
    // Carry-less product
    wide = 15'd0;
    for (i = 0; i < 8; i = i + 1)
      wide = wide ^ ({7'd0, a & {8{b[i]}}} << i);

    // Fold the high terms back
    product = wide[7:0];
    for (i = 8; i < 15; i = i + 1)
      product = product ^ (FOLD[8*(i-8) +: 8] & {8{wide[i]}});
  end

endmodule
