`timescale 1ns/1ps
`include "wfec_defs.vh"

// Directed bench of control's release rate, order and fast path
module wfec_release_tb;

  localparam ACC   = `WFEC_ACC;
  localparam ACC_W = `WFEC_ACC_W;

  // Clock, reset and cycle count
  real  period_ns = 0.941;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   failures = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Ports
  logic               arr_valid = 1'b0;
  logic [2:0]         arr_kind = 3'd0;
  logic [31:0]        arr_header = 32'd0;
  wire                cmd_valid;
  wire  [1:0]         cmd_op;
  wire  [7:0]         cmd_slot;
  wire                cmd_first;
  wire  [ACC_W-1:0]   cmd_acc;
  wire  [8*ACC-1:0]   cmd_coef;
  logic [3:0]         done_valid = 4'd0;
  logic [7:0]         done_op = 8'd0;
  logic [31:0]        done_slot = 32'd0;
  wire                rel_valid;
  wire  [31:0]        rel_header;
  wire  [1:0]         rel_status;
  logic               crd_valid = 1'b0;
  wire                win_valid;
  wire  [11:0]        win_base;
  wire  [1:0]         win_op;
  wire  [3:0]         win_block;
  wire  [15:0]        win_mask;
  wire                req_valid;
  wire  [27:0]        req_data;
  wire                sts_valid;
  wire  [31:0]        sts_rdata;
  wire                sts_active;
  wire  [1:0]         scan_out;

  wfec_ctrl dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (2'b00),
    .scan_out  (scan_out),
    .arr_valid (arr_valid),
    .arr_kind  (arr_kind),
    .arr_header(arr_header),
    .cmd_valid (cmd_valid),
    .cmd_op    (cmd_op),
    .cmd_slot  (cmd_slot),
    .cmd_first (cmd_first),
    .cmd_acc   (cmd_acc),
    .cmd_coef  (cmd_coef),
    .done_valid(done_valid),
    .done_op   (done_op),
    .done_slot (done_slot),
    .rel_valid (rel_valid),
    .rel_header(rel_header),
    .rel_status(rel_status),
    .crd_valid (crd_valid),
    .win_valid (win_valid),
    .win_base  (win_base),
    .win_op    (win_op),
    .win_block (win_block),
    .win_mask  (win_mask),
    .req_valid (req_valid),
    .req_data  (req_data),
    .req_ready (1'b1),
    .cfg_valid (1'b0),
    .cfg_write (1'b0),
    .cfg_addr  (16'd0),
    .cfg_wdata (32'd0),
    .sts_valid (sts_valid),
    .sts_rdata (sts_rdata),
    .sts_active(sts_active)
  );

  task automatic fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    failures++;
  endtask

  // Slice and egress stand-ins
  // Each slice runs its commands in order, one every four cycles, and the
  // egress buffer returns a credit for every beat that leaves. While
  // credit_hold is set the beats stay in the buffer and no credit returns.
  typedef struct {
    logic [1:0] op;
    logic [7:0] slot;
    int         due;
  } command_t;

  typedef struct {
    int          at;
    logic [7:0]  slot;
    logic [31:0] header;
    logic [1:0]  status;
  } release_t;

  command_t commands[$];
  release_t releases[$];
  int       release_times[$];
  int       credit_times[$];
  int       outstanding = 0;
  int       server_free = 0;
  int       beat_time = 0;
  int       credits = `WFEC_EG_CREDITS;
  logic     credit_hold = 1'b0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (cmd_valid) begin
        if (outstanding >= 4)
          fail("more than four commands outstanding");
        if (rel_valid != (cmd_op == `WFEC_OP_RELEASE))
          fail("rel_valid does not match a release command");
        outstanding++;
        server_free = ((server_free > cycle + 2) ? server_free : cycle + 2) + 4;
        commands.push_back('{cmd_op, cmd_slot, server_free + 2});
        if (cmd_op == `WFEC_OP_RELEASE) begin
          credits -= 4;
          if (credits < 0)
            fail("release without four egress credits");
          releases.push_back('{cycle, cmd_slot, rel_header, rel_status});
          release_times.push_back(cycle);
          for (int b = 0; b < 4; b++) begin
            beat_time = (beat_time + 1 > cycle + 6 + b) ? beat_time + 1 : cycle + 6 + b;
            credit_times.push_back(beat_time);
          end
        end
      end else if (rel_valid) begin
        fail("rel_valid without a command");
      end

      done_valid = 4'd0;
      if (commands.size() > 0 && commands[0].due <= cycle) begin
        done_valid = 4'hf;
        done_op    = {4{commands[0].op}};
        done_slot  = {4{commands[0].slot}};
        void'(commands.pop_front());
        outstanding--;
      end

      // Held beats leave one per cycle once the hold ends
      crd_valid = 1'b0;
      if (!credit_hold && credit_times.size() > 0 && credit_times[0] <= cycle) begin
        crd_valid = 1'b1;
        credits++;
        void'(credit_times.pop_front());
      end
    end
  end

  // Stimulus helpers, driven at the falling edge
  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  function automatic logic [31:0] header_of(input logic [11:0] block, input int index);
    return {8'h5a, 8'(index), 4'(index), block};
  endfunction

  // One report, then spacing - 1 idle cycles; returns the report's cycle
  task automatic report(input logic [2:0] kind, input logic [31:0] header, input int spacing,
                        output int at);
    @(negedge clk);
    arr_valid  = 1'b1;
    arr_kind   = kind;
    arr_header = header;
    at         = cycle;
    @(negedge clk);
    arr_valid  = 1'b0;
    idle(spacing - 2);
  endtask

  // Packets first to last of a block, all good, one every spacing cycles
  task automatic send(input logic [11:0] block, input int first, input int last, input int spacing,
                      inout int at[16]);
    for (int i = first; i <= last; i++)
      report(`WFEC_ARR_GOOD, header_of(block, i), spacing, at[i]);
  endtask

  task automatic wait_releases(input int count, input int limit);
    int waited = 0;
    while (releases.size() < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (releases.size() < count)
      fail($sformatf("only %0d of %0d releases", releases.size(), count));
  endtask

  // Every data packet of a good block, in order, with its own header
  task automatic check_block(input logic [11:0] block);
    for (int i = 0; i < 12; i++) begin
      release_t got;
      if (releases.size() == 0) begin
        fail($sformatf("block %h packet %0d not released", block, i));
        return;
      end
      got = releases.pop_front();
      if (got.slot !== {block[3:0], 4'(i)} || got.header !== header_of(block, i) || got.status !== 2'b00)
        fail($sformatf("block %h packet %0d released as slot %h header %h status %b", block, i,
                       got.slot, got.header, got.status));
    end
  endtask

  // Watchdog
  initial begin
    #(100000 * 1ns);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  int at[16];
  int unused[16];
  int spacing;
  int expected_spacing = 4;

  initial begin
    void'($value$plusargs("expected_spacing=%d", expected_spacing));
    idle(20);
    rst_n = 1'b1;
    idle(5);

    // Fast path: each packet leaves three cycles after its report
    send(12'h040, 0, 15, 4, at);
    wait_releases(12, 100);
    for (int i = 0; i < 12; i++)
      if (releases[i].at != at[i] + 3)
        fail($sformatf("fast path: packet %0d released %0d cycles after its report", i,
                       releases[i].at - at[i]));
    check_block(12'h040);
    idle(30);

    // Backlog: two blocks arrive while egress holds its credits, so only
    // the first three packets leave. The other 21 must then leave one every
    // four cycles once credits return.
    release_times.delete();
    credit_hold = 1'b1;
    send(12'h041, 0, 15, 4, unused);
    send(12'h042, 0, 15, 4, unused);
    idle(20);
    if (releases.size() != 3)
      fail($sformatf("%0d releases while credits were held, expected 3", releases.size()));
    credit_hold = 1'b0;
    wait_releases(24, 200);
    for (int i = 4; i < release_times.size() && i < 24; i++) begin
      spacing = release_times[i] - release_times[i - 1];
      if (spacing != expected_spacing)
        fail($sformatf("backlog: release %0d came %0d cycles after the one before", i, spacing));
    end
    check_block(12'h041);
    check_block(12'h042);
    idle(40);

    // The same while the next blocks keep arriving, one packet every four
    // cycles, so that arrival writes take the descriptor port between reads
    release_times.delete();
    credit_hold = 1'b1;
    send(12'h043, 0, 15, 4, unused);
    credit_hold = 1'b0;
    send(12'h044, 0, 15, 4, unused);
    send(12'h045, 0, 15, 4, unused);
    wait_releases(36, 200);
    for (int i = 4; i < release_times.size() && i < 24; i++) begin
      spacing = release_times[i] - release_times[i - 1];
      if (spacing != expected_spacing)
        fail($sformatf("backlog with arrivals: release %0d came %0d cycles after the one before", i,
                       spacing));
    end
    check_block(12'h043);
    check_block(12'h044);
    check_block(12'h045);
    idle(40);

    // Arrivals during fetches: half a block waits behind held credits, the
    // rest comes while the stored packets are read out
    credit_hold = 1'b1;
    send(12'h046, 0, 6, 4, unused);
    idle(10);
    credit_hold = 1'b0;
    send(12'h046, 7, 15, 2, unused);
    wait_releases(12, 200);
    check_block(12'h046);
    idle(40);

    // The same with one report every cycle
    credit_hold = 1'b1;
    send(12'h047, 0, 4, 4, unused);
    idle(10);
    credit_hold = 1'b0;
    for (int i = 5; i < 16; i++) begin
      @(negedge clk);
      arr_valid  = 1'b1;
      arr_kind   = `WFEC_ARR_GOOD;
      arr_header = header_of(12'h047, i);
    end
    @(negedge clk);
    arr_valid = 1'b0;
    wait_releases(12, 200);
    check_block(12'h047);
    idle(40);

    // A late packet 11 moves the sequencer to the next block, whose packet 0
    // is already stored, and packet 1 arrives two cycles later. Packet 0 is
    // read from the store and must leave ahead of packet 1.
    send(12'h048, 0, 10, 2, unused);
    send(12'h049, 0, 0, 2, unused);
    idle(60);
    send(12'h048, 11, 11, 2, unused);
    send(12'h049, 1, 15, 2, unused);
    wait_releases(24, 200);
    check_block(12'h048);
    check_block(12'h049);
    idle(40);

    // Fast path again after the backlogs
    send(12'h04a, 0, 15, 4, at);
    wait_releases(12, 100);
    for (int i = 0; i < 12; i++)
      if (releases[i].at != at[i] + 3)
        fail($sformatf("fast path after backlog: packet %0d released %0d cycles after its report", i,
                       releases[i].at - at[i]));
    check_block(12'h04a);
    idle(40);
    if (sts_active)
      fail("sts_active with no work left");
    if (releases.size() != 0)
      fail($sformatf("%0d releases left over", releases.size()));

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  end

endmodule
