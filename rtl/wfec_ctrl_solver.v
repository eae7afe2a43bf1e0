// Inverts the erasure matrix A[i][r] = C[K[i]][L[r]] in place by Gauss-Jordan
// elimination without row exchanges, which is safe because every square
// submatrix of a Cauchy matrix is nonsingular. Start clears the matrix and
// loads one row per cycle. Each pivot then takes one cycle to invert its
// diagonal entry, one to scale its row and one for each other row to clear
// its column, all through one row of four multipliers, so count 4 is done 25
// cycles after start and entries outside count x count stay zero.
module wfec_ctrl_solver (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         start,
  input  wire [2:0]   count,
  input  wire [15:0]  lost,
  input  wire [7:0]   rows,
  output reg          done,
  output wire [127:0] inverse
);

  localparam IDLE      = 3'd0;
  localparam LOAD      = 3'd1;
  localparam INVERT    = 3'd2;
  localparam SCALE     = 3'd3;
  localparam ELIMINATE = 3'd4;

  // C[k][j] = 1 / (k ^ (4+j)), indexed by the denominator
  function [7:0] cauchy;
    input [3:0] denominator;
    begin
      case (denominator)
        4'd4:    cauchy = 8'h47;
        4'd5:    cauchy = 8'ha7;
        4'd6:    cauchy = 8'h7a;
        4'd7:    cauchy = 8'hba;
        4'd8:    cauchy = 8'had;
        4'd9:    cauchy = 8'h9d;
        4'd10:   cauchy = 8'hdd;
        4'd11:   cauchy = 8'h98;
        4'd12:   cauchy = 8'h3d;
        4'd13:   cauchy = 8'haa;
        4'd14:   cauchy = 8'h5d;
        4'd15:   cauchy = 8'h96;
        default: cauchy = 8'h00;
      endcase
    end
  endfunction

  reg  [2:0]   state;
  reg  [127:0] matrix;
  reg  [1:0]   pivot;
  reg  [1:0]   row;
  reg  [7:0]   factor;

  assign inverse = matrix;

  // Row and pivot sequencing
  wire [2:0] row_plus_one;
  wire [1:0] next_row;
  wire       last_row;
  wire       last_pivot;

  assign row_plus_one = {1'b0, row} + 3'd1;
  assign next_row     = (row_plus_one == count) ? 2'd0 : row_plus_one[1:0];
  assign last_row     = (next_row == pivot);
  assign last_pivot   = ({1'b0, pivot} + 3'd1 >= count);

  // Parity row K[row] of the erasure matrix
  wire [1:0] parity_row;
  reg [31:0] loaded_row;
  integer    r;

  assign parity_row = rows[2*row +: 2];

  always @* begin
    for (r = 0; r < 4; r = r + 1)
      if (r < count)
        loaded_row[8*r +: 8] = cauchy((lost[4*r +: 4] + 4'd4) ^ {2'b00, parity_row});
      else
        loaded_row[8*r +: 8] = 8'h00;
  end

  // Pivot inverse
  wire [7:0] diagonal;
  wire [7:0] diagonal_inverse;

  assign diagonal = matrix[40*pivot +: 8];

  wfec_gf_inv u_inv (
    .value   (diagonal),
    .inverse (diagonal_inverse)
  );

  // Row update
  // The pivot column is where the inverse builds up in place. Scaling takes
  // the diagonal as 1, so it becomes the pivot's inverse, and eliminating
  // takes the current row's pivot entry as 0, so it becomes factor times that.
  wire [31:0] pivot_row;
  wire [31:0] current_row;
  wire [31:0] updated_row;

  assign pivot_row   = matrix[32*pivot +: 32];
  assign current_row = matrix[32*row +: 32];

  genvar column;
  generate
    for (column = 0; column < 4; column = column + 1) begin : g_column
      wire [7:0] operand;
      wire [7:0] base;
      wire [7:0] product;

      assign operand = (state == SCALE && pivot == column) ? 8'h01 : pivot_row[8*column +: 8];
      assign base    = (state == SCALE || pivot == column) ? 8'h00 : current_row[8*column +: 8];

      wfec_gf_mul u_mul (
        .a       (factor),
        .b       (operand),
        .product (product)
      );

      assign updated_row[8*column +: 8] = base ^ product;
    end
  endgenerate

  // Control and matrix
  integer slot;

  always @(posedge clk) begin
    // Rows are written through a decode with constant selects. A variable
    // part-select here becomes a shift by a negative amount in synthesis,
    // which the simulator misreads in the written-back netlist.
    if (!rst_n || start)
      matrix <= 128'd0;
    else
      for (slot = 0; slot < 4; slot = slot + 1)
        if (row == slot[1:0]) begin
          if (state == LOAD)
            matrix[32*slot +: 32] <= loaded_row;
          else if (state == SCALE || state == ELIMINATE)
            matrix[32*slot +: 32] <= updated_row;
        end

    if (!rst_n) begin
      state <= IDLE;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start)
        state <= LOAD;
      else if (state == LOAD && last_row)
        state <= INVERT;
      else if (state == INVERT)
        state <= SCALE;
      else if (state == SCALE || state == ELIMINATE) begin
        if (!last_row)
          state <= ELIMINATE;
        else if (!last_pivot)
          state <= INVERT;
        else begin
          state <= IDLE;
          done  <= 1'b1;
        end
      end
    end
  end

  // Pivot, row and factor
  // The factor for the next row is read in the same cycle as the current row
  // is written, which is safe because the two rows always differ.
  always @(posedge clk) begin
    if (start)
      pivot <= 2'd0;
    else if ((state == SCALE || state == ELIMINATE) && last_row)
      pivot <= pivot + 2'd1;

    if (start)
      row <= 2'd0;
    else if (state == INVERT)
      row <= pivot;
    else if (state != IDLE)
      row <= next_row;

    if (state == INVERT)
      factor <= diagonal_inverse;
    else if (state == SCALE || state == ELIMINATE)
      factor <= matrix[8*{next_row, pivot} +: 8];
  end

endmodule
