`timescale 1ns/1ps
`include "wfec_defs.vh"

// Directed bench of the control partition, with a slice and egress stand-in
module wfec_ctrl_tb;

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
  logic               req_ready = 1'b1;
  logic               cfg_valid = 1'b0;
  logic               cfg_write = 1'b0;
  logic [15:0]        cfg_addr = 16'd0;
  logic [31:0]        cfg_wdata = 32'd0;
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
    .req_ready (req_ready),
    .cfg_valid (cfg_valid),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .sts_valid (sts_valid),
    .sts_rdata (sts_rdata),
    .sts_active(sts_active)
  );

  task automatic fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    failures++;
  endtask

  // GF(2^8) arithmetic and the code's Cauchy matrix
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product = 8'd0;
    logic [7:0] term = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product ^= term;
      term = {term[6:0], 1'b0} ^ (term[7] ? 8'h1d : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_inv(input logic [7:0] a);
    for (int x = 1; x < 256; x++)
      if (gf_mul(a, 8'(x)) == 8'd1)
        return 8'(x);
    return 8'd0;
  endfunction

  // Weight of survivor packet s in data column t
  function automatic logic [7:0] weight(input int s, input int t);
    if (s < 12)
      return (s == t) ? 8'd1 : 8'd0;
    return gf_inv(8'((s - 12) ^ (4 + t)));
  endfunction

  // Slice stand-in: runs commands in order, four cycles each
  typedef struct {
    logic [1:0] op;
    logic [7:0] slot;
    int         due;
  } command_t;

  command_t commands[$];
  int       outstanding = 0;
  int       server_free = 0;

  // Records of the ports
  typedef struct {
    int          at;
    logic [7:0]  slot;
    logic [31:0] header;
    logic [1:0]  status;
  } release_t;

  typedef struct {
    logic [1:0]  op;
    logic [3:0]  block;
    logic [15:0] mask;
  } window_t;

  typedef struct {
    logic [1:0]       op;
    logic [7:0]       slot;
    logic             first;
    logic [ACC_W-1:0] acc;
    logic [8*ACC-1:0] coef;
  } recovery_t;

  release_t  releases[$];
  window_t   windows[$];
  recovery_t recoveries[$];
  logic [27:0] requests[$];
  int        credit_times[$];
  int        beat_time = 0;
  int        credits = `WFEC_EG_CREDITS;
  logic      active_before = 1'b0;
  logic      glitch_done = 1'b0;

  always @(negedge clk) begin
    if (rst_n) begin
      // Command port
      if (cmd_valid) begin
        if (!active_before)
          fail("cmd_valid without sts_active in the cycle before");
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
          for (int b = 0; b < 4; b++) begin
            beat_time = (beat_time + 1 > cycle + 6 + b) ? beat_time + 1 : cycle + 6 + b;
            credit_times.push_back(beat_time);
          end
        end else begin
          recoveries.push_back('{cmd_op, cmd_slot, cmd_first, cmd_acc, cmd_coef});
        end
      end else if (rel_valid) begin
        fail("rel_valid without a command");
      end
      active_before = sts_active;

      // Completions, all four slices alike
      done_valid = 4'd0;
      if (glitch_done) begin
        done_valid  = 4'b0001;
        glitch_done = 1'b0;
      end else if (commands.size() > 0 && commands[0].due <= cycle) begin
        done_valid = 4'hf;
        done_op    = {4{commands[0].op}};
        done_slot  = {4{commands[0].slot}};
        void'(commands.pop_front());
        outstanding--;
      end

      // Egress returns one credit for each beat that leaves
      crd_valid = 1'b0;
      if (credit_times.size() > 0 && credit_times[0] <= cycle) begin
        crd_valid = 1'b1;
        credits++;
        void'(credit_times.pop_front());
      end

      // Slot map and requests
      if (win_op != `WFEC_WIN_NONE)
        windows.push_back('{win_op, win_block, win_mask});
      if (req_valid)
        requests.push_back(req_data);
    end
  end

  // Stimulus helpers, driven at the falling edge
  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic arrive(input logic [2:0] kind, input logic [31:0] header);
    @(negedge clk);
    arr_valid  = 1'b1;
    arr_kind   = kind;
    arr_header = header;
    @(negedge clk);
    arr_valid  = 1'b0;
  endtask

  function automatic logic [31:0] header_of(input logic [11:0] block, input int index);
    return {8'ha5, 8'(index), 4'(index), block};
  endfunction

  // Sends a block every four cycles; lost packets arrive with a failed CRC
  // and returns the cycle of each report
  task automatic send_block(input logic [11:0] block, input logic [15:0] lost, output int at[16]);
    for (int i = 0; i < 16; i++) begin
      @(negedge clk);
      arr_valid  = 1'b1;
      arr_kind   = lost[i] ? `WFEC_ARR_CRC : `WFEC_ARR_GOOD;
      arr_header = header_of(block, i);
      at[i]      = cycle;
      @(negedge clk);
      arr_valid  = 1'b0;
      idle(2);
    end
  endtask

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read);
    int waited = 0;
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = data;
    @(negedge clk);
    cfg_valid = 1'b0;
    while (!sts_valid && waited < 10) begin
      @(negedge clk);
      waited++;
    end
    if (!sts_valid || waited > 7)
      fail($sformatf("no answer within eight cycles at address %h", address));
    read = sts_rdata;
    @(negedge clk);
    if (sts_valid)
      fail("sts_valid longer than one cycle");
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] read;
    access(1'b0, address, 32'd0, read);
    if (read !== value)
      fail($sformatf("read %h gave %h, expected %h", address, read, value));
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] read;
    access(1'b1, address, value, read);
    if (read !== 32'd0)
      fail($sformatf("write %h answered %h, expected zero", address, read));
  endtask

  // Checks the releases of one block's data packets against the expected
  // status, rebuilt headers and gaps
  task automatic check_releases(input logic [11:0] block, input logic [11:0] rebuilt_set,
                                input logic [11:0] skipped);
    logic gap = 1'b0;
    for (int i = 0; i < 12; i++) begin
      release_t got;
      logic [31:0] header;
      if (skipped[i]) begin
        gap = 1'b1;
        continue;
      end
      if (releases.size() == 0) begin
        fail($sformatf("block %h packet %0d not released", block, i));
        return;
      end
      got    = releases.pop_front();
      header = rebuilt_set[i] ? {16'h0000, 4'(i), block} : header_of(block, i);
      if (got.slot !== {block[3:0], 4'(i)} || got.header !== header || got.status !== {gap, rebuilt_set[i]})
        fail($sformatf("block %h packet %0d released as slot %h header %h status %b", block, i,
                       got.slot, got.header, got.status));
      gap = 1'b0;
    end
  endtask

  task automatic expect_window(input logic [1:0] op, input logic [3:0] block, input logic [15:0] mask);
    window_t got;
    if (windows.size() == 0) begin
      fail($sformatf("no slot map operation, expected op %0d block %h mask %h", op, block, mask));
      return;
    end
    got = windows.pop_front();
    if (got.op !== op || got.block !== block || got.mask !== mask)
      fail($sformatf("slot map op %0d block %h mask %h, expected op %0d block %h mask %h",
                     got.op, got.block, got.mask, op, block, mask));
  endtask

  // Checks the recovery of one block: passes of twelve accumulates in
  // increasing survivor order, first flags, write-backs and the coefficients.
  // Every row's coefficients must pick its lost packet out of the survivors:
  // over every data column t they sum to 1 at L[r] and to 0 elsewhere.
  task automatic check_recovery(input logic [11:0] block, input logic [15:0] good_set);
    int lost[$];
    int survivors[$];
    int parity = 0;
    int e;
    for (int i = 0; i < 12; i++)
      if (!good_set[i])
        lost.push_back(i);
    e = lost.size();
    for (int i = 0; i < 16; i++) begin
      if (i < 12 && good_set[i])
        survivors.push_back(i);
      if (i >= 12 && good_set[i] && parity < e) begin
        survivors.push_back(i);
        parity++;
      end
    end
    survivors.sort();

    for (int first_row = 0; first_row < e; first_row += ACC) begin
      logic [7:0] coef[12][ACC];
      for (int s = 0; s < 12; s++) begin
        recovery_t got;
        if (recoveries.size() == 0) begin
          fail($sformatf("block %h: pass from row %0d ends after %0d accumulates", block, first_row, s));
          return;
        end
        got = recoveries.pop_front();
        if (got.op !== `WFEC_OP_ACCUM || got.slot !== {block[3:0], 4'(survivors[s])} || got.first !== (s == 0))
          fail($sformatf("block %h: accumulate %0d is op %0d slot %h first %b, expected slot %h",
                         block, s, got.op, got.slot, got.first, {block[3:0], 4'(survivors[s])}));
        for (int a = 0; a < ACC; a++)
          coef[s][a] = got.coef[8*a +: 8];
      end
      for (int a = 0; a < ACC && first_row + a < e; a++) begin
        recovery_t got;
        if (recoveries.size() == 0) begin
          fail($sformatf("block %h: missing write-back of row %0d", block, first_row + a));
          return;
        end
        got = recoveries.pop_front();
        if (got.op !== `WFEC_OP_WRBACK || got.slot !== {block[3:0], 4'(lost[first_row + a])} ||
            got.acc !== ACC_W'(a))
          fail($sformatf("block %h: write-back op %0d slot %h acc %0d, expected slot %h acc %0d", block,
                         got.op, got.slot, got.acc, {block[3:0], 4'(lost[first_row + a])}, a));
      end
      for (int a = 0; a < ACC; a++) begin
        for (int t = 0; t < 12; t++) begin
          logic [7:0] sum = 8'd0;
          logic [7:0] want;
          for (int s = 0; s < 12; s++)
            sum ^= gf_mul(coef[s][a], weight(survivors[s], t));
          want = (first_row + a < e && lost[first_row + a] == t) ? 8'd1 : 8'd0;
          if (first_row + a >= e) begin
            for (int s = 0; s < 12; s++)
              if (coef[s][a] != 8'd0)
                fail($sformatf("block %h: unused accumulator %0d has coefficients", block, a));
            break;
          end
          if (sum !== want)
            fail($sformatf("block %h: row %0d sums to %h in column %0d", block, first_row + a, sum, t));
        end
      end
    end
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

  // Watchdog
  initial begin
    #(200000 * 1ns);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Test sequence
  int arrivals[16];
  logic [15:0] marked;

  initial begin
    idle(20);
    if ($isunknown({cmd_valid, rel_valid, win_valid, win_base, win_op, req_valid, sts_valid, sts_active, scan_out}))
      fail("control output unknown in reset");
    rst_n = 1'b1;
    idle(5);

    // Registers and clamps
    expect_read(16'h0000, 32'h57464543);
    expect_read(16'h0004, 32'h20000000);
    expect_read(16'h0008, 32'd128);
    expect_read(16'h000c, 32'd512);
    expect_write(16'h0008, 32'd5);
    expect_read(16'h0008, 32'd16);
    expect_write(16'h0008, 32'd300);
    expect_read(16'h0008, 32'd255);
    expect_write(16'h000c, 32'd1000);
    expect_read(16'h000c, 32'd640);
    expect_write(16'h000c, 32'd3);
    expect_read(16'h000c, 32'd16);
    expect_write(16'h0008, 32'd200);
    expect_read(16'h0008, 32'd200);
    expect_write(16'h000c, 32'd60);
    expect_read(16'h000c, 32'd60);
    expect_write(16'h0000, 32'hffffffff);
    expect_read(16'h0000, 32'h57464543);
    expect_write(16'h0010, 32'd7);
    expect_read(16'h0010, 32'd0);
    expect_read(16'h0100, 32'd0);
    expect_read(16'h0038, 32'd0);
    idle(2);
    if (sts_active)
      fail("sts_active with no work");

    // No loss: sixteen good packets, each released three cycles after its report
    send_block(12'h123, 16'h0000, arrivals);
    wait_releases(12, 100);
    for (int i = 0; i < 12; i++)
      if (i < releases.size() && releases[i].at != arrivals[i] + 3)
        fail($sformatf("packet %0d released %0d cycles after its report", i, releases[i].at - arrivals[i]));
    check_releases(12'h123, 12'h000, 12'h000);
    if (!win_valid || win_base !== 12'h123)
      fail($sformatf("window base %h valid %b after the first block", win_base, win_valid));
    idle(20);
    expect_window(`WFEC_WIN_CLEAR, 4'h3, 16'hffff);
    if (win_base !== 12'h124)
      fail($sformatf("window base %h after retirement, expected 124", win_base));

    // One lost data packet
    send_block(12'h124, 16'h0020, arrivals);
    wait_releases(12, 400);
    check_releases(12'h124, 12'h020, 12'h000);
    check_recovery(12'h124, 16'hffdf);
    expect_window(`WFEC_WIN_RESERVE, 4'h4, 16'h0020);
    expect_window(`WFEC_WIN_MARK, 4'h4, 16'h0020);

    // Three lost data packets and a lost parity packet: two passes
    send_block(12'h125, 16'h2482, arrivals);
    wait_releases(12, 800);
    check_releases(12'h125, 12'h482, 12'h000);
    check_recovery(12'h125, 16'hdb7d);
    expect_window(`WFEC_WIN_CLEAR, 4'h4, 16'hffff);
    expect_window(`WFEC_WIN_RESERVE, 4'h5, 16'h0482);
    marked = 16'd0;
    while (windows.size() > 0 && windows[0].op == `WFEC_WIN_MARK) begin
      if (windows[0].block !== 4'h5)
        fail($sformatf("mark of block %h", windows[0].block));
      marked |= windows[0].mask;
      void'(windows.pop_front());
    end
    if (marked !== 16'h0482)
      fail($sformatf("marks cover %h", marked));

    // Six lost packets: one request, then skips and gaps after the second expiry
    send_block(12'h126, 16'h700d, arrivals);
    wait_releases(9, 600);
    if (requests.size() != 1 || requests[0] !== {16'h700d, 12'h126})
      fail($sformatf("%0d requests, first %h", requests.size(), requests.size() ? requests[0] : 28'd0));
    check_releases(12'h126, 12'h000, 12'h00d);
    idle(20);
    expect_window(`WFEC_WIN_CLEAR, 4'h5, 16'hffff);
    expect_window(`WFEC_WIN_CLEAR, 4'h6, 16'hffff);

    // A late copy of a skipped packet is dropped and its slot cleared
    arrive(`WFEC_ARR_GOOD, header_of(12'h126, 0));
    idle(6);
    expect_window(`WFEC_WIN_CLEAR, 4'h6, 16'h0001);
    if (windows.size() != 0)
      fail($sformatf("%0d unexpected slot map operations", windows.size()));
    if (recoveries.size() != 0 || releases.size() != 0)
      fail("unexpected commands");

    // Lockstep error from slices that disagree
    glitch_done = 1'b1;
    idle(40);

    // Status and counters
    expect_read(16'h0004, {4'd2, 12'h127, 13'd0, 1'b1, 1'b1, 1'b1});
    expect_read(16'h0010, 32'd53);
    expect_read(16'h0014, 32'd11);
    expect_read(16'h0018, 32'd0);
    expect_read(16'h001c, 32'd1);
    expect_read(16'h0020, 32'd4);
    expect_read(16'h0024, 32'd3);
    expect_read(16'h0028, 32'd1);
    expect_read(16'h002c, 32'd0);
    expect_read(16'h0030, 32'd45);
    expect_read(16'h0034, 32'd4);
    idle(5);
    if (sts_active)
      fail("sts_active with no work left");

    // After a reset, one report every cycle, with packet 3 reported twice.
    // The first report sets the base for the second, and the repeat is
    // dropped through the forwarded good bit, without a clear.
    rst_n = 1'b0;
    idle(20);
    rst_n = 1'b1;
    idle(5);
    for (int i = 0; i < 17; i++) begin
      @(negedge clk);
      arr_valid  = 1'b1;
      arr_kind   = `WFEC_ARR_GOOD;
      arr_header = header_of(12'h300, (i > 3) ? i - 1 : i);
    end
    @(negedge clk);
    arr_valid = 1'b0;
    wait_releases(12, 200);
    check_releases(12'h300, 12'h000, 12'h000);
    idle(20);
    expect_window(`WFEC_WIN_CLEAR, 4'h0, 16'hffff);
    if (windows.size() != 0)
      fail($sformatf("%0d unexpected slot map operations after the burst", windows.size()));
    expect_read(16'h0004, {4'd2, 12'h301, 13'd0, 1'b0, 1'b0, 1'b1});
    expect_read(16'h0010, 32'd16);
    expect_read(16'h001c, 32'd1);
    expect_read(16'h0030, 32'd12);

    // A packet fetched from the descriptor store must leave before the next
    // packet, even when that one arrives right behind it. Packet 11 of block
    // 301 comes late and moves the release to block 302, whose packet 0 is
    // already stored, and packet 1 follows two cycles later.
    for (int i = 0; i < 11; i++)
      arrive(`WFEC_ARR_GOOD, header_of(12'h301, i));
    arrive(`WFEC_ARR_GOOD, header_of(12'h302, 0));
    idle(100);
    @(negedge clk);
    arr_valid  = 1'b1;
    arr_header = header_of(12'h301, 11);
    @(negedge clk);
    arr_valid  = 1'b0;
    @(negedge clk);
    arr_valid  = 1'b1;
    arr_header = header_of(12'h302, 1);
    @(negedge clk);
    arr_valid  = 1'b0;
    for (int i = 2; i < 16; i++)
      arrive(`WFEC_ARR_GOOD, header_of(12'h302, i));
    wait_releases(24, 200);
    check_releases(12'h301, 12'h000, 12'h000);
    check_releases(12'h302, 12'h000, 12'h000);

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  end

endmodule
