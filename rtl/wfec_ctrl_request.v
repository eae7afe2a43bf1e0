`include "wfec_defs.vh"

// Retransmission requests. A scan pointer follows the ended blocks of the
// window in order and queues one request for each that has fewer than twelve
// good packets and was not given up. The queue is a 64-entry
// SRAM. Its head is read into a holding register, checked against the table
// again, and sent or dropped when it is no longer needed.
module wfec_ctrl_request (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,

  input  wire         base_valid,
  input  wire [11:0]  base,
  input  wire         base_set,
  input  wire [11:0]  set_block,
  input  wire         retire,
  input  wire [255:0] good,
  input  wire [15:0]  full,
  input  wire [15:0]  ended,
  input  wire [15:0]  requested,
  input  wire [15:0]  given_up,

  output wire         queued,
  output wire [3:0]   queued_entry,

  output reg          req_valid,
  output reg  [27:0]  req_data,
  input  wire         req_ready,

  output wire         event_sent,
  output wire [1:0]   event_discarded,
  output wire         busy
);

  // Scan of ended blocks
  reg  [11:0] scan_block;
  wire [3:0]  scan_entry;
  wire        scan_in_window;
  wire        scan_ended;
  wire        scan_needs;
  wire        scan_step;
  wire        overflow;
  wire [15:0] missing;
  reg  [6:0]  stored;

  assign scan_entry     = scan_block[3:0];
  assign scan_in_window = base_valid && !((scan_entry == base[3:0]) && (scan_block[11:4] != base[11:4]));
  assign scan_ended     = ended[scan_entry];
  assign scan_needs     = !requested[scan_entry] && !given_up[scan_entry] && !full[scan_entry];
  assign scan_step      = scan_in_window && scan_ended;
  assign queued         = scan_step && scan_needs;
  assign queued_entry   = scan_entry;
  assign overflow       = queued && stored[6];
  assign missing        = ~good[16*scan_entry +: 16];

  always @(posedge clk) begin
    if (base_set)
      scan_block <= set_block;
    else if (retire && (scan_block == base))
      scan_block <= base + 12'd1;
    else if (scan_step)
      scan_block <= scan_block + 12'd1;
  end

  // Queue memory
  // A write goes first, and a read only starts once the previous head has
  // left the holding register.
  reg         memory_enable;
  reg         memory_write;
  reg  [5:0]  memory_address;
  reg  [27:0] memory_data;
  wire [27:0] memory_read;
  reg  [5:0]  tail;
  reg  [5:0]  head;
  reg         fetch_wait;
  reg         fetch_ready;
  reg         holding;
  wire        enqueue;
  wire        fetch;

  assign enqueue = queued && !stored[6];
  assign fetch   = !enqueue && (stored != 7'd0) && !fetch_wait && !fetch_ready && !holding;

  always @(posedge clk) begin
    if (!rst_n) begin
      stored         <= 7'd0;
      tail           <= 6'd0;
      head           <= 6'd0;
      memory_enable  <= 1'b0;
      fetch_wait     <= 1'b0;
      fetch_ready    <= 1'b0;
    end else begin
      stored        <= stored + {6'd0, enqueue} - {6'd0, fetch};
      memory_enable <= enqueue || fetch;
      fetch_wait    <= fetch;
      fetch_ready   <= fetch_wait;
      if (enqueue)
        tail <= tail + 6'd1;
      if (fetch)
        head <= head + 6'd1;
    end
  end

  // Port registers, the head and the memory are clocked only around an access
  wire port_clk;
  wire memory_clk;

  wfec_icg u_port_gate (
    .clk        (clk),
    .enable     (queued | (stored != 7'd0) | fetch_ready | holding | ~rst_n),
    .test_enable(test_mode),
    .gated_clk  (port_clk)
  );

  wfec_icg u_memory_gate (
    .clk        (clk),
    .enable     (memory_enable | ~rst_n),
    .test_enable(test_mode),
    .gated_clk  (memory_clk)
  );

  always @(posedge port_clk) begin
    memory_write   <= enqueue;
    memory_address <= enqueue ? tail : head;
    memory_data    <= {missing, scan_block};
  end

  wfec_sram_64x28 u_queue (
    .clk       (memory_clk),
    .enable    (memory_enable),
    .write     (memory_write),
    .address   (memory_address),
    .write_data(memory_data),
    .read_data (memory_read)
  );

  // Head of the queue
  reg  [27:0] held;
  reg  [1:0]  spacing;
  reg         ready_in;
  wire [3:0]  held_entry;
  wire [11:0] held_distance;
  wire        held_stale;
  wire        send;

  assign held_entry    = held[3:0];
  assign held_distance = held[11:0] - base;
  assign held_stale    = (held_distance[11:4] != 8'd0) || given_up[held_entry] || full[held_entry];
  assign send          = holding && !held_stale && ready_in && (spacing == 2'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      holding   <= 1'b0;
      spacing   <= 2'd0;
      ready_in  <= 1'b0;
      req_valid <= 1'b0;
    end else begin
      ready_in  <= req_ready;
      req_valid <= send;
      if (fetch_ready)
        holding <= 1'b1;
      else if (send || held_stale)
        holding <= 1'b0;
      if (send)
        spacing <= 2'd3;
      else if (spacing != 2'd0)
        spacing <= spacing - 2'd1;
    end
  end

  always @(posedge port_clk) begin
    if (fetch_ready)
      held <= memory_read;
    if (send)
      req_data <= held;
  end

  assign event_sent      = send;
  assign event_discarded = {1'b0, overflow} + {1'b0, holding && held_stale};
  assign busy            = (stored != 7'd0) || fetch_wait || fetch_ready || holding || req_valid;

endmodule
