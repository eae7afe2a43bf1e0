`include "wfec_defs.vh"

// Command queue and issue for the slice. Commands from control wait in a
// queue and start in order, one per cycle at most, when ingress leaves bank A
// free and the command's stream can take it. A started command uses bank A at
// once and bank B two cycles later, from a pipeline that also reports it done.
module wfec_slice_issue (
  input  wire                       clk,
  input  wire                       rst_n,
  input  wire                       test_mode,

  input  wire                       cmd_valid,
  input  wire [1:0]                 cmd_op,
  input  wire [7:0]                 cmd_slot,
  input  wire                       cmd_first,
  input  wire [`WFEC_ACC_W-1:0]     cmd_acc,
  input  wire [8*`WFEC_ACC-1:0]     cmd_coef,

  input  wire                       ingress_write_a,
  input  wire                       ingress_busy,

  output wire                       start,
  output wire                       start_write,
  output wire [7:0]                 start_slot,
  output wire [`WFEC_ACC_W-1:0]     start_acc,
  output wire                       start_first,
  output wire [8*`WFEC_ACC-1:0]     start_coef,

  output wire                       second,
  output wire                       second_write,
  output wire [7:0]                 second_slot,
  output wire [`WFEC_ACC_W-1:0]     second_acc,

  output reg  [4:1]                 release_phase,
  output reg  [5:1]                 accum_phase,

  output wire                       done_valid,
  output wire [1:0]                 done_op,
  output wire [7:0]                 done_slot,
  output wire                       done_idle
);

  localparam DEPTH     = `WFEC_CMD_DEPTH;
  localparam ACC_W     = `WFEC_ACC_W;
  localparam COEF_W    = 8 * `WFEC_ACC;
  localparam COMMAND_W = 11 + ACC_W + COEF_W;

  function integer index_width;
    input integer values;
    begin
      index_width = 1;
      while ((1 << index_width) < values)
        index_width = index_width + 1;
    end
  endfunction

  localparam COUNT_W   = index_width(DEPTH + 1);

  // Input registers
  reg                 command_valid_q;
  reg [COMMAND_W-1:0] command_q;

  always @(posedge clk) begin
    if (!rst_n)
      command_valid_q <= 1'b0;
    else
      command_valid_q <= cmd_valid;
  end

  always @(posedge clk) begin
    command_q <= {cmd_coef, cmd_acc, cmd_first, cmd_slot, cmd_op};
  end

  // Queue
  // A ring of entries with one-hot pointers. Every arriving command is
  // written at the tail, so the entries do not wait for the issue decision.
  // One that bypasses an empty queue leaves the tail where it was, and the
  // copy is overwritten by the next command.
  reg [COUNT_W-1:0]    count;
  reg                  queue_empty;
  reg [DEPTH-1:0]      read_select;
  reg [DEPTH-1:0]      write_select;
  wire [COMMAND_W-1:0] queue [0:DEPTH-1];
  wire                 push;
  wire                 pop;

  genvar e;
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
      reg [COMMAND_W-1:0] entry;
      wire                entry_clk;

      wfec_icg u_entry_gate (
        .clk        (clk),
        .enable     ((command_valid_q & write_select[e]) | ~rst_n),
        .test_enable(test_mode),
        .gated_clk  (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= command_q;
      end

      assign queue[e] = entry;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      read_select  <= {{(DEPTH-1){1'b0}}, 1'b1};
      write_select <= {{(DEPTH-1){1'b0}}, 1'b1};
    end else begin
      if (push)
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      if (pop)
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      count       <= {COUNT_W{1'b0}};
      queue_empty <= 1'b1;
    end else if (push & ~pop) begin
      count       <= count + 1'b1;
      queue_empty <= 1'b0;
    end else if (pop & ~push) begin
      count       <= count - 1'b1;
      queue_empty <= (count == 1);
    end
  end

  reg [COMMAND_W-1:0] oldest;
  integer             i;

  always @(*) begin
    oldest = {COMMAND_W{1'b0}};
    for (i = 0; i < DEPTH; i = i + 1)
      oldest = oldest | ({COMMAND_W{read_select[i]}} & queue[i]);
  end

  // The input register bypasses an empty queue, so a command can start in
  // the cycle after it reaches the port.
  wire [COMMAND_W-1:0] head = queue_empty ? command_q : oldest;

  assign push = command_valid_q & ~(queue_empty & start);
  assign pop  = start & ~queue_empty;

  // Head decode
  wire [1:0]        head_op      = head[1:0];
  wire [7:0]        head_slot    = head[9:2];
  wire              head_first   = head[10];
  wire [ACC_W-1:0]  head_acc     = head[11 +: ACC_W];
  wire [COEF_W-1:0] head_coef    = head[11 + ACC_W +: COEF_W];
  wire              head_release = (head_op == `WFEC_OP_RELEASE);
  wire              head_accum   = (head_op == `WFEC_OP_ACCUM);
  wire              head_wrback  = head_op[1];

  // Stream checks
  // A release or accumulate needs four cycles of its stream's read registers.
  // A write-back waits until the last accumulate has rotated every beat back
  // into place, five cycles after that accumulate started.
  reg  [2:1] wrback_phase;
  wire       release_free = ~(|release_phase[3:1]);
  wire       accum_free   = ~(|accum_phase[3:1]);
  wire       wrback_free  = ~(|accum_phase);

  wire [1:0] input_op    = command_q[1:0];
  wire [1:0] entry_op    = oldest[1:0];
  wire       input_free  = ((input_op == `WFEC_OP_RELEASE) & release_free) |
                           ((input_op == `WFEC_OP_ACCUM) & accum_free) |
                           (input_op[1] & wrback_free);
  wire       entry_free  = ((entry_op == `WFEC_OP_RELEASE) & release_free) |
                           ((entry_op == `WFEC_OP_ACCUM) & accum_free) |
                           (entry_op[1] & wrback_free);

  assign start = ~ingress_write_a & (queue_empty ? (command_valid_q & input_free) : entry_free);

  // Issue pipeline
  reg [1:0]       op_1;
  reg [7:0]       slot_1;
  reg [ACC_W-1:0] acc_1;
  reg [1:0]       op_2;
  reg [7:0]       slot_2;
  reg [ACC_W-1:0] acc_2;

  always @(posedge clk) begin
    if (!rst_n) begin
      release_phase <= 4'b0000;
      accum_phase   <= 5'b00000;
      wrback_phase  <= 2'b00;
    end else begin
      release_phase <= {release_phase[3:1], start & head_release};
      accum_phase   <= {accum_phase[4:1], start & head_accum};
      wrback_phase  <= {wrback_phase[1], start & head_wrback};
    end
  end

  always @(posedge clk) begin
    op_1   <= head_op;
    slot_1 <= head_slot;
    acc_1  <= head_acc;
    op_2   <= op_1;
    slot_2 <= slot_1;
    acc_2  <= acc_1;
  end

  assign start_write = start & head_wrback;
  assign start_slot  = head_slot;
  assign start_acc   = head_acc;
  assign start_first = head_first;
  assign start_coef  = head_coef;

  assign second       = release_phase[2] | accum_phase[2] | wrback_phase[2];
  assign second_write = wrback_phase[2];
  assign second_slot  = slot_2;
  assign second_acc   = acc_2;

  // Completion, the cycle after the bank B access
  reg       done_valid_q;
  reg [1:0] done_op_q;
  reg [7:0] done_slot_q;
  reg       done_idle_q;

  // Operation and slot hold the last report and are reset, so that the four
  // slices present equal values even in cycles without a report.
  always @(posedge clk) begin
    if (!rst_n) begin
      done_valid_q <= 1'b0;
      done_op_q    <= 2'b00;
      done_slot_q  <= 8'h00;
    end else begin
      done_valid_q <= second;
      if (second) begin
        done_op_q   <= op_2;
        done_slot_q <= slot_2;
      end
    end
  end

  always @(posedge clk) begin
    done_idle_q <= ~(command_valid_q | ~queue_empty | ingress_busy | (|release_phase) | (|accum_phase) | (|wrback_phase));
  end

  assign done_valid = done_valid_q;
  assign done_op    = done_op_q;
  assign done_slot  = done_slot_q;
  assign done_idle  = done_idle_q;

endmodule
