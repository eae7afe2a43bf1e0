`include "wfec_defs.vh"

// Recovery scheduler in two stages. The preparing stage takes the oldest
// block that has twelve good packets and misses data, lists its lost data
// indices L and lowest good parity rows K one pair per cycle, reserves the
// lost slots and has the solver invert C[K][L]. The feeding stage holds its
// own copy of a prepared block and streams each pass's twelve survivors and
// write-backs, so the next block is prepared while the current one is fed.
module wfec_ctrl_recover (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   test_mode,

  input  wire [255:0]           good,
  input  wire [15:0]            full,
  input  wire [15:0]            recovering,
  input  wire [15:0]            given_up,
  input  wire [3:0]             base_entry,
  input  wire                   marks_idle,
  input  wire                   reserve_taken,
  input  wire                   cmd_taken,

  output wire                   start,
  output wire [3:0]             start_entry,
  output reg  [3:0]             entry,
  output reg                    reserve_valid,
  output wire [15:0]            reserve_mask,
  output wire                   cmd_valid,
  output wire [1:0]             cmd_op,
  output wire [7:0]             cmd_slot,
  output wire                   cmd_first,
  output wire [`WFEC_ACC_W-1:0] cmd_acc,
  output wire [8*`WFEC_ACC-1:0] cmd_coef,
  output wire                   busy
);

  localparam IDLE  = 3'd0;
  localparam LOAD  = 3'd1;
  localparam SORT  = 3'd2;
  localparam SOLVE = 3'd3;
  localparam READY = 3'd4;

  localparam FEED_IDLE  = 2'd0;
  localparam FEED_SEND  = 2'd1;
  localparam FEED_WRITE = 2'd2;

  localparam [2:0] ACC      = `WFEC_ACC;
  localparam [2:0] LAST_ACC = `WFEC_ACC - 1;

  function [3:0] lowest;
    input [15:0] bits;
    integer i;
    begin
      lowest = 4'd0;
      for (i = 15; i >= 0; i = i - 1)
        if (bits[i])
          lowest = i[3:0];
    end
  endfunction

  reg [2:0] state;
  reg [1:0] feed_state;

  // Eligible blocks, oldest from the base first
  reg  [15:0] eligible;
  wire [15:0] from_base;
  wire [3:0]  pick;

  genvar e;
  generate
    for (e = 0; e < 16; e = e + 1) begin : g_eligible
      always @(posedge clk) begin
        if (!rst_n)
          eligible[e] <= 1'b0;
        else
          eligible[e] <= full[e] && (good[16*e +: 12] != 12'hfff) && !recovering[e] &&
                         !given_up[e];
      end
    end
  endgenerate

  assign from_base   = eligible & ~((16'd1 << base_entry) - 16'd1);
  assign pick        = (from_base != 16'd0) ? lowest(from_base) : lowest(eligible);
  assign start       = (state == IDLE) && (eligible != 16'd0) && marks_idle;
  assign start_entry = pick;

  // Lost data and parity rows
  // The entry is read a cycle after recovering is set, so any data packet
  // that the decide stage accepts before that is seen here, and every later
  // one is dropped as reserved.
  reg  [11:0] kept;
  reg  [11:0] missing_left;
  reg  [3:0]  parity_left;
  reg  [3:0]  parity_used;
  reg  [2:0]  count;
  reg  [15:0] lost;
  reg  [7:0]  rows;
  wire [15:0] row;
  wire [3:0]  next_lost;
  wire [3:0]  next_parity;

  assign row         = good[16*entry +: 16];
  assign next_lost   = lowest({4'd0, missing_left});
  assign next_parity = lowest({12'd0, parity_left});

  integer slot;
  wire    prepare_clk;

  // The preparing stage and the solver, which starts in the first cycle of
  // SOLVE and is done before it ends
  wfec_icg u_prepare_gate (
    .clk        (clk),
    .enable     (start | (state == LOAD) | (state == SORT) | (state == SOLVE) | ~rst_n),
    .test_enable(test_mode),
    .gated_clk  (prepare_clk)
  );

  always @(posedge prepare_clk) begin
    if (start)
      entry <= pick;

    if (state == LOAD) begin
      kept         <= row[11:0];
      missing_left <= ~row[11:0];
      parity_left  <= row[15:12];
      parity_used  <= 4'd0;
      count        <= 3'd0;
      lost         <= 16'd0;
      rows         <= 8'd0;
    end else if ((state == SORT) && (missing_left != 12'd0)) begin
      missing_left                  <= missing_left & (missing_left - 12'd1);
      parity_left                   <= parity_left & (parity_left - 4'd1);
      parity_used[next_parity[1:0]] <= 1'b1;
      count                         <= count + 3'd1;

      // Each pair goes to its slot through a decode with constant selects.
      // A variable part-select here becomes a shift by a negative amount in
      // synthesis, which the simulator misreads in the written-back netlist.
      for (slot = 0; slot < 4; slot = slot + 1)
        if (count[1:0] == slot[1:0]) begin
          lost[4*slot +: 4] <= next_lost;
          rows[2*slot +: 2] <= next_parity[1:0];
        end
    end
  end

  assign reserve_mask = {4'd0, ~kept};

  // Inverse
  reg          solver_start;
  reg          solved;
  wire         solver_done;
  wire [127:0] inverse;
  wire         solve_end;

  assign solve_end = (state == SOLVE) && (solved || solver_done) && !reserve_valid;

  wfec_ctrl_solver u_solver (
    .clk    (prepare_clk),
    .rst_n  (rst_n),
    .start  (solver_start),
    .count  (count),
    .lost   (lost),
    .rows   (rows),
    .done   (solver_done),
    .inverse(inverse)
  );

  // Hand-over
  // A prepared block moves to the feeding stage once that stage is idle.
  // The solver keeps its matrix until then and may start on the next block
  // right after, because the feeding stage reads only its own copy.
  wire hand_over;

  assign hand_over = (state == READY) && (feed_state == FEED_IDLE);

  always @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      solver_start  <= 1'b0;
      solved        <= 1'b0;
      reserve_valid <= 1'b0;
    end else begin
      solver_start <= 1'b0;

      if (reserve_taken)
        reserve_valid <= 1'b0;

      if (solver_done)
        solved <= 1'b1;

      case (state)
        IDLE:
          if (start)
            state <= LOAD;
        LOAD:
          state <= SORT;
        SORT:
          if (missing_left == 12'd0) begin
            if (count == 3'd0) begin
              state <= IDLE;
            end else begin
              state         <= SOLVE;
              solver_start  <= 1'b1;
              solved        <= 1'b0;
              reserve_valid <= 1'b1;
            end
          end
        SOLVE:
          if (solve_end)
            state <= READY;
        READY:
          if (hand_over)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end
  end

  // Feeding stage copy of the block
  reg  [3:0]   feed_entry;
  reg  [2:0]   feed_count;
  reg  [15:0]  feed_lost;
  reg  [7:0]   feed_rows;
  reg  [15:0]  feed_survivors;
  reg  [127:0] feed_inverse;
  wire [15:0]  survivors;
  wire         copy_clk;

  assign survivors = {parity_used, kept};

  // The copy is clocked only for a hand-over, or in reset, when it may take
  // any value, so its registers need no hold of their own
  wfec_icg u_copy_gate (
    .clk        (clk),
    .enable     (hand_over | ~rst_n),
    .test_enable(test_mode),
    .gated_clk  (copy_clk)
  );

  always @(posedge copy_clk) begin
    feed_entry     <= entry;
    feed_count     <= count;
    feed_lost      <= lost;
    feed_rows      <= rows;
    feed_survivors <= survivors;
    feed_inverse   <= inverse;
  end

  // Pass state
  // A survivor's coefficients are ready two cycles after it is presented,
  // and the inputs stay put until its command is taken.
  reg  [15:0] feed_left;
  reg  [3:0]  feed_packet;
  reg         feed_first;
  reg  [1:0]  feed_wait;
  reg  [1:0]  first_row;
  reg  [2:0]  write_acc;
  wire [2:0]  write_row;
  wire [2:0]  next_first_row;
  wire        last_feed;
  wire        last_write;
  wire        pass_end;
  wire        feed_clk;

  assign write_row      = {1'b0, first_row} + write_acc;
  assign next_first_row = {1'b0, first_row} + ACC;
  assign last_feed      = (feed_left == 16'd0);
  assign last_write     = (write_acc == LAST_ACC) || (write_row + 3'd1 == feed_count);
  assign pass_end       = (feed_state == FEED_WRITE) && cmd_taken && last_write;

  // Pass state and coefficients, which are only read while a block is fed
  wfec_icg u_feed_gate (
    .clk        (clk),
    .enable     (hand_over | (feed_state != FEED_IDLE) | (feed_wait != 2'd0) | ~rst_n),
    .test_enable(test_mode),
    .gated_clk  (feed_clk)
  );

  wfec_ctrl_coef u_coef (
    .clk      (feed_clk),
    .inverse  (feed_inverse),
    .count    (feed_count),
    .rows     (feed_rows),
    .first_row(first_row),
    .packet   (feed_packet),
    .coef     (cmd_coef)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      feed_state <= FEED_IDLE;
    end else begin
      case (feed_state)
        FEED_IDLE:
          if (hand_over)
            feed_state <= FEED_SEND;
        FEED_SEND:
          if (cmd_taken && last_feed)
            feed_state <= FEED_WRITE;
        FEED_WRITE:
          if (pass_end)
            feed_state <= (next_first_row < feed_count) ? FEED_SEND : FEED_IDLE;
        default:
          feed_state <= FEED_IDLE;
      endcase
    end
  end

  always @(posedge feed_clk) begin
    if (hand_over) begin
      feed_left   <= survivors & (survivors - 16'd1);
      feed_packet <= lowest(survivors);
      feed_first  <= 1'b1;
      feed_wait   <= 2'd2;
    end else if (pass_end) begin
      feed_left   <= feed_survivors & (feed_survivors - 16'd1);
      feed_packet <= lowest(feed_survivors);
      feed_first  <= 1'b1;
      feed_wait   <= 2'd2;
    end else if ((feed_state == FEED_SEND) && cmd_taken) begin
      feed_left   <= feed_left & (feed_left - 16'd1);
      feed_packet <= lowest(feed_left);
      feed_first  <= 1'b0;
      feed_wait   <= 2'd2;
    end else if (feed_wait != 2'd0) begin
      feed_wait <= feed_wait - 2'd1;
    end

    if (hand_over)
      first_row <= 2'd0;
    else if (pass_end)
      first_row <= next_first_row[1:0];

    if ((feed_state == FEED_SEND) && cmd_taken)
      write_acc <= 3'd0;
    else if ((feed_state == FEED_WRITE) && cmd_taken)
      write_acc <= write_acc + 3'd1;
  end

  // Command to the port
  wire [3:0] write_packet;

  assign write_packet = feed_lost[4*write_row[1:0] +: 4];
  assign cmd_valid    = ((feed_state == FEED_SEND) && (feed_wait == 2'd0)) || (feed_state == FEED_WRITE);
  assign cmd_op       = (feed_state == FEED_SEND) ? `WFEC_OP_ACCUM : `WFEC_OP_WRBACK;
  assign cmd_slot     = {feed_entry, (feed_state == FEED_SEND) ? feed_packet : write_packet};
  assign cmd_first    = feed_first;
  assign cmd_acc      = write_acc[`WFEC_ACC_W-1:0];
  assign busy         = (state != IDLE) || (feed_state != FEED_IDLE);

endmodule
