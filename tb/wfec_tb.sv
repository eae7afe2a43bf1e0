`timescale 1ns/1ps

// Self-checking top-level testbench of the decoder
module wfec_tb;

  import wfec_model_pkg::*;
  import wfec_gen_pkg::*;

  // Ready patterns
  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;

  // Register addresses
  localparam bit [15:0] ADDR_ID               = 16'h0000;
  localparam bit [15:0] ADDR_STATUS           = 16'h0004;
  localparam bit [15:0] ADDR_END_TIMEOUT      = 16'h0008;
  localparam bit [15:0] ADDR_RETX_TIMEOUT     = 16'h000C;
  localparam bit [15:0] ADDR_GOOD_PACKETS     = 16'h0010;
  localparam bit [15:0] ADDR_CRC_ERRORS       = 16'h0014;
  localparam bit [15:0] ADDR_FRAMING_ERRORS   = 16'h0018;
  localparam bit [15:0] ADDR_DROPPED_PACKETS  = 16'h001C;
  localparam bit [15:0] ADDR_REBUILT_PACKETS  = 16'h0020;
  localparam bit [15:0] ADDR_LOST_PACKETS     = 16'h0024;
  localparam bit [15:0] ADDR_RETX_REQUESTS    = 16'h0028;
  localparam bit [15:0] ADDR_RETX_DISCARDED   = 16'h002C;
  localparam bit [15:0] ADDR_RELEASED_PACKETS = 16'h0030;
  localparam bit [15:0] ADDR_BLOCKS_RETIRED   = 16'h0034;
  localparam bit [31:0] ID_VALUE              = 32'h57464543;

  // No-loss latency of the specification's pipeline: 15 cycles, or 16 when
  // the release read meets an ingress write
  localparam int NO_LOSS_LATENCY = 16;

  // Design ports
  logic         clk;
  logic         rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;
  logic         rx_valid;
  logic         rx_sop;
  logic         rx_eop;
  logic [767:0] rx_data;
  wire          rr_valid;
  logic         rr_ready;
  wire  [63:0]  rr_data;
  wire          eg_valid;
  logic         eg_ready;
  wire          eg_sop;
  wire          eg_eop;
  wire  [767:0] eg_data;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  wfec dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .rx_valid (rx_valid),
    .rx_sop   (rx_sop),
    .rx_eop   (rx_eop),
    .rx_data  (rx_data),
    .rr_valid (rr_valid),
    .rr_ready (rr_ready),
    .rr_data  (rr_data),
    .eg_valid (eg_valid),
    .eg_ready (eg_ready),
    .eg_sop   (eg_sop),
    .eg_eop   (eg_eop),
    .eg_data  (eg_data),
    .reg_clk  (reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req  (reg_req),
    .reg_write(reg_write),
    .reg_addr (reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack  (reg_ack),
    .reg_rdata(reg_rdata)
  );

  // Bench state
  wfec_model     model;
  wfec_stimulus  stim;
  wfec_random    ready_rng;
  string         test_name;
  real           period_ns;
  longint        cycle_count;
  int            errors;
  int            printed_errors;
  bit            verbose;
  bit            bench_ready;

  // Reset tracking in the clk domain
  bit       in_reset;
  longint   reset_low_cycle;
  bit       model_feed;
  bit       outputs_checked;

  // Ready patterns
  int       eg_mode;
  int       eg_percent;
  int       rr_mode;
  int       rr_percent;

  // Hold rule of eg_* and rr_*
  bit         eg_stalled;
  bit [769:0] eg_held;
  bit         rr_stalled;
  bit [63:0]  rr_held;

  // Egress assembly
  int       eg_count;
  packet_t  eg_packet;
  longint   eg_first;
  longint   delivered_packets;
  longint   delivered_rebuilt;
  longint   requests_seen;
  longint   egress_time [int];
  longint   request_time [int];

  // Loose checking, where the order of events is left to the design
  bit        loose;
  bit [11:0] loose_block;
  int        loose_index;
  bit        loose_started;
  bit        loose_gap_pending;
  longint    loose_delivered;
  longint    loose_rebuilt;
  longint    loose_requests;
  longint    loose_blocks [int];

  // Workload figures
  bit        workload_active;
  longint    workload_first_beat;
  longint    workload_last_beat;
  longint    workload_beats [int];

  // Register side
  bit        reg_master_reset;
  int        reg_reset_run;
  int        reg_since_reset;
  bit        reg_ack_last;
  bit [31:0] reg_rdata_last;
  bit        agent_touched;

  function automatic void fail(string text);
    errors++;
    if (printed_errors < 40) begin
      printed_errors++;
      $display("ERROR [%0t, cycle %0d, %s]: %s", $time, cycle_count, test_name, text);
    end
  endfunction

  function automatic void note(string text);
    $display("[%0t, cycle %0d] %s", $time, cycle_count, text);
  endfunction

  // Clocks
  initial begin
    int period_ps;
    int high_ps;
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    period_ps = int'(period_ns * 1000.0);
    high_ps   = period_ps / 2;
    forever begin
      #(high_ps / 1000.0);
      clk = 1;
      #((period_ps - high_ps) / 1000.0);
      clk = 0;
    end
  end

  initial begin
    reg_clk = 0;
    #3.3;
    forever begin
      #5;
      reg_clk = ~reg_clk;
    end
  end

  // Watchdog
  initial begin
    longint limit_ns;
    if (!$value$plusargs("watchdog_ns=%d", limit_ns))
      limit_ns = 400000;
    #(limit_ns * 1.0);
    $display("ERROR: watchdog expired after %0d ns in test %s", limit_ns, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // Driver and monitors, one process so that their order is fixed
  always @(posedge clk) begin
    drive_t beat;
    cycle_count = cycle_count + 1;
    if (bench_ready) begin
      model.now = cycle_count;

      // Reset seen at the pin
      if (!rst_n && !in_reset) begin
        in_reset        = 1;
        reset_low_cycle = cycle_count;
        model_feed      = 0;
      end else if (rst_n && in_reset) begin
        in_reset         = 0;
        model.reset();
        model_feed       = 1;
        eg_count         = 0;
        outputs_checked  = 1;
      end

      if (model_feed) begin
        model.ingress(rx_valid, rx_sop, rx_eop, rx_data);
        if (rx_valid && workload_active) begin
          if (workload_first_beat < 0)
            workload_first_beat = cycle_count;
          workload_last_beat = cycle_count;
        end
      end

      if (outputs_checked)
        check_outputs();

      if (model_feed) begin
        model.note_rr_ready(rr_ready);
        model.note_eg_ready(eg_ready);
        if (!loose)
          model.tick();
        if (model.errors > 0) begin
          while (model.messages.size() > 0)
            fail({"model: ", model.messages.pop_front()});
          model.errors = 0;
        end
      end

      // Next beat
      beat = stim.next_beat(cycle_count);
      rx_valid <= beat.valid;
      rx_sop   <= beat.valid && beat.sop;
      rx_eop   <= beat.valid && beat.eop;
      rx_data  <= beat.valid ? beat.data : '0;
      if (verbose && beat.valid && beat.sop)
        note($sformatf("ingress header %08h", beat.data[31:0]));

      // Ready patterns
      case (eg_mode)
        READY_HIGH: eg_ready <= 1;
        READY_LOW:  eg_ready <= 0;
        default:    eg_ready <= ready_rng.chance(eg_percent);
      endcase
      case (rr_mode)
        READY_HIGH: rr_ready <= 1;
        READY_LOW:  rr_ready <= 0;
        default:    rr_ready <= ready_rng.chance(rr_percent);
      endcase
    end
  end

  function automatic void check_outputs();
    string text;
    if (in_reset) begin
      eg_stalled = 0;
      rr_stalled = 0;
    end
    if (in_reset && cycle_count - reset_low_cycle >= 4) begin
      if (eg_valid !== 1'b0)
        fail("eg_valid not low in reset");
      if (rr_valid !== 1'b0)
        fail("rr_valid not low in reset");
      return;
    end
    if ($isunknown(eg_valid) || $isunknown(rr_valid))
      fail("eg_valid or rr_valid unknown after reset");

    // A beat or request that was not taken stays until it is
    if (eg_stalled && (eg_valid !== 1'b1 || eg_sop !== eg_held[769] || eg_eop !== eg_held[768] ||
                       eg_data !== eg_held[767:0]))
      fail("eg_* changed before its beat was taken");
    if (rr_stalled && (rr_valid !== 1'b1 || rr_data !== rr_held))
      fail($sformatf("rr_data changed from %016h to %016h before the request was taken", rr_held, rr_data));
    eg_stalled = !in_reset && eg_valid === 1'b1 && !eg_ready;
    rr_stalled = !in_reset && rr_valid === 1'b1 && !rr_ready;
    eg_held    = {eg_sop, eg_eop, eg_data};
    rr_held    = rr_data;

    // Egress
    if (eg_valid === 1'b1 && eg_ready) begin
      if (eg_count != 0 && eg_sop) begin
        fail($sformatf("eg_sop on beat %0d of a packet", eg_count));
        eg_count = 0;
      end
      if (eg_count == 0 && eg_sop !== 1'b1)
        fail("first beat of a packet without eg_sop");
      if ((eg_count == 3) != (eg_eop === 1'b1))
        fail($sformatf("eg_eop %0b on beat %0d", eg_eop, eg_count));
      eg_packet[768*eg_count +: 768] = eg_data;
      if (eg_count == 0)
        eg_first = cycle_count;
      eg_count++;
      if (eg_count == 4) begin
        eg_count = 0;
        delivered_packets++;
        if (eg_packet[3040])
          delivered_rebuilt++;
        egress_time[eg_packet[15:0]] = eg_first;
        if (verbose)
          note($sformatf("egress block %0d packet %0d status %0h", eg_packet[11:0], eg_packet[15:12], eg_packet[3071:3040]));
        if (loose) begin
          loose_observe(eg_packet);
        end else if (!model.observe(eg_packet, eg_first, text)) begin
          fail(text);
        end
      end
    end

    // Retransmission requests
    if (rr_valid === 1'b1 && rr_ready) begin
      requests_seen++;
      request_time[rr_data[11:0]] = cycle_count;
      if (verbose)
        note($sformatf("request block %0d bitmap %04h", rr_data[11:0], rr_data[31:16]));
      if (rr_data[15:12] != 0 || rr_data[63:32] != 0)
        fail($sformatf("rr_data %016h has bits set outside its fields", rr_data));
      if (loose) begin
        loose_requests++;
      end else if (!model.observe_request(rr_data[11:0], rr_data[31:16], text)) begin
        fail(text);
      end
      stim.answer_request(rr_data[11:0], rr_data[31:16], cycle_count);
    end
  endfunction

  // Loose check of order, content and gap flag
  function automatic void loose_observe(packet_t got);
    bit [11:0] block;
    bit [3:0]  index;
    bit        rebuilt;
    int        position;
    packet_t   want;
    rebuilt = got[3040];
    block   = got[11:0];
    index   = got[15:12];
    if (!stim.gen.store.exists({block, index}) || index >= 12) begin
      fail($sformatf("delivered packet with header %08h names no data packet sent", got[31:0]));
      return;
    end
    if (!loose_started) begin
      loose_started = 1;
      loose_block   = block;
      loose_index   = 0;
    end
    position = int'(12'(block - loose_block)) * 12 + index - loose_index;
    if (position < 0 || 12'(block - loose_block) >= 2048) begin
      fail($sformatf("block %0d packet %0d delivered out of order", block, index));
      return;
    end
    want = stim.gen.packet(block, index);
    if (rebuilt)
      want[31:0] = {16'h0000, index, block};
    want[3071:3040] = {30'd0, (position > 0) || loose_gap_pending, rebuilt};
    if (got != want)
      fail($sformatf("block %0d packet %0d (%s) differs: header %08h want %08h, status %08h want %08h",
                     block, index, rebuilt ? "rebuilt" : "received", got[31:0], want[31:0],
                     got[3071:3040], want[3071:3040]));
    loose_gap_pending = 0;
    loose_delivered++;
    if (rebuilt)
      loose_rebuilt++;
    if (loose_blocks.exists(block))
      loose_blocks[block]++;
    else
      loose_blocks[block] = 1;
    loose_block = block;
    loose_index = index + 1;
    if (loose_index == 12) begin
      loose_block = block + 12'd1;
      loose_index = 0;
    end
  endfunction

  // No acknowledge while either side is in reset, and read data held while
  // reg_ack is high
  always @(posedge reg_clk) begin
    if (bench_ready) begin
      if (!reg_rst_n || !rst_n) begin
        reg_reset_run++;
        reg_since_reset = 0;
      end else begin
        reg_reset_run = 0;
        if (reg_since_reset < 1000)
          reg_since_reset++;
      end
      // An access that meets a reset may wait for the clk side to re-arm
      if (reg_since_reset < 16)
        agent_touched = 1;
      if (outputs_checked && reg_ack === 1'b1 && !reg_ack_last && reg_reset_run >= 4)
        fail("reg_ack rose while a reset was asserted");
      if (outputs_checked && reg_reset_run == 0 && $isunknown(reg_ack))
        fail("reg_ack unknown after reset");
      if (outputs_checked && reg_reset_run == 0 && reg_ack === 1'b1 && reg_ack_last &&
          reg_rdata !== reg_rdata_last)
        fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high", reg_rdata_last, reg_rdata));
      reg_ack_last   = (reg_ack === 1'b1);
      reg_rdata_last = reg_rdata;
    end
  end

  // One process performs every register access, so that its handshake
  // appears once in the compiled bench
  bit        agent_write;
  bit [15:0] agent_address;
  bit [31:0] agent_wdata;
  bit [31:0] agent_rdata;
  bit        agent_completed;
  int        agent_ticket;
  int        agent_finished;
  longint    agent_ack_cycle;

  task automatic reg_access(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit completed);
    agent_write   = write;
    agent_address = address;
    agent_wdata   = wdata;
    agent_ticket++;
    wait (agent_finished == agent_ticket);
    rdata     = agent_rdata;
    completed = agent_completed;
    // A falling reg_clk edge can meet a rising clk edge, so the scenario
    // goes on from a falling clk edge
    @(negedge clk);
  endtask

  initial begin
    agent_ticket   = 0;
    agent_finished = 0;
    forever begin
      int waited;
      wait (agent_ticket != agent_finished);
      agent_completed = 0;
      agent_rdata     = 0;
      @(negedge reg_clk);
      waited = 0;
      while (reg_ack === 1'b1 && waited < 400) begin
        @(negedge reg_clk);
        waited++;
      end
      if (!reg_master_reset && reg_rst_n) begin
        reg_req       = 1;
        reg_write     = agent_write;
        reg_addr      = agent_address;
        reg_wdata     = agent_write ? agent_wdata : 32'h0;
        agent_touched = 0;
        waited = 0;
        while (!reg_master_reset && reg_ack !== 1'b1 && waited <= 400) begin
          @(negedge reg_clk);
          waited++;
        end
        if (waited > 400) begin
          fail($sformatf("register access to %04h not acknowledged", agent_address));
          reg_req = 0;
        end else if (!reg_master_reset) begin
          // Acknowledge within 8 cycles of the edge that samples the request
          if (!agent_touched && waited > 9)
            fail($sformatf("reg_ack rose %0d reg_clk cycles after the request to %04h was sampled",
                           waited - 1, agent_address));
          agent_rdata     = reg_rdata;
          agent_ack_cycle = cycle_count;
          reg_req = 0;
          waited = 0;
          @(negedge reg_clk);
          while (!reg_master_reset && reg_ack === 1'b1 && waited <= 400) begin
            @(negedge reg_clk);
            waited++;
          end
          if (waited > 400)
            fail($sformatf("reg_ack stays high after access to %04h", agent_address));
          else if (!reg_master_reset)
            agent_completed = 1;
        end
      end
      agent_finished = agent_ticket;
    end
  end

  task automatic reg_read(input bit [15:0] address, output bit [31:0] value);
    bit completed;
    reg_access(0, address, 0, value, completed);
    if (!completed)
      fail($sformatf("read of %04h did not complete", address));
  endtask

  task automatic reg_write_value(input bit [15:0] address, input bit [31:0] value);
    bit [31:0] ignored;
    bit        completed;
    reg_access(1, address, value, ignored, completed);
    if (!completed)
      fail($sformatf("write of %04h did not complete", address));
    if (address == ADDR_END_TIMEOUT)
      model.write_end_timeout(value);
    if (address == ADDR_RETX_TIMEOUT)
      model.write_retx_timeout(value);
  endtask

  task automatic expect_register(input bit [15:0] address, input bit [31:0] want, input string name);
    bit [31:0] value;
    reg_read(address, value);
    if (value !== want)
      fail($sformatf("%s (%04h) reads %08h, expected %08h", name, address, value, want));
  endtask

  // Resets and register port inputs change at falling edges, so that every
  // simulator samples them at the same rising edge
  // Stimulus stops two cycles before the reset ends, because nothing may be
  // presented before the eighth cycle after the rising edge
  task automatic pulse_rst(int cycles);
    @(negedge clk);
    rst_n = 0;
    repeat (cycles - 2) @(negedge clk);
    stim.hold_until = 64'h7FFFFFFFFFFFFFFF;
    repeat (2) @(negedge clk);
    rst_n = 1;
    stim.flush(cycle_count + 10);
  endtask

  // The register master shares reg_rst_n, so it drops its request and may
  // start a new access in the first cycle after the reset
  task automatic pulse_reg_rst(int cycles);
    @(negedge reg_clk);
    reg_rst_n        = 0;
    reg_req          = 0;
    reg_master_reset = 1;
    repeat (cycles) @(negedge reg_clk);
    reg_rst_n        = 1;
    reg_master_reset = 0;
  endtask

  // Stimulus helpers
  bit [11:0] next_block;

  function automatic bit [11:0] take(int count);
    bit [11:0] first;
    first      = next_block;
    next_block = next_block + 12'(count);
    return first;
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_sent(int limit);
    int waited;
    waited = 0;
    while (stim.busy() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("stimulus still queued after %0d cycles (%0d beats left)", limit, stim.main_queue.size()));
  endtask

  task automatic wait_packets_sent(longint count, int limit);
    int waited;
    waited = 0;
    while (stim.sent_packets < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // Wait until the model expects nothing more, then give the design time to
  // show anything it should not
  task automatic drain(int limit);
    int waited;
    int calm;
    wait_sent(limit);
    waited = 0;
    calm   = 0;
    while (calm < 64 && waited < limit) begin
      @(negedge clk);
      waited++;
      if (model.quiet() && eg_count == 0 && !stim.busy())
        calm++;
      else
        calm = 0;
    end
    if (calm < 64) begin
      fail($sformatf("design did not finish in %0d cycles: %0d packets and %0d requests still expected, base %0d",
                     limit, model.items.size(), model.mandatory_requests(), model.base));
      if (model.items.size() > 0)
        note($sformatf("next expected: block %0d packet %0d", model.items[0].block, model.items[0].index));
    end
    wait_cycles(200);
  endtask

  // Counters and status against the model
  task automatic check_counters(string name);
    bit [31:0] value;
    bit [31:0] good;
    bit [31:0] dropped;
    reg_read(ADDR_STATUS, value);
    if (value[0] !== model.base_valid || value[1] !== 1'b0 ||
        (model.base_valid && value[27:16] !== model.base))
      fail($sformatf("%s: STATUS %08h, expected base valid %0b base %0d and no lockstep error",
                     name, value, model.base_valid, model.base));
    reg_read(ADDR_GOOD_PACKETS, good);
    reg_read(ADDR_DROPPED_PACKETS, dropped);
    if (good < 32'(model.good_packets) || good > 32'(model.good_packets + model.ambiguous_count) ||
        dropped < 32'(model.dropped_packets) || dropped > 32'(model.dropped_packets + model.ambiguous_count) ||
        good + dropped != 32'(model.good_or_dropped))
      fail($sformatf("%s: GOOD_PACKETS %0d and DROPPED_PACKETS %0d, expected %0d and %0d (%0d either way)",
                     name, good, dropped, model.good_packets, model.dropped_packets, model.ambiguous_count));
    expect_register(ADDR_CRC_ERRORS, 32'(model.crc_errors), {name, ": CRC_ERRORS"});
    expect_register(ADDR_FRAMING_ERRORS, 32'(model.framing_errors), {name, ": FRAMING_ERRORS"});
    expect_register(ADDR_REBUILT_PACKETS, 32'(model.rebuilt_packets), {name, ": REBUILT_PACKETS"});
    expect_register(ADDR_LOST_PACKETS, 32'(model.lost_packets), {name, ": LOST_PACKETS"});
    expect_register(ADDR_RETX_REQUESTS, 32'(model.retx_requests), {name, ": RETX_REQUESTS"});
    expect_register(ADDR_RETX_DISCARDED, 32'(model.retx_queued - model.retx_requests), {name, ": RETX_DISCARDED"});
    expect_register(ADDR_RELEASED_PACKETS, 32'(model.released_packets), {name, ": RELEASED_PACKETS"});
    expect_register(ADDR_BLOCKS_RETIRED, 32'(model.blocks_retired), {name, ": BLOCKS_RETIRED"});
  endtask

  longint scenario_errors;
  longint scenario_delivered;
  longint scenario_rebuilt;
  longint scenario_requests;
  longint scenario_start;
  string  scenario_name;

  task automatic begin_scenario(string name);
    scenario_name      = name;
    scenario_errors    = errors;
    scenario_delivered = delivered_packets;
    scenario_rebuilt   = delivered_rebuilt;
    scenario_requests  = requests_seen;
    scenario_start     = cycle_count;
  endtask

  task automatic end_scenario(int limit = 20000);
    drain(limit);
    check_counters(scenario_name);
    $display("SCENARIO %s: %s, %0d packets out (%0d rebuilt), %0d requests, %0d cycles, counters: good %0d crc %0d framing %0d dropped %0d lost %0d",
             scenario_name, errors == scenario_errors ? "pass" : "FAIL",
             delivered_packets - scenario_delivered, delivered_rebuilt - scenario_rebuilt,
             requests_seen - scenario_requests, cycle_count - scenario_start,
             model.good_packets, model.crc_errors, model.framing_errors,
             model.dropped_packets, model.lost_packets);
  endtask

  // Fresh start with rst_n alone, keeping the register side
  task automatic restart();
    eg_mode = READY_HIGH;
    rr_mode = READY_HIGH;
    stim.set_default_rule(RESEND_MISSING, 24);
    stim.block_rule.delete();
    pulse_rst(16);
    wait_cycles(10);
  endtask

  // Self-check of the generator against the model's independent code
  task automatic check_generator();
    packet_t   p;
    bit [11:0] block;
    block = 12'd7;
    stim.gen.make_block(block);
    for (int i = 0; i < 16; i++) begin
      p = stim.gen.packet(block, i);
      if (!crc_good(p))
        fail($sformatf("generator CRC of packet %0d fails the model's check", i));
    end
    p = stim.gen.damaged(block, 3);
    if (crc_good(p))
      fail("damaged packet passes the CRC check");
    // Column 4 of the parity rows against the model's Cauchy matrix
    for (int k = 0; k < 4; k++) begin
      bit [7:0] sum;
      sum = 0;
      for (int j = 0; j < 12; j++) begin
        packet_t d;
        d   = stim.gen.packet(block, j);
        sum = sum ^ gf_mul(cauchy(k, j), d[39:32]);
      end
      p = stim.gen.packet(block, 12 + k);
      if (p[39:32] != sum)
        fail($sformatf("generator parity row %0d disagrees with the model", k));
    end
    stim.gen.forget(block);
  endtask

  // ------------------------------------------------------------------
  // Scenarios
  // ------------------------------------------------------------------

  task automatic scenario_single_losses();
    bit [11:0] first;
    begin_scenario("single losses");
    first = take(17);
    for (int i = 0; i < 16; i++)
      stim.send_block(first + 12'(i), 16'(1) << i, (i % 3 == 2) ? LOSS_OMIT : LOSS_CRC);
    stim.send_block(first + 12'd16, 16'h0000, LOSS_CRC);
    end_scenario();
  endtask

  task automatic scenario_pair_losses();
    bit [11:0] first;
    bit [15:0] masks [12];
    masks = '{16'h0003, 16'h0801, 16'h0C00, 16'h1001, 16'h8800, 16'h3000,
              16'hC000, 16'h5000, 16'h0030, 16'h2100, 16'h4002, 16'h9000};
    begin_scenario("pair losses");
    first = take(13);
    for (int i = 0; i < 12; i++)
      stim.send_block(first + 12'(i), masks[i], LOSS_MIX);
    stim.send_block(first + 12'd12, 16'h0000, LOSS_CRC);
    end_scenario();
  endtask

  // Three and four lost data packets need the whole inverse (R1)
  task automatic scenario_three_four();
    bit [11:0] first;
    bit [15:0] masks [14];
    masks = '{16'h0007, 16'h0E00, 16'h0888, 16'h000F, 16'h0F00, 16'h0911,
              16'h1007, 16'h3006, 16'h5060, 16'h6101, 16'hF000, 16'h7000,
              16'hE001, 16'h8C01};
    begin_scenario("three and four losses");
    first = take(15);
    for (int i = 0; i < 14; i++)
      stim.send_block(first + 12'(i), masks[i], (i % 2) ? LOSS_OMIT : LOSS_CRC);
    stim.send_block(first + 12'd14, 16'h0000, LOSS_CRC);
    end_scenario();
  endtask

  // Parity that does not fit the data, with a good CRC: the rebuilt bytes
  // show exactly which rows and coefficients were used
  task automatic scenario_poisoned_parity();
    bit [11:0] first;
    bit [11:0] block;
    begin_scenario("poisoned parity rows");
    first = take(4);
    // Unused row 15
    block = first;
    stim.gen.make_block(block);
    for (int i = 0; i < 16; i++)
      if (i == 1 || i == 5)
        stim.send_packet(stim.gen.damaged(block, i));
      else if (i == 15)
        stim.send_packet(stim.gen.poisoned(block, i));
      else
        stim.send_packet(stim.gen.packet(block, i));
    // Used row 12, one lost packet
    block = first + 12'd1;
    stim.gen.make_block(block);
    for (int i = 0; i < 16; i++)
      if (i == 4)
        stim.send_packet(stim.gen.damaged(block, i));
      else if (i == 12)
        stim.send_packet(stim.gen.poisoned(block, i));
      else
        stim.send_packet(stim.gen.packet(block, i));
    // Used rows 13 and 14 with three lost packets and row 12 lost
    block = first + 12'd2;
    stim.gen.make_block(block);
    for (int i = 0; i < 16; i++)
      if (i == 0 || i == 6 || i == 11 || i == 12)
        stim.send_packet(stim.gen.damaged(block, i));
      else if (i == 14)
        stim.send_packet(stim.gen.poisoned(block, i));
      else
        stim.send_packet(stim.gen.packet(block, i));
    stim.send_block(first + 12'd3, 16'h0000, LOSS_CRC);
    end_scenario();
  endtask

  // More than four lost: request, retransmission, delivery
  task automatic scenario_many_lost();
    bit [11:0] first;
    bit [15:0] masks [5];
    masks = '{16'h3007, 16'hC00F, 16'h00FF, 16'h0FFF, 16'hF00F};
    begin_scenario("more than four lost");
    first = take(8);
    stim.set_default_rule(RESEND_MISSING, 24);
    // Each block ends by its timer, and its retransmission fills the idle time
    for (int i = 0; i < 5; i++) begin
      stim.send_block(first + 12'(i), masks[i], (i % 2) ? LOSS_OMIT : LOSS_CRC);
      stim.send_idle(400);
    end
    // A whole block missing is asked for when the next one arrives, whose
    // own packets then share the link with the retransmission
    reg_write_value(ADDR_END_TIMEOUT, 255);
    stim.gen.make_block(first + 12'd5);
    stim.send_block(first + 12'd6, 16'h0000, LOSS_CRC);
    stim.send_block(first + 12'd7, 16'h0000, LOSS_CRC);
    end_scenario();
    reg_write_value(ADDR_END_TIMEOUT, 128);
  endtask

  task automatic scenario_partial_retransmission();
    bit [11:0] first;
    begin_scenario("partial retransmission");
    first = take(3);
    // One packet back makes twelve good, so the rest are rebuilt
    stim.set_rule(first, RESEND_MISSING, 24, 1, 0);
    stim.send_block(first, 16'h100F, LOSS_CRC);
    // Two back of seven: still short, given up
    stim.set_rule(first + 12'd1, RESEND_MISSING, 24, 2, 0);
    stim.send_block(first + 12'd1, 16'hE0F0, LOSS_CRC);
    stim.send_block(first + 12'd2, 16'h0000, LOSS_CRC);
    end_scenario();
  endtask

  task automatic scenario_given_up();
    bit [11:0] first;
    begin_scenario("second expiry, skips and gap");
    first = take(4);
    reg_write_value(ADDR_RETX_TIMEOUT, 200);
    stim.set_rule(first, RESEND_NONE, 0, 0, 0);
    stim.send_block(first, 16'h1E03, LOSS_CRC);
    stim.set_rule(first + 12'd1, RESEND_NONE, 0, 0, 0);
    stim.send_block(first + 12'd1, 16'hFFFF, LOSS_OMIT);
    stim.send_block(first + 12'd2, 16'h0000, LOSS_CRC);
    stim.send_block(first + 12'd3, 16'h0001, LOSS_CRC);
    end_scenario();
    reg_write_value(ADDR_RETX_TIMEOUT, 512);
  endtask

  task automatic scenario_duplicates();
    bit [11:0] first;
    bit [11:0] block;
    begin_scenario("duplicates");
    first = take(4);
    // The last block shares the link with a whole retransmitted block
    reg_write_value(ADDR_END_TIMEOUT, 255);
    // Copies right behind the original, good and damaged: a damaged copy
    // must not overwrite the slot that its predecessor just filled
    block = first;
    stim.gen.make_block(block);
    for (int i = 0; i < 16; i++) begin
      stim.send_packet(stim.gen.packet(block, i));
      if (i == 3 || i == 14)
        stim.send_packet(stim.gen.packet(block, i));
      if (i == 7 || i == 13)
        stim.send_packet(stim.gen.damaged(block, i));
      if (i == 10)
        stim.send_packet(stim.gen.damaged(block, 2));
    end
    // A damaged copy followed by a good one, and a late copy of packet 0
    block = first + 12'd1;
    stim.gen.make_block(block);
    for (int i = 0; i < 16; i++) begin
      if (i == 6)
        stim.send_packet(stim.gen.damaged(block, i));
      stim.send_packet(stim.gen.packet(block, i));
      if (i == 9)
        stim.send_packet(stim.gen.packet(block, 0));
    end
    // The retransmitter sends every packet of the block again
    block = first + 12'd2;
    stim.set_rule(block, RESEND_ALL, 24, 0, 0);
    stim.send_block(block, 16'h10F8, LOSS_CRC);
    stim.send_block(first + 12'd3, 16'h0000, LOSS_CRC);
    end_scenario();
    reg_write_value(ADDR_END_TIMEOUT, 128);
  endtask

  task automatic scenario_late_retransmission();
    bit [11:0] first;
    begin_scenario("late retransmissions");
    first = take(4);
    reg_write_value(ADDR_RETX_TIMEOUT, 150);
    // Answer after the second expiry: dropped
    stim.set_rule(first, RESEND_MISSING, 400, 0, 0);
    stim.send_block(first, 16'h0F0F, LOSS_CRC);
    stim.send_block(first + 12'd1, 16'h0000, LOSS_CRC);
    stim.send_block(first + 12'd2, 16'h0000, LOSS_CRC);
    drain(6000);
    // Copies of a retired block, behind the window
    stim.send_packet(stim.gen.packet(first + 12'd1, 3));
    stim.send_packet(stim.gen.packet(first + 12'd1, 13));
    stim.send_block(first + 12'd3, 16'h0000, LOSS_CRC);
    end_scenario();
    reg_write_value(ADDR_RETX_TIMEOUT, 512);
  endtask

  // A release from the decide stage must not overtake one whose descriptor
  // is being read. The first block of each pair is given up with only its
  // packet 11 missing, and the skip of that packet lets the second block's
  // packet 0, which arrived out of turn, be read from the descriptor store.
  // The second block's packet 1 arrives at a range of offsets around that
  // read, so that in some pair it is next in sequence while the read is in
  // flight.
  localparam int FAST_OFFSETS = 16;

  task automatic scenario_fast_against_read();
    bit [11:0] first;
    begin_scenario("fast release against a descriptor read");
    first = take(2 * FAST_OFFSETS);
    reg_write_value(ADDR_END_TIMEOUT, 255);
    reg_write_value(ADDR_RETX_TIMEOUT, 48);
    for (int k = 0; k < FAST_OFFSETS; k++) begin
      bit [11:0] given;
      bit [11:0] next;
      given = first + 12'(2 * k);
      next  = given + 12'd1;
      stim.set_rule(given, RESEND_NONE, 0, 0, 0);
      stim.gen.make_block(given);
      stim.gen.make_block(next);
      for (int i = 0; i < 11; i++)
        stim.send_packet(stim.gen.packet(given, i));
      stim.send_packet(stim.gen.packet(next, 0));
      stim.send_idle(40 + k);
      for (int i = 1; i < 16; i++)
        stim.send_packet(stim.gen.packet(next, i));
    end
    end_scenario();
    reg_write_value(ADDR_END_TIMEOUT, 128);
    reg_write_value(ADDR_RETX_TIMEOUT, 512);
  endtask

  // R15: late retransmissions while the block is recovered, then the next
  // block that uses the same slots
  task automatic scenario_retire_during_recovery();
    bit [11:0] first;
    begin_scenario("R15 retire during recovery");
    first = take(18);
    reg_write_value(ADDR_RETX_TIMEOUT, 400);
    stim.set_rule(first, RESEND_MISSING, 150, 0, 0);
    for (int i = 1; i < 15; i++)
      stim.set_rule(first + 12'(i), RESEND_NONE, 0, 0, 0);
    stim.send_block(first, 16'h60A4, LOSS_CRC);
    stim.send_block(first + 12'd15, 16'h0000, LOSS_CRC);
    stim.send_block(first + 12'd16, 16'h0000, LOSS_CRC);
    stim.send_block(first + 12'd17, 16'h0000, LOSS_CRC);
    end_scenario();
    reg_write_value(ADDR_RETX_TIMEOUT, 512);
  endtask

  // R16: a damaged retransmission for a slot under recovery
  task automatic scenario_damaged_during_rebuild();
    bit [11:0] first;
    begin_scenario("R16 damaged during rebuild");
    first = take(2);
    // Lost 1, 4, 7, 10 and 13. The answer brings 1 good, then 4, 7 and 10 damaged.
    stim.set_rule(first, RESEND_MISSING, 24, 0, 16'h0490);
    stim.send_block(first, 16'h2492, LOSS_CRC);
    stim.send_block(first + 12'd1, 16'h0000, LOSS_CRC);
    end_scenario();
  endtask

  task automatic scenario_crc_errors();
    bit [11:0] first;
    bit [11:0] block;
    begin_scenario("CRC errors");
    first = take(3);
    // One damaged bit in the header, in each beat, and in the CRC bytes
    block = first;
    stim.gen.make_block(block);
    for (int i = 0; i < 16; i++) begin
      packet_t p;
      p = stim.gen.packet(block, i);
      case (i)
        1:  p[5]    = !p[5];
        3:  p[800]  = !p[800];
        8:  p[2000] = !p[2000];
        13: p[3060] = !p[3060];
        default: ;
      endcase
      stim.send_unchecked(p);
    end
    // Header damage naming a slot of a later block, and the reserved field
    block = first + 12'd1;
    stim.gen.make_block(block);
    for (int i = 0; i < 16; i++) begin
      packet_t p;
      p = stim.gen.packet(block, i);
      if (i == 2)
        p[0] = !p[0];
      if (i == 9)
        p[20] = !p[20];
      stim.send_unchecked(p);
    end
    stim.send_block(first + 12'd2, 16'h0000, LOSS_CRC);
    end_scenario();
  endtask

  // R10 and R19: a damaged header names the next packet's slot
  task automatic scenario_header_names_next();
    bit [11:0] first;
    bit [11:0] block;
    begin_scenario("R10 R19 header names next slot");
    first = take(3);
    block = first;
    stim.gen.make_block(block);
    for (int i = 0; i < 16; i++) begin
      packet_t p;
      p = stim.gen.packet(block, i);
      if (i == 4)
        p[12] = !p[12];
      stim.send_packet(p);
    end
    block = first + 12'd1;
    stim.gen.make_block(block);
    for (int i = 0; i < 16; i++) begin
      packet_t p;
      p = stim.gen.packet(block, i);
      if (i == 2)
        p[12] = !p[12];
      stim.send_packet(p);
    end
    stim.send_block(first + 12'd2, 16'h0000, LOSS_CRC);
    end_scenario();
  endtask

  // Every framing error of the specification, each costing one packet
  task automatic scenario_framing();
    bit [11:0] first;
    bit [11:0] block;
    begin_scenario("framing errors");
    first = take(15);
    for (int kind = 0; kind < 14; kind++) begin
      block = first + 12'(kind);
      stim.gen.make_block(block);
      for (int i = 0; i < 16; i++) begin
        packet_t p;
        p = stim.gen.packet(block, i);
        if (i != 5) begin
          stim.send_packet(p);
          continue;
        end
        case (kind)
          // rx_valid low after beat 0, 1 or 2, the rest as stray beats
          0: stim.send_raw(p, 4, 4'b0001, 4'b1000, 4'b0010);
          1: stim.send_raw(p, 4, 4'b0001, 4'b1000, 4'b0100);
          2: stim.send_raw(p, 4, 4'b0001, 4'b1000, 4'b1000);
          // rx_valid low after beat 1 and the packet given up
          3: begin
               stim.send_raw(p, 2, 4'b0001, 4'b0000, 4'b0000);
               stim.send_idle(1);
             end
          // rx_sop on beat 1, 2 or 3: the next packet starts there
          4: stim.send_raw(p, 1, 4'b0001, 4'b0000, 4'b0000);
          5: stim.send_raw(p, 2, 4'b0001, 4'b0000, 4'b0000);
          6: stim.send_raw(p, 3, 4'b0001, 4'b0000, 4'b0000);
          // rx_eop on beat 0, 1 or 2, the rest as stray beats
          7: stim.send_raw(p, 4, 4'b0001, 4'b0001, 4'b0000);
          8: stim.send_raw(p, 4, 4'b0001, 4'b0010, 4'b0000);
          9: stim.send_raw(p, 4, 4'b0001, 4'b0100, 4'b0000);
          // beat 3 without rx_eop
          10: stim.send_raw(p, 4, 4'b0001, 4'b0000, 4'b0000);
          // One stray beat before the packet, then three
          11: begin
                stim.send_raw(p, 1, 4'b0000, 4'b0000, 4'b0000);
                stim.send_packet(p);
              end
          12: begin
                stim.send_raw(p, 3, 4'b0000, 4'b0000, 4'b0000);
                stim.send_packet(p);
              end
          // rx_eop on beat 1 followed straight by the next packet
          default: stim.send_raw(p, 2, 4'b0001, 4'b0010, 4'b0000);
        endcase
      end
    end
    stim.send_block(first + 12'd14, 16'h0000, LOSS_CRC);
    end_scenario();
  endtask

  task automatic scenario_wrap();
    bit [11:0] first;
    begin_scenario("block number wrap");
    first = take(13);
    stim.set_default_rule(RESEND_MISSING, 24);
    for (int i = 0; i < 12; i++) begin
      bit [11:0] block;
      block = first + 12'(i);
      if (i == 5)
        stim.send_block(block, 16'h1C07, LOSS_CRC);
      else if (i == 6)
        stim.send_block(block, 16'hFFFF, LOSS_OMIT);
      else
        stim.send_block(block, stim.random_loss(0, 3, 0, 2), LOSS_CRC);
    end
    stim.send_block(first + 12'd12, 16'h0000, LOSS_CRC);
    end_scenario();
  endtask

  // Sixteen blocks held by eg_ready, then one more ahead of the window
  task automatic scenario_window_overflow();
    bit [11:0] first;
    begin_scenario("window overflow");
    first = take(19);
    eg_mode = READY_LOW;
    for (int i = 0; i < 16; i++)
      stim.send_block(first + 12'(i), stim.random_loss(0, 3, 0, 1), LOSS_CRC);
    stim.gen.make_block(first + 12'd16);
    for (int i = 0; i < 16; i++)
      stim.send_ahead(stim.gen.packet(first + 12'd16, i));
    wait_sent(20000);
    wait_cycles(100);
    eg_mode = READY_HIGH;
    // The dropped block is asked for once the next one arrives
    stim.send_block(first + 12'd17, 16'h0000, LOSS_CRC);
    stim.send_block(first + 12'd18, 16'h0000, LOSS_CRC);
    end_scenario();
  endtask

  // The release sequencer stops at the end of the window. The base block's
  // last packet waits for credits with its descriptor read, so the base
  // cannot retire, while an arrival ahead of the window abandons the fifteen
  // empty blocks behind it and the sequencer skips all their packets.
  task automatic scenario_window_end(bit [3:0] entry);
    bit [11:0] first;
    begin_scenario($sformatf("release sequencer at the window's end, base entry %0d", entry));
    // Whole blocks until the base takes the given entry, so that a wrong
    // bit in the end test shows as a release beyond the window
    while (next_block[3:0] != entry)
      stim.send_block(take(1), 16'h0000, LOSS_CRC);
    wait_sent(4000);
    first = take(18);
    stim.gen.make_block(first);
    for (int i = 0; i < 8; i++)
      stim.send_packet(stim.gen.packet(first, i));
    wait_sent(1000);
    wait_cycles(80);
    // Packets 8 to 10 fill the egress buffer and packet 11 waits
    eg_mode = READY_LOW;
    wait_cycles(4);
    for (int i = 8; i < 16; i++)
      stim.send_packet(stim.gen.packet(first, i));
    wait_sent(1000);
    wait_cycles(60);
    stim.gen.make_block(first + 12'd16);
    stim.send_ahead(stim.gen.packet(first + 12'd16, 0));
    wait_sent(1000);
    wait_cycles(400);
    eg_mode = READY_HIGH;
    // The dropped packet comes again once the window has moved
    for (int i = 0; i < 16; i++)
      stim.send_packet(stim.gen.packet(first + 12'd16, i));
    stim.send_block(first + 12'd17, 16'h0000, LOSS_CRC);
    end_scenario();
  endtask

  // R17: outage longer than the window, then a block ahead of it
  task automatic scenario_outage();
    bit [11:0] first;
    bit [11:0] resume;
    longint    started;
    begin_scenario("R17 outage beyond the window");
    first = take(22);
    stim.send_block(first, 16'h0000, LOSS_CRC);
    stim.send_block(first + 12'd1, 16'h0000, LOSS_CRC);
    drain(4000);
    reg_write_value(ADDR_RETX_TIMEOUT, 64);
    resume = first + 12'd2 + 12'd17;
    for (int i = 2; i < 19; i++)
      stim.set_rule(first + 12'(i), RESEND_NONE, 0, 0, 0);
    stim.gen.make_block(resume);
    stim.send_ahead(stim.gen.packet(resume, 0));
    started = cycle_count;
    wait_sent(2000);
    for (int i = 0; i < 16; i++)
      stim.send_packet(stim.gen.packet(resume, i));
    stim.send_block(resume + 12'd1, 16'h0000, LOSS_CRC);
    stim.send_block(resume + 12'd2, 16'h0003, LOSS_CRC);
    end_scenario(30000);
    if (!egress_time.exists({4'd0, resume}) || egress_time[{4'd0, resume}] - started > 3000)
      fail("reception did not resume within 3000 cycles of the outage");
    reg_write_value(ADDR_RETX_TIMEOUT, 512);
  endtask

  task automatic scenario_missing_block();
    bit [11:0] first;
    begin_scenario("whole block missing");
    first = take(4);
    stim.send_block(first, 16'h0000, LOSS_CRC);
    stim.gen.make_block(first + 12'd1);
    stim.send_block(first + 12'd2, 16'h0004, LOSS_CRC);
    stim.send_block(first + 12'd3, 16'h0000, LOSS_CRC);
    end_scenario();
  endtask

  task automatic scenario_eg_held();
    bit [11:0] first;
    begin_scenario("eg_ready held low");
    first = take(10);
    eg_mode = READY_LOW;
    for (int i = 0; i < 10; i++)
      stim.send_block(first + 12'(i), stim.random_loss(0, 3, 0, 2), LOSS_CRC);
    wait_sent(20000);
    wait_cycles(300);
    eg_mode = READY_HIGH;
    end_scenario();
  endtask

  task automatic scenario_eg_random(int percent, int count);
    bit [11:0] first;
    begin_scenario($sformatf("eg_ready random %0d%%", percent));
    first = take(count);
    eg_mode    = READY_RANDOM;
    eg_percent = percent;
    for (int i = 0; i < count; i++)
      stim.send_block(first + 12'(i), stim.random_loss(0, 3, 0, 2), LOSS_MIX);
    wait_sent(40000);
    end_scenario(40000);
    eg_mode = READY_HIGH;
  endtask

  // R18: credits come back after an idle period with eg_ready low
  task automatic scenario_credits_after_idle();
    bit [11:0] first;
    longint start;
    begin_scenario("R18 credits after idle");
    first = take(13);
    start = stim.sent_packets;
    for (int i = 0; i < 3; i++)
      stim.send_block(first + 12'(i), 16'h0000, LOSS_CRC);
    wait_packets_sent(start + 40, 4000);
    eg_mode = READY_LOW;
    wait_sent(4000);
    wait_cycles(500);
    eg_mode = READY_HIGH;
    wait_cycles(100);
    model.latency_limit = NO_LOSS_LATENCY;
    for (int i = 3; i < 13; i++)
      stim.send_block(first + 12'(i), 16'h0000, LOSS_CRC);
    end_scenario();
    model.latency_limit = 0;
  endtask

  // R13: requests held back across many lossy blocks
  task automatic scenario_rr_held(int count);
    bit [11:0] first;
    begin_scenario("R13 rr_ready held low");
    first = take(count);
    reg_write_value(ADDR_RETX_TIMEOUT, 150);
    stim.set_default_rule(RESEND_NONE, 0);
    rr_mode = READY_LOW;
    for (int i = 0; i < count; i++) begin
      if (i % 2 == 0)
        stim.send_block(first + 12'(i), stim.random_loss(2, 2, 3, 1), LOSS_CRC);
      else
        stim.send_block(first + 12'(i), stim.random_loss(0, 2, 0, 1), LOSS_CRC);
    end
    wait_sent(40000);
    wait_cycles(600);
    rr_mode = READY_HIGH;
    end_scenario(20000);
    stim.set_default_rule(RESEND_MISSING, 24);
    reg_write_value(ADDR_RETX_TIMEOUT, 512);
  endtask

  // Forty requests held back, of which the latest are still due when
  // rr_ready rises, so the queue must keep its entries apart
  task automatic scenario_deep_queue();
    bit [11:0] first;
    longint    start;
    begin_scenario("forty requests held back");
    first = take(41);
    reg_write_value(ADDR_RETX_TIMEOUT, 640);
    stim.set_default_rule(RESEND_NONE, 0);
    for (int i = 34; i < 40; i++)
      stim.set_rule(first + 12'(i), RESEND_MISSING, 24, 0, 0);
    rr_mode = READY_LOW;
    start   = stim.sent_packets;
    for (int i = 0; i < 40; i++)
      stim.send_block(first + 12'(i), stim.loss_mask(3, 2), LOSS_CRC);
    stim.send_block(first + 12'd40, 16'h0000, LOSS_CRC);
    wait_packets_sent(start + 40 * 16 + 4, 8000);
    wait_cycles(60);
    rr_mode = READY_HIGH;
    end_scenario(20000);
    stim.set_default_rule(RESEND_MISSING, 24);
    reg_write_value(ADDR_RETX_TIMEOUT, 512);
  endtask

  task automatic scenario_rr_random(int count);
    bit [11:0] first;
    begin_scenario("rr_ready random");
    first = take(count);
    rr_mode    = READY_RANDOM;
    rr_percent = 40;
    stim.set_default_rule(RESEND_MISSING, 24);
    for (int i = 0; i < count; i++)
      if (i % 3 == 0)
        stim.send_block(first + 12'(i), stim.random_loss(3, 1, 2, 2), LOSS_CRC);
      else
        stim.send_block(first + 12'(i), stim.random_loss(0, 2, 0, 2), LOSS_CRC);
    end_scenario(30000);
    rr_mode = READY_HIGH;
  endtask

  task automatic scenario_loss_free(int count);
    bit [11:0] first;
    begin_scenario("loss-free latency");
    first = take(count);
    for (int i = 0; i < count; i++)
      stim.send_block(first + 12'(i), 16'h0000, LOSS_CRC);
    end_scenario();
    if (model.counted_packets == 0)
      fail("no packet counted for the no-loss latency");
  endtask

  // R3 at the sustained limit of 0.75 passes per block: nothing dropped.
  // One pass on every block is above it and must be absorbed by the window
  // for forty blocks.
  task automatic scenario_pass_limit(int count, int lossy_of_four);
    bit [11:0] first;
    begin_scenario($sformatf("%0d passes in 4 blocks", lossy_of_four));
    first = take(count);
    for (int i = 0; i < count; i++)
      if (i % 4 < lossy_of_four)
        stim.send_block(first + 12'(i), stim.random_loss(1 + (i % 2), 1, 0, 2), LOSS_CRC);
      else
        stim.send_block(first + 12'(i), stim.random_loss(0, 1, 0, 3), LOSS_CRC);
    end_scenario(30000);
    if (model.dropped_packets != 0)
      fail("packets dropped inside the window's reach of the recovery limit");
  endtask

  // R5: multi-pass recoveries while ingress and releases use the banks
  task automatic scenario_recovery_collisions();
    bit [11:0] first;
    begin_scenario("R5 recovery against ingress");
    first = take(7);
    stim.send_block(first, 16'h0F00, LOSS_CRC);
    stim.send_block(first + 12'd1, 16'h00F0, LOSS_CRC);
    stim.send_block(first + 12'd2, 16'h100F, LOSS_OMIT);
    stim.send_block(first + 12'd3, 16'h0000, LOSS_CRC);
    stim.send_block(first + 12'd4, 16'h0801, LOSS_CRC);
    stim.send_block(first + 12'd5, 16'h0000, LOSS_CRC);
    stim.send_block(first + 12'd6, 16'h0000, LOSS_CRC);
    end_scenario();
  endtask

  // Loose sections: the design's own speed decides which packets survive
  task automatic begin_loose(string name);
    begin_scenario(name);
    loose             = 1;
    model.loose       = 1;
    loose_started     = 0;
    loose_gap_pending = 0;
    loose_delivered   = 0;
    loose_rebuilt     = 0;
    loose_requests    = 0;
    loose_blocks.delete();
  endtask

  task automatic end_loose(bit [11:0] first, int full_from, int full_to, int limit);
    int        calm;
    int        waited;
    bit [31:0] value;
    bit [11:0] base;
    int        retired;
    wait_sent(limit);
    calm   = 0;
    waited = 0;
    while (calm < 2000 && waited < limit) begin
      @(negedge clk);
      waited++;
      if (eg_valid === 1'b1 || rr_valid === 1'b1 || stim.resend_pending.size() > 0)
        calm = 0;
      else
        calm++;
    end
    for (int b = full_from; b <= full_to; b++)
      if (!loose_blocks.exists(first + 12'(b)) || loose_blocks[first + 12'(b)] != 12)
        fail($sformatf("block %0d not delivered in full after the section settled", first + 12'(b)));
    reg_read(ADDR_STATUS, value);
    base    = value[27:16];
    retired = int'(12'(base - first));
    if (!value[0] || value[1])
      fail($sformatf("%s: STATUS %08h", scenario_name, value));
    expect_register(ADDR_BLOCKS_RETIRED, 32'(retired), {scenario_name, ": BLOCKS_RETIRED"});
    expect_register(ADDR_RELEASED_PACKETS, 32'(loose_delivered), {scenario_name, ": RELEASED_PACKETS"});
    expect_register(ADDR_LOST_PACKETS, 32'(retired * 12 - loose_delivered), {scenario_name, ": LOST_PACKETS"});
    expect_register(ADDR_REBUILT_PACKETS, 32'(loose_rebuilt), {scenario_name, ": REBUILT_PACKETS"});
    expect_register(ADDR_RETX_REQUESTS, 32'(loose_requests), {scenario_name, ": RETX_REQUESTS"});
    expect_register(ADDR_CRC_ERRORS, 32'(model.crc_errors), {scenario_name, ": CRC_ERRORS"});
    expect_register(ADDR_FRAMING_ERRORS, 32'(model.framing_errors), {scenario_name, ": FRAMING_ERRORS"});
    begin
      bit [31:0] good;
      bit [31:0] dropped;
      reg_read(ADDR_GOOD_PACKETS, good);
      reg_read(ADDR_DROPPED_PACKETS, dropped);
      if (good + dropped != 32'(model.good_or_dropped))
        fail($sformatf("%s: GOOD_PACKETS %0d plus DROPPED_PACKETS %0d, expected %0d good arrivals",
                       scenario_name, good, dropped, model.good_or_dropped));
      // Both sections push arrivals ahead of the window
      if (dropped == 0)
        fail($sformatf("%s: no arrival dropped", scenario_name));
      $display("SCENARIO %s: %s, %0d packets out (%0d rebuilt), %0d requests, %0d retired, %0d lost, %0d dropped",
               scenario_name, errors == scenario_errors ? "pass" : "FAIL", loose_delivered, loose_rebuilt,
               loose_requests, retired, retired * 12 - loose_delivered, dropped);
    end
    loose       = 0;
    model.loose = 0;
    restart();
  endtask

  // R3 beyond the limit: two passes on every block
  task automatic scenario_beyond_limit(int count);
    bit [11:0] first;
    begin_loose("R3 beyond the recovery limit");
    first = take(count + 12);
    stim.set_default_rule(RESEND_MISSING, 24);
    for (int i = 0; i < count; i++)
      stim.send_block(first + 12'(i), stim.loss_mask(4, 0), LOSS_CRC);
    // The backlog clears in the idle time, and the first block after it may
    // still arrive ahead of the window
    stim.send_idle(2500);
    for (int i = count; i < count + 12; i++)
      stim.send_block(first + 12'(i), 16'h0000, LOSS_CRC);
    end_loose(first, count + 2, count + 11, 60000);
  endtask

  // R17 with traffic resuming at line rate ahead of the window
  task automatic scenario_outage_line_rate();
    bit [11:0] first;
    begin_loose("R17 outage, line rate resume");
    first = take(27);
    stim.set_default_rule(RESEND_NONE, 0);
    reg_write_value(ADDR_RETX_TIMEOUT, 64);
    stim.send_block(first, 16'h0000, LOSS_CRC);
    stim.send_block(first + 12'd1, 16'h0000, LOSS_CRC);
    stim.send_idle(400);
    for (int i = 19; i < 27; i++)
      stim.send_block(first + 12'(i), 16'h0000, LOSS_CRC);
    end_loose(first, 22, 26, 60000);
  endtask

  task automatic scenario_registers();
    bit [15:0] unused [8];
    bit [31:0] value;
    unused = '{16'h0038, 16'h003C, 16'h0040, 16'h0080, 16'h0100, 16'h1000, 16'h8000, 16'hFFFC};
    begin_scenario("register map");
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_STATUS, 32'h0, "STATUS");
    expect_register(ADDR_END_TIMEOUT, 32'd128, "END_TIMEOUT");
    expect_register(ADDR_RETX_TIMEOUT, 32'd512, "RETX_TIMEOUT");
    for (bit [15:0] a = ADDR_GOOD_PACKETS; a <= ADDR_BLOCKS_RETIRED; a += 4)
      expect_register(a, 32'h0, "counter after reset");
    foreach (unused[i]) begin
      expect_register(unused[i], 32'h0, "unused address");
      reg_write_value(unused[i], 32'hFFFFFFFF);
      expect_register(unused[i], 32'h0, "unused address after a write");
    end
    // Back-to-back reads of registers with different values, at many phases
    // of reg_clk against clk: no answer may acknowledge the next access
    for (int i = 0; i < 16; i++) begin
      expect_register(ADDR_ID, ID_VALUE, "ID between other reads");
      expect_register(ADDR_END_TIMEOUT, 32'd128, "END_TIMEOUT between other reads");
      expect_register(ADDR_RETX_TIMEOUT, 32'd512, "RETX_TIMEOUT between other reads");
    end
    // Read-only registers ignore writes
    reg_write_value(ADDR_ID, 32'h12345678);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write_value(ADDR_STATUS, 32'hFFFFFFFF);
    expect_register(ADDR_STATUS, 32'h0, "STATUS after a write");
    for (bit [15:0] a = ADDR_GOOD_PACKETS; a <= ADDR_BLOCKS_RETIRED; a += 4) begin
      reg_write_value(a, 32'h00AB00CD);
      expect_register(a, 32'h0, "counter after a write");
    end
    // Timers and their clamps
    reg_write_value(ADDR_END_TIMEOUT, 100);
    expect_register(ADDR_END_TIMEOUT, 32'd100, "END_TIMEOUT");
    reg_write_value(ADDR_END_TIMEOUT, 15);
    expect_register(ADDR_END_TIMEOUT, 32'd16, "END_TIMEOUT clamped from 15");
    reg_write_value(ADDR_END_TIMEOUT, 0);
    expect_register(ADDR_END_TIMEOUT, 32'd16, "END_TIMEOUT clamped from 0");
    reg_write_value(ADDR_END_TIMEOUT, 255);
    expect_register(ADDR_END_TIMEOUT, 32'd255, "END_TIMEOUT");
    reg_write_value(ADDR_END_TIMEOUT, 16);
    expect_register(ADDR_END_TIMEOUT, 32'd16, "END_TIMEOUT");
    reg_write_value(ADDR_RETX_TIMEOUT, 640);
    expect_register(ADDR_RETX_TIMEOUT, 32'd640, "RETX_TIMEOUT");
    reg_write_value(ADDR_RETX_TIMEOUT, 641);
    expect_register(ADDR_RETX_TIMEOUT, 32'd640, "RETX_TIMEOUT clamped from 641");
    reg_write_value(ADDR_RETX_TIMEOUT, 1023);
    expect_register(ADDR_RETX_TIMEOUT, 32'd640, "RETX_TIMEOUT clamped from 1023");
    reg_write_value(ADDR_RETX_TIMEOUT, 5);
    expect_register(ADDR_RETX_TIMEOUT, 32'd16, "RETX_TIMEOUT clamped from 5");
    reg_write_value(ADDR_RETX_TIMEOUT, 300);
    expect_register(ADDR_RETX_TIMEOUT, 32'd300, "RETX_TIMEOUT");
    // The whole written word is clamped, not its low bits
    reg_write_value(ADDR_END_TIMEOUT, 32'd256);
    expect_register(ADDR_END_TIMEOUT, 32'd255, "END_TIMEOUT clamped from 256");
    reg_write_value(ADDR_END_TIMEOUT, 32'h00010020);
    expect_register(ADDR_END_TIMEOUT, 32'd255, "END_TIMEOUT clamped from 0x10020");
    reg_write_value(ADDR_END_TIMEOUT, 32'hFFFFFFFF);
    expect_register(ADDR_END_TIMEOUT, 32'd255, "END_TIMEOUT clamped from 0xFFFFFFFF");
    reg_write_value(ADDR_RETX_TIMEOUT, 32'h00000410);
    expect_register(ADDR_RETX_TIMEOUT, 32'd640, "RETX_TIMEOUT clamped from 0x410");
    reg_write_value(ADDR_RETX_TIMEOUT, 32'h80000020);
    expect_register(ADDR_RETX_TIMEOUT, 32'd640, "RETX_TIMEOUT clamped from 0x80000020");
    reg_write_value(ADDR_END_TIMEOUT, 128);
    reg_write_value(ADDR_RETX_TIMEOUT, 512);
    end_scenario();
    // Counters after traffic still ignore writes
    begin_scenario("read-only counters in use");
    stim.send_block(take(1), 16'h0003, LOSS_CRC);
    stim.send_block(take(1), 16'h0000, LOSS_CRC);
    drain(4000);
    for (bit [15:0] a = ADDR_GOOD_PACKETS; a <= ADDR_BLOCKS_RETIRED; a += 4)
      reg_write_value(a, 32'h0);
    reg_write_value(ADDR_STATUS, 32'h0);
    end_scenario();
  endtask

  // Timers set through the registers: the request and the release of the
  // next block show when each expired
  localparam int TIMER_SAMPLES     = 128;
  localparam int RETX_GRID_TIMEOUT = 100;

  task automatic scenario_timers();
    bit [11:0] first;
    bit [11:0] block;
    longint    start;
    longint    requested;
    longint    delay;
    longint    shortest;
    longint    longest;
    longint    grid;
    begin_scenario("timers");
    first = take(TIMER_SAMPLES + 4);
    stim.set_default_rule(RESEND_NONE, 0);
    reg_write_value(ADDR_END_TIMEOUT, 100);
    reg_write_value(ADDR_RETX_TIMEOUT, 160);

    // The end timer runs from the first accepted packet, not the latest
    stim.gen.make_block(first);
    request_time.delete(first);
    start = cycle_count;
    for (int i = 0; i < 6; i++) begin
      stim.send_packet(stim.gen.packet(first, i));
      stim.send_idle(8);
    end
    wait_sent(1000);
    while (!request_time.exists(first) && cycle_count - start < 2000)
      @(negedge clk);
    delay = request_time.exists(first) ? request_time[first] - start : -1;
    if (delay < 100 || delay > 100 + 40)
      fail($sformatf("end timer of 100 cycles gave a request after %0d cycles", delay));
    drain(4000);

    // The retransmission timer on every block entry and at many phases.
    // Each block brings only its packet 0, ends by its end timer and is given
    // up by its retransmission timer, and the next block's packet 0 leaves
    // once that has happened. Blocks start on a grid of 73 cycles, shifted by
    // a few cycles in each round of sixteen, so that every entry starts its
    // timer at eight or nine well-spread values of the design's cycle count.
    reg_write_value(ADDR_END_TIMEOUT, 16);
    reg_write_value(ADDR_RETX_TIMEOUT, RETX_GRID_TIMEOUT);
    grid = cycle_count + 16;
    for (int m = 0; m <= TIMER_SAMPLES; m++) begin
      block = first + 12'(1 + m);
      stim.gen.make_block(block);
      request_time.delete(block);
      egress_time.delete({4'd0, block});
      while (cycle_count < grid + 73 * m + (5 * (m / 16)) % 16)
        @(negedge clk);
      stim.send_packet(stim.gen.packet(block, 0));
    end
    block = first + 12'(1 + TIMER_SAMPLES);
    start = cycle_count;
    while (!egress_time.exists({4'd0, block}) && cycle_count - start < 2000)
      @(negedge clk);
    shortest = 1000000;
    longest  = 0;
    for (int m = 1; m <= TIMER_SAMPLES; m++) begin
      bit [11:0] previous;
      previous = first + 12'(m);
      block  = first + 12'(1 + m);
      if (!request_time.exists(previous) || !egress_time.exists({4'd0, block})) begin
        fail($sformatf("block %0d was not requested or block %0d not released", previous, block));
        continue;
      end
      delay = egress_time[{4'd0, block}] - request_time[previous];
      if (delay < RETX_GRID_TIMEOUT - 8 || delay > RETX_GRID_TIMEOUT + 40)
        fail($sformatf("retransmission timer of %0d cycles on entry %0d released the next block after %0d cycles",
                       RETX_GRID_TIMEOUT, previous[3:0], delay));
      if (delay < shortest)
        shortest = delay;
      if (delay > longest)
        longest = delay;
    end
    if (longest - shortest > 2)
      fail($sformatf("retransmission timer of %0d cycles took %0d to %0d cycles", RETX_GRID_TIMEOUT, shortest, longest));
    drain(4000);

    // Clamped values act as 16 cycles
    reg_write_value(ADDR_END_TIMEOUT, 3);
    reg_write_value(ADDR_RETX_TIMEOUT, 2);
    block = first + 12'(TIMER_SAMPLES + 2);
    stim.gen.make_block(block);
    request_time.delete(block);
    start = cycle_count;
    stim.send_packet(stim.gen.packet(block, 0));
    wait_sent(1000);
    while (!request_time.exists(block) && cycle_count - start < 1000)
      @(negedge clk);
    delay = request_time.exists(block) ? request_time[block] - start : -1;
    if (delay < 16 || delay > 16 + 40)
      fail($sformatf("end timer clamped to 16 cycles gave a request after %0d cycles", delay));
    wait_cycles(100);
    reg_write_value(ADDR_END_TIMEOUT, 128);
    reg_write_value(ADDR_RETX_TIMEOUT, 512);
    stim.send_block(block + 12'd1, 16'h0000, LOSS_CRC);
    end_scenario();
    stim.set_default_rule(RESEND_MISSING, 24);
  endtask

  // Reset of the clk domain alone, in the middle of traffic (R14 at a high
  // block number)
  task automatic scenario_reset_in_traffic();
    bit [31:0] value;
    bit        completed;
    begin_scenario("rst_n in traffic");
    reg_write_value(ADDR_END_TIMEOUT, 200);
    for (int i = 0; i < 8; i++)
      stim.send_block(take(1), stim.random_loss(0, 3, 0, 2), LOSS_CRC);
    wait_packets_sent(stim.sent_packets + 50 + stim.rng.below(16), 4000);
    wait_cycles(stim.rng.below(4));
    pulse_rst(16);
    // An access in the first register cycle after the reset
    reg_access(0, ADDR_END_TIMEOUT, 0, value, completed);
    if (!completed || value != 32'd128)
      fail($sformatf("END_TIMEOUT after rst_n reads %08h", value));
    expect_register(ADDR_GOOD_PACKETS, 32'h0, "GOOD_PACKETS after rst_n");
    for (int i = 0; i < 4; i++)
      stim.send_block(take(1), stim.random_loss(0, 3, 0, 1), LOSS_CRC);
    end_scenario();
  endtask

  // Reset of the register side alone: traffic and counters carry on
  task automatic scenario_reg_reset_in_traffic();
    bit [31:0] value;
    bit        completed;
    begin_scenario("reg_rst_n in traffic");
    for (int i = 0; i < 6; i++)
      stim.send_block(take(1), stim.random_loss(0, 3, 0, 2), LOSS_CRC);
    fork
      begin
        for (int i = 0; i < 6; i++) begin
          reg_access(0, ADDR_GOOD_PACKETS, 0, value, completed);
        end
      end
      begin
        wait_cycles(150);
        pulse_reg_rst(4);
      end
    join
    reg_access(0, ADDR_ID, 0, value, completed);
    if (!completed || value != ID_VALUE)
      fail($sformatf("ID after reg_rst_n reads %08h", value));
    expect_register(ADDR_END_TIMEOUT, 32'd128, "END_TIMEOUT after reg_rst_n");
    end_scenario();
  endtask

  task automatic scenario_both_resets();
    bit [31:0] value;
    bit        completed;
    begin_scenario("both resets together");
    for (int i = 0; i < 4; i++)
      stim.send_block(take(1), 16'h0000, LOSS_CRC);
    wait_packets_sent(stim.sent_packets + 30, 4000);
    fork
      pulse_rst(16);
      pulse_reg_rst(4);
    join
    reg_access(0, ADDR_ID, 0, value, completed);
    if (!completed || value != ID_VALUE)
      fail($sformatf("ID after both resets reads %08h", value));
    for (int i = 0; i < 3; i++)
      stim.send_block(take(1), stim.loss_mask(1, 1), LOSS_CRC);
    end_scenario();
  endtask

  // A reset in every cycle of a register transfer, then an access at once
  task automatic scenario_reset_sweep();
    longint    start;
    int        length;
    bit [31:0] value;
    bit [31:0] previous;
    bit        completed;
    begin_scenario("reset in each transfer cycle");
    start = cycle_count;
    reg_access(0, ADDR_ID, 0, value, completed);
    length = int'(cycle_count - start);
    note($sformatf("a register read takes %0d clk cycles", length));
    for (int k = 0; k <= length + 4; k++) begin
      fork
        reg_access(1, ADDR_END_TIMEOUT, 32'(20 + (k % 200)), value, completed);
        begin
          wait_cycles(k);
          pulse_rst(16);
        end
      join
      reg_access(0, ADDR_END_TIMEOUT, 0, value, completed);
      if (!completed || (value != 32'd128 && value != 32'(20 + (k % 200))))
        fail($sformatf("rst_n at cycle %0d of a write: END_TIMEOUT reads %08h", k, value));
      model.write_end_timeout(value);
      expect_register(ADDR_ID, ID_VALUE, "ID after rst_n in a transfer");
    end
    reg_read(ADDR_END_TIMEOUT, previous);
    for (int k = 0; k <= length / 10 + 4; k++) begin
      fork
        reg_access(1, ADDR_END_TIMEOUT, 32'(40 + k), value, completed);
        begin
          repeat (k) @(negedge reg_clk);
          pulse_reg_rst(4);
        end
      join
      reg_access(0, ADDR_END_TIMEOUT, 0, value, completed);
      if (!completed || (value != previous && value != 32'(40 + k)))
        fail($sformatf("reg_rst_n at cycle %0d of a write: END_TIMEOUT reads %08h", k, value));
      previous = value;
      model.write_end_timeout(value);
      expect_register(ADDR_ID, ID_VALUE, "ID after reg_rst_n in a transfer");
    end
    // A long rst_n with a read and then a write waiting across it. A write
    // acknowledged well after the fall was served after the reset.
    fork
      begin
        reg_access(0, ADDR_ID, 0, value, completed);
        if (!completed || value != ID_VALUE)
          fail("read across a long rst_n");
      end
      begin
        wait_cycles(2);
        pulse_rst(200);
      end
    join
    fork
      reg_access(1, ADDR_END_TIMEOUT, 32'd77, value, completed);
      pulse_rst(200);
    join
    reg_access(0, ADDR_END_TIMEOUT, 0, value, completed);
    note($sformatf("write across a long rst_n acknowledged %0d cycles after the fall, reads %0d",
                   agent_ack_cycle - reset_low_cycle, value));
    if (agent_ack_cycle > reset_low_cycle + 40 && value != 32'd77)
      fail($sformatf("write acknowledged %0d cycles after rst_n fell reads back %0d",
                     agent_ack_cycle - reset_low_cycle, value));
    if (agent_ack_cycle <= reset_low_cycle + 40 && value != 32'd128 && value != 32'd77)
      fail($sformatf("write across rst_n reads back %0d", value));
    reg_write_value(ADDR_END_TIMEOUT, 128);
    stim.send_block(take(1), 16'h0001, LOSS_CRC);
    end_scenario();
  endtask

  // ------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------

  task automatic run_workload();
    int        blocks;
    longint    beats;
    longint    intact;
    real       throughput;
    bit [11:0] first;
    if (!$value$plusargs("blocks=%d", blocks))
      blocks = 300;
    first = 12'd500;
    begin_scenario("workload");
    workload_active     = 1;
    workload_first_beat = -1;
    for (int i = 0; i < blocks; i++) begin
      bit [15:0] mask;
      int        phase;
      bit [11:0] block;
      // Six lossy blocks in twelve, at about 0.55 passes per block, leave
      // room under the sustained recovery limit for any draw. The last 40
      // blocks lose only parity packets, so that the backlog clears and the
      // latency is counted again after recoveries.
      block = first + 12'(i);
      phase = (i + 12 - 16) % 12;
      if (i < 16 || i >= blocks - 40 || phase >= 6)
        mask = stim.random_loss(0, 1, 0, 2);
      else if (stim.rng.chance(10))
        mask = stim.random_loss(3, 2, 0, 1);
      else
        mask = stim.random_loss(1, 2, 0, 3);
      stim.send_block(block, mask, LOSS_CRC);
      workload_beats[block] = 64;
      while (stim.main_queue.size() > 1024)
        @(negedge clk);
    end
    wait_sent(40000);
    workload_active = 0;
    end_scenario(40000);
    beats  = 0;
    intact = 0;
    for (int i = 0; i < blocks; i++) begin
      bit [11:0] block;
      block = first + 12'(i);
      if (model.delivered_blocks[block] == 12) begin
        beats += workload_beats[block];
        intact++;
      end
    end
    throughput = 768.0 * beats / ((workload_last_beat - workload_first_beat) * period_ns);
    note($sformatf("%0d of %0d blocks intact, %0d beats from cycle %0d to %0d",
                   intact, blocks, beats, workload_first_beat, workload_last_beat));
    $display("FIGURE throughput_gbps %0.1f", throughput);
    $display("FIGURE no_loss_latency_cycles %0d", model.max_latency);
    note($sformatf("%0d packets counted for the no-loss latency", model.counted_packets));
  endtask

  task automatic run_idle();
    int cycles;
    if (!$value$plusargs("idle_cycles=%d", cycles))
      cycles = 6000;
    begin_scenario("burst before idle");
    stim.send_block(12'd40, 16'h0000, LOSS_CRC);
    stim.send_block(12'd41, 16'h0002, LOSS_CRC);
    end_scenario();
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    wait_cycles(cycles);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    if (delivered_packets != 24)
      fail($sformatf("%0d packets delivered around the idle period", delivered_packets));
  endtask

  task automatic run_losses();
    next_block = 12'd100;
    scenario_single_losses();
    scenario_pair_losses();
    scenario_three_four();
    scenario_poisoned_parity();
    scenario_many_lost();
  endtask

  task automatic run_retransmit();
    next_block = 12'd200;
    scenario_partial_retransmission();
    scenario_given_up();
    scenario_duplicates();
    scenario_late_retransmission();
    scenario_damaged_during_rebuild();
    scenario_retire_during_recovery();
    scenario_fast_against_read();
  endtask

  task automatic run_errors();
    next_block = 12'd600;
    scenario_crc_errors();
    scenario_header_names_next();
    scenario_framing();
  endtask

  task automatic run_window();
    next_block = 12'd4090;
    // Whole blocks are retransmitted here while the next block arrives, so
    // blocks take up to twice their usual time on the link
    reg_write_value(ADDR_END_TIMEOUT, 255);
    scenario_wrap();
    scenario_window_overflow();
    scenario_window_end(4'd0);
    scenario_window_end(4'd15);
    scenario_missing_block();
    scenario_outage();
  endtask

  task automatic run_backpressure();
    next_block = 12'd700;
    scenario_eg_held();
    scenario_eg_random(60, 16);
    scenario_credits_after_idle();
    scenario_rr_held(140);
    scenario_deep_queue();
    scenario_rr_random(9);
  endtask

  task automatic run_recovery();
    next_block = 12'd800;
    scenario_loss_free(12);
    scenario_pass_limit(80, 3);
    scenario_pass_limit(40, 4);
    scenario_recovery_collisions();
  endtask

  task automatic run_limits();
    next_block = 12'd900;
    scenario_beyond_limit(60);
    next_block = 12'd1000;
    scenario_outage_line_rate();
  endtask

  task automatic run_registers();
    next_block = 12'd300;
    scenario_registers();
    scenario_timers();
  endtask

  task automatic run_resets();
    next_block = 12'd1990;
    scenario_reset_in_traffic();
    scenario_reg_reset_in_traffic();
    scenario_both_resets();
    scenario_reset_sweep();
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  initial begin
    int seed;
    bench_ready      = 0;
    cycle_count      = 0;
    errors           = 0;
    printed_errors   = 0;
    rst_n            = 0;
    reg_rst_n        = 0;
    test_mode        = 0;
    scan_en          = 0;
    scan_in          = '0;
    rx_valid         = 0;
    rx_sop           = 0;
    rx_eop           = 0;
    rx_data          = '0;
    rr_ready         = 1;
    eg_ready         = 1;
    reg_req          = 0;
    reg_write        = 0;
    reg_addr         = '0;
    reg_wdata        = '0;
    in_reset         = 1;
    reset_low_cycle  = 0;
    model_feed       = 0;
    outputs_checked  = 0;
    eg_mode          = READY_HIGH;
    eg_percent       = 100;
    rr_mode          = READY_HIGH;
    rr_percent       = 100;
    eg_stalled       = 0;
    eg_held          = '0;
    rr_stalled       = 0;
    rr_held          = '0;
    eg_count         = 0;
    eg_packet        = '0;
    eg_first         = 0;
    delivered_packets = 0;
    delivered_rebuilt = 0;
    requests_seen    = 0;
    loose            = 0;
    loose_block      = 0;
    loose_index      = 0;
    loose_started    = 0;
    loose_gap_pending = 0;
    loose_delivered  = 0;
    loose_rebuilt    = 0;
    loose_requests   = 0;
    workload_active  = 0;
    workload_first_beat = -1;
    workload_last_beat  = 0;
    reg_master_reset = 0;
    reg_reset_run    = 0;
    reg_since_reset  = 0;
    reg_ack_last     = 0;
    reg_rdata_last   = 0;
    agent_touched    = 0;
    egress_time.delete();
    request_time.delete();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    model     = new();
    stim      = new(model, 64'(seed));
    ready_rng = new(64'(seed) * 64'd15485863 + 64'd11);
    bench_ready = 1;

    // Both resets at their minimum length from whatever state the design
    // starts in
    fork
      begin
        repeat (2) @(negedge clk);
        pulse_rst(16);
      end
      pulse_reg_rst(4);
    join
    wait_cycles(10);
    check_generator();

    // eg_ready stays high through every other run
    if (test_name != "window" && test_name != "backpressure")
      model.latency_limit = NO_LOSS_LATENCY;

    case (test_name)
      "workload":     run_workload();
      "idle":         run_idle();
      "losses":       run_losses();
      "retransmit":   run_retransmit();
      "errors":       run_errors();
      "window":       run_window();
      "backpressure": run_backpressure();
      "recovery":     run_recovery();
      "limits":       run_limits();
      "registers":    run_registers();
      "resets":       run_resets();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("largest no-loss latency %0d cycles over %0d packets", model.max_latency, model.counted_packets));
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
