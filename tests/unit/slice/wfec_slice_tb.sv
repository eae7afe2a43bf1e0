`timescale 1ns/1ps
`include "wfec_defs.vh"

// Directed bench of one slice against a model of its buffer and accumulators
module wfec_slice_tb;

  localparam ACC   = `WFEC_ACC;
  localparam ACC_W = `WFEC_ACC_W;

  // Clock and reset
  real  period_ns = 0.941;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Ports
  logic               ing_valid = 1'b0;
  logic [1:0]         ing_beat = 2'd0;
  logic [7:0]         ing_slot = 8'd0;
  logic               ing_write = 1'b0;
  logic [191:0]       ing_data = '0;
  logic               cmd_valid = 1'b0;
  logic [1:0]         cmd_op = 2'd0;
  logic [7:0]         cmd_slot = 8'd0;
  logic               cmd_first = 1'b0;
  logic [ACC_W-1:0]   cmd_acc = '0;
  logic [8*ACC-1:0]   cmd_coef = '0;
  wire                done_valid;
  wire  [1:0]         done_op;
  wire  [7:0]         done_slot;
  wire                done_idle;
  wire                egr_valid;
  wire  [1:0]         egr_beat;
  wire  [191:0]       egr_data;
  wire  [2:0]         scan_out;

  wfec_slice dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (3'b000),
    .scan_out  (scan_out),
    .ing_valid (ing_valid),
    .ing_beat  (ing_beat),
    .ing_slot  (ing_slot),
    .ing_write (ing_write),
    .ing_data  (ing_data),
    .cmd_valid (cmd_valid),
    .cmd_op    (cmd_op),
    .cmd_slot  (cmd_slot),
    .cmd_first (cmd_first),
    .cmd_acc   (cmd_acc),
    .cmd_coef  (cmd_coef),
    .done_valid(done_valid),
    .done_op   (done_op),
    .done_slot (done_slot),
    .done_idle (done_idle),
    .egr_valid (egr_valid),
    .egr_beat  (egr_beat),
    .egr_data  (egr_data)
  );

  // Bookkeeping
  int errors = 0;
  int cycle = 0;

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endtask

  function automatic logic [7:0] gf_mul(input logic [7:0] x, input logic [7:0] y);
    logic [7:0] result;
    logic [7:0] shifted;
    result = 8'h00;
    shifted = x;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (y[bit_index])
        result ^= shifted;
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1d : 8'h00);
    end
    return result;
  endfunction

  function automatic logic [191:0] gf_scale(input logic [7:0] coef, input logic [191:0] data);
    logic [191:0] result;
    for (int n = 0; n < 24; n++)
      result[8*n +: 8] = gf_mul(coef, data[8*n +: 8]);
    return result;
  endfunction

  function automatic logic [191:0] random_beat();
    logic [191:0] result;
    for (int n = 0; n < 6; n++)
      result[32*n +: 32] = $urandom;
    return result;
  endfunction

  // Model of the buffer and the accumulators
  logic [767:0] memory [0:255];
  bit           known [0:255];
  logic [767:0] accumulator [0:ACC-1];

  // Stimulus queues, read by the drivers below
  typedef struct {
    int           not_before;
    logic [7:0]   slot;
    logic [1:0]   write;
    logic [767:0] data;
  } packet_t;

  typedef struct {
    int               not_before;
    logic [1:0]       op;
    logic [7:0]       slot;
    logic             first;
    logic [ACC_W-1:0] acc;
    logic [8*ACC-1:0] coef;
    int               latency;
  } command_t;

  packet_t  packets [$];
  command_t commands [$];

  // Expectations, filled by the monitor as the slice accepts commands
  typedef struct {
    int           issued;
    logic [7:0]   slot;
    logic [767:0] data;
    int           latency;
  } release_t;

  typedef struct {
    logic [1:0] op;
    logic [7:0] slot;
  } done_t;

  release_t releases [$];
  done_t    dones [$];
  int       outstanding = 0;
  int       next_beat = 0;
  int       last_beat_cycle = 0;
  int       beats_seen = 0;
  int       dones_seen = 0;
  int       first_beat_cycle = -1;
  int       first_command_cycle = -1;
  int       last_done_cycle = 0;
  int       reset_cycles = 0;
  int       cmd_latency = 0;

  // Ingress driver
  initial begin
    packet_t packet;
    forever begin
      @(negedge clk);
      ing_valid = 1'b0;
      if (packets.size() != 0 && packets[0].not_before <= cycle) begin
        packet = packets.pop_front();
        for (int b = 0; b < 4; b++) begin
          ing_valid = 1'b1;
          ing_beat = b[1:0];
          ing_slot = packet.slot;
          ing_write = (b == 1) ? packet.write[0] : (b == 3) ? packet.write[1] : 1'b0;
          ing_data = packet.data[192*b +: 192];
          if (b < 3)
            @(negedge clk);
        end
      end
    end
  end

  // Command driver; like control, it keeps at most four commands outstanding
  initial begin
    command_t command;
    forever begin
      @(negedge clk);
      cmd_valid = 1'b0;
      cmd_latency = 0;
      if (commands.size() != 0 && commands[0].not_before <= cycle && outstanding < `WFEC_CMD_DEPTH) begin
        command = commands.pop_front();
        cmd_valid = 1'b1;
        cmd_op = command.op;
        cmd_slot = command.slot;
        cmd_first = command.first;
        cmd_acc = command.acc;
        cmd_coef = command.coef;
        cmd_latency = command.latency;
      end
    end
  end

  // Monitor: samples every port at the rising edge, in the cycle that ends there
  logic [191:0] even_beat;

  always @(posedge clk) begin
    release_t expected;
    done_t    reported;

    if (!rst_n) begin
      reset_cycles++;
      if (reset_cycles > 1 && (egr_valid || done_valid))
        fail("output valid during reset");
      releases.delete();
      dones.delete();
      outstanding = 0;
      next_beat = 0;
    end else begin
      reset_cycles = 0;
      if ($isunknown({egr_valid, egr_beat, done_valid, done_op, done_slot, done_idle}))
        fail("unknown value on a control output");

      // Ingress into the model
      if (ing_valid && !ing_beat[0])
        even_beat = ing_data;
      if (ing_valid && ing_beat == 2'd1 && ing_write)
        memory[ing_slot][383:0] = {ing_data, even_beat};
      if (ing_valid && ing_beat == 2'd3 && ing_write)
        memory[ing_slot][767:384] = {ing_data, even_beat};

      // Commands into the model
      if (cmd_valid) begin
        outstanding++;
        if (first_command_cycle < 0)
          first_command_cycle = cycle;
        dones.push_back('{op: cmd_op, slot: cmd_slot});
        case (cmd_op)
          `WFEC_OP_RELEASE: begin
            if (!known[cmd_slot])
              fail($sformatf("bench releases slot %0d with unknown contents", cmd_slot));
            releases.push_back('{issued: cycle, slot: cmd_slot, data: memory[cmd_slot], latency: cmd_latency});
          end
          `WFEC_OP_ACCUM: begin
            for (int a = 0; a < ACC; a++)
              for (int b = 0; b < 4; b++)
                accumulator[a][192*b +: 192] = (cmd_first ? 192'd0 : accumulator[a][192*b +: 192]) ^
                                                gf_scale(cmd_coef[8*a +: 8], memory[cmd_slot][192*b +: 192]);
          end
          default: begin
            memory[cmd_slot] = accumulator[cmd_acc];
            known[cmd_slot] = 1'b1;
          end
        endcase
      end

      // Egress against the oldest release
      if (egr_valid) begin
        beats_seen++;
        if (releases.size() == 0) begin
          fail("egress beat without a release");
        end else begin
          expected = releases[0];
          if (egr_beat != next_beat[1:0])
            fail($sformatf("egress beat %0d, expected %0d", egr_beat, next_beat));
          if (egr_data !== expected.data[192*next_beat +: 192])
            fail($sformatf("slot %0d beat %0d data %h, expected %h", expected.slot, next_beat,
                           egr_data, expected.data[192*next_beat +: 192]));
          if (next_beat == 0) begin
            if (first_beat_cycle < 0)
              first_beat_cycle = cycle;
            if (expected.latency != 0 && cycle - expected.issued != expected.latency)
              fail($sformatf("slot %0d first beat after %0d cycles, expected %0d", expected.slot,
                             cycle - expected.issued, expected.latency));
          end else if (cycle != last_beat_cycle + 1) begin
            fail($sformatf("slot %0d beat %0d not in the cycle after beat %0d", expected.slot, next_beat, next_beat - 1));
          end
          last_beat_cycle = cycle;
          next_beat = (next_beat + 1) % 4;
          if (next_beat == 0)
            void'(releases.pop_front());
        end
      end

      // Completions in order
      if (done_valid) begin
        dones_seen++;
        outstanding--;
        last_done_cycle = cycle;
        if (dones.size() == 0) begin
          fail("done without a command");
        end else begin
          reported = dones.pop_front();
          if (done_op != reported.op || done_slot != reported.slot)
            fail($sformatf("done op %0d slot %0d, expected op %0d slot %0d", done_op, done_slot,
                           reported.op, reported.slot));
        end
      end

      // Idle only with nothing on the outputs
      if (done_idle && (egr_valid || done_valid))
        fail("done_idle high with a valid output");
    end

    cycle++;
  end

  // Stimulus
  function automatic void send_packet(input logic [7:0] slot, input logic [1:0] write, input int not_before);
    packet_t packet;
    packet.not_before = not_before;
    packet.slot = slot;
    packet.write = write;
    for (int b = 0; b < 4; b++)
      packet.data[192*b +: 192] = random_beat();
    packets.push_back(packet);
    if (write == 2'b11)
      known[slot] = 1'b1;
  endfunction

  function automatic void send_command(input logic [1:0] op, input logic [7:0] slot, input logic first,
                                       input logic [ACC_W-1:0] acc, input logic [8*ACC-1:0] coef,
                                       input int not_before, input int latency);
    commands.push_back('{not_before: not_before, op: op, slot: slot, first: first, acc: acc, coef: coef,
                         latency: latency});
  endfunction

  function automatic logic [8*ACC-1:0] random_coef();
    logic [8*ACC-1:0] coef;
    for (int a = 0; a < ACC; a++)
      coef[8*a +: 8] = $urandom;
    return coef;
  endfunction

  task automatic wait_quiet();
    int quiet;
    quiet = 0;
    while (quiet < 8) begin
      @(posedge clk);
      if (packets.size() == 0 && commands.size() == 0 && outstanding == 0 && releases.size() == 0 &&
          !ing_valid && !cmd_valid)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  task automatic check_idle(input bit expected, input string where);
    @(negedge clk);
    if (done_idle !== expected)
      fail($sformatf("done_idle %b %s", done_idle, where));
  endtask

  // Watchdog
  initial begin
    #(20000.0 * period_ns);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  // Tests
  int seed = 1;
  int start_cycle;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int s = 0; s < 256; s++)
      known[s] = 1'b0;

    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    check_idle(1'b1, "after reset");

    // Fill slots 0 to 63 at line rate, then rewrite bank A alone of 56 to 63
    // and neither bank of slot 0
    for (int s = 0; s < 64; s++)
      send_packet(s[7:0], 2'b11, 0);
    for (int s = 56; s < 64; s++)
      send_packet(s[7:0], 2'b01, 0);
    send_packet(8'd0, 2'b00, 0);
    wait_quiet();
    check_idle(1'b1, "after ingress");

    // Release latency from idle: three cycles
    send_command(`WFEC_OP_RELEASE, 8'd5, 1'b0, '0, '0, 0, 3);
    check_idle(1'b1, "with a command at the port");
    check_idle(1'b1, "with a command in the input register");
    check_idle(1'b0, "with a release running");
    wait_quiet();

    // Release that meets an ingress bank A write: four cycles
    start_cycle = cycle + 4;
    send_packet(8'd100, 2'b11, start_cycle);
    send_command(`WFEC_OP_RELEASE, 8'd6, 1'b0, '0, '0, start_cycle + 1, 4);
    wait_quiet();

    // Back-to-back releases stream without a gap
    for (int s = 8; s < 24; s++)
      send_command(`WFEC_OP_RELEASE, s[7:0], 1'b0, '0, '0, 0, 0);
    wait_quiet();

    // Packets without a write keep their old data
    send_command(`WFEC_OP_RELEASE, 8'd60, 1'b0, '0, '0, 0, 0);
    send_command(`WFEC_OP_RELEASE, 8'd0, 1'b0, '0, '0, 0, 0);
    wait_quiet();

    // Recovery pass: twelve survivors into every accumulator, then write-back
    for (int k = 0; k < 12; k++)
      send_command(`WFEC_OP_ACCUM, 8'(24 + k), k == 0, '0, random_coef(), 0, 0);
    for (int a = 0; a < ACC; a++)
      send_command(`WFEC_OP_WRBACK, 8'(200 + a), 1'b0, a[ACC_W-1:0], '0, 0, 0);
    for (int a = 0; a < ACC; a++)
      send_command(`WFEC_OP_RELEASE, 8'(200 + a), 1'b0, '0, '0, 0, 0);
    wait_quiet();

    // Accumulation goes on after a write-back when first is clear
    send_command(`WFEC_OP_ACCUM, 8'd40, 1'b1, '0, random_coef(), 0, 0);
    send_command(`WFEC_OP_WRBACK, 8'd210, 1'b0, '0, '0, 0, 0);
    send_command(`WFEC_OP_ACCUM, 8'd41, 1'b0, '0, random_coef(), 0, 0);
    send_command(`WFEC_OP_ACCUM, 8'd42, 1'b0, '0, random_coef(), 0, 0);
    send_command(`WFEC_OP_WRBACK, 8'd211, 1'b0, ACC_W'(ACC - 1), '0, 0, 0);
    send_command(`WFEC_OP_RELEASE, 8'd210, 1'b0, '0, '0, 0, 0);
    send_command(`WFEC_OP_RELEASE, 8'd211, 1'b0, '0, '0, 0, 0);
    wait_quiet();

    // Write-back that meets an ingress bank A write, then both slots read back
    start_cycle = cycle + 4;
    send_packet(8'd101, 2'b11, start_cycle);
    send_command(`WFEC_OP_WRBACK, 8'd212, 1'b0, '0, '0, start_cycle + 1, 0);
    send_command(`WFEC_OP_RELEASE, 8'd212, 1'b0, '0, '0, start_cycle + 2, 0);
    send_command(`WFEC_OP_RELEASE, 8'd101, 1'b0, '0, '0, start_cycle + 8, 0);
    wait_quiet();

    // Throughput: line-rate ingress beside interleaved releases and accumulates
    for (int s = 0; s < 32; s++)
      send_packet(8'(128 + s), 2'b11, 0);
    for (int k = 0; k < 24; k++) begin
      send_command(`WFEC_OP_RELEASE, 8'(k), 1'b0, '0, '0, 0, 0);
      send_command(`WFEC_OP_ACCUM, 8'(24 + k), k == 0, '0, random_coef(), 0, 0);
    end
    for (int a = 0; a < ACC; a++)
      send_command(`WFEC_OP_WRBACK, 8'(220 + a), 1'b0, a[ACC_W-1:0], '0, 0, 0);
    beats_seen = 0;
    first_beat_cycle = -1;
    first_command_cycle = -1;
    wait_quiet();
    $display("command cycles %0d", last_done_cycle - first_command_cycle + 1);
    if (last_done_cycle - first_command_cycle + 1 > 24 * 4 + 16)
      fail($sformatf("48 commands took %0d cycles", last_done_cycle - first_command_cycle + 1));
    $display("release beats %0d", beats_seen);
    $display("release cycles %0d", last_beat_cycle - first_beat_cycle + 1);
    if (last_beat_cycle - first_beat_cycle + 1 > 24 * 4 + 8)
      fail($sformatf("96 release beats took %0d cycles", last_beat_cycle - first_beat_cycle + 1));
    for (int a = 0; a < ACC; a++)
      send_command(`WFEC_OP_RELEASE, 8'(220 + a), 1'b0, '0, '0, 0, 0);
    wait_quiet();

    // Reset in mid-traffic, then a beat and a command in the first cycle after it
    for (int s = 0; s < 8; s++)
      send_packet(8'(160 + s), 2'b11, 0);
    for (int k = 0; k < 12; k++)
      send_command(k[0] ? `WFEC_OP_ACCUM : `WFEC_OP_RELEASE, 8'(k), 1'b1, '0, random_coef(), 0, 0);
    repeat (14) @(negedge clk);
    rst_n = 1'b0;
    packets.delete();
    commands.delete();
    for (int s = 160; s < 168; s++)
      known[s] = 1'b0;
    repeat (15) @(negedge clk);
    send_packet(8'd170, 2'b11, cycle + 1);
    send_command(`WFEC_OP_RELEASE, 8'd7, 1'b0, '0, '0, cycle + 1, 3);
    @(negedge clk);
    rst_n = 1'b1;
    wait_quiet();
    send_command(`WFEC_OP_RELEASE, 8'd170, 1'b0, '0, '0, 0, 0);
    wait_quiet();
    check_idle(1'b1, "at the end");

    $display("completions %0d", dones_seen);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
