`include "wfec_defs.vh"

// Recovery coefficients of one survivor packet for the rows of a pass. The
// first stage looks up the packet's weight in each parity row of K, and the
// second multiplies that column by the rows of the inverse. For a parity
// survivor the column is a unit vector, so the same product selects Inv[r][i].
module wfec_ctrl_coef (
  input  wire                   clk,
  input  wire [127:0]           inverse,
  input  wire [2:0]             count,
  input  wire [7:0]             rows,
  input  wire [1:0]             first_row,
  input  wire [3:0]             packet,
  output reg  [8*`WFEC_ACC-1:0] coef
);

  // Weight of packet n in parity row k, indexed by ((n + 4) mod 16) ^ k.
  // Data packets get C[k][n] = 1 / (k ^ (4+n)). Parity packet 12+m lands on
  // index m ^ k, so it gets 1 for m = k and 0 otherwise.
  function [7:0] weight;
    input [3:0] index;
    begin
      case (index)
        4'd0:    weight = 8'h01;
        4'd4:    weight = 8'h47;
        4'd5:    weight = 8'ha7;
        4'd6:    weight = 8'h7a;
        4'd7:    weight = 8'hba;
        4'd8:    weight = 8'had;
        4'd9:    weight = 8'h9d;
        4'd10:   weight = 8'hdd;
        4'd11:   weight = 8'h98;
        4'd12:   weight = 8'h3d;
        4'd13:   weight = 8'haa;
        4'd14:   weight = 8'h5d;
        4'd15:   weight = 8'h96;
        default: weight = 8'h00;
      endcase
    end
  endfunction

  // Column lookup
  reg [31:0] column;
  reg [1:0]  row_base;
  integer    i;

  always @(posedge clk) begin
    for (i = 0; i < 4; i = i + 1)
      if (i < count)
        column[8*i +: 8] <= weight((packet + 4'd4) ^ {2'b00, rows[2*i +: 2]});
      else
        column[8*i +: 8] <= 8'h00;

    row_base <= first_row;
  end

  // Row times column
  genvar acc;
  genvar term;
  generate
    for (acc = 0; acc < `WFEC_ACC; acc = acc + 1) begin : g_acc
      localparam [2:0] OFFSET = acc;

      wire [2:0]  row_number;
      reg         row_live;
      wire [1:0]  row_index;
      wire [31:0] inverse_row;
      wire [31:0] products;
      wire [7:0]  sum;

      assign row_number = {1'b0, first_row} + OFFSET;

      always @(posedge clk)
        row_live <= (row_number < count);

      // Rows past the last one wrap here and are cleared by row_live
      assign row_index   = row_base + OFFSET[1:0];
      assign inverse_row = inverse[32*row_index +: 32];

      for (term = 0; term < 4; term = term + 1) begin : g_term
        wfec_gf_mul u_mul (
          .a       (inverse_row[8*term +: 8]),
          .b       (column[8*term +: 8]),
          .product (products[8*term +: 8])
        );
      end

      assign sum = products[7:0] ^ products[15:8] ^ products[23:16] ^ products[31:24];

      always @(posedge clk)
        coef[8*acc +: 8] <= row_live ? sum : 8'h00;
    end
  endgenerate

endmodule
