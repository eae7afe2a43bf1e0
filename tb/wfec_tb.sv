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
  localparam bit [15:0] ADDR_COUNTER_CLEAR    = 16'h0038;
  localparam bit [31:0] ID_VALUE              = 32'h57464543;
  localparam bit [31:0] STATUS_RESET          = {LAYOUT_REVISION, 28'd0};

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
  bit       egress_rebuilt [int];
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
  longint    loose_requested [int];

  // Cycle of the last packet's first beat on rx_*
  longint    last_packet_cycle;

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

  // Control takes an access at the fifth clk edge after the reg_clk edge
  // that registers its request: two synchronizer stages, cfg_valid, the
  // access register, and the edge that acts on it. The request registers
  // once reg_clk has seen both resets high for three edges.
  localparam int ACCESS_EDGES = 5;
  bit        agent_open;
  bit        agent_registered;
  longint    agent_registered_ps;
  int        agent_edges;
  longint    agent_take_cycle;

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

  // Through a variable, since one simulator rounds $realtime to whole units
  // inside an expression
  function automatic longint time_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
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

      // Edge at which control takes the register access
      if (agent_registered && agent_edges < ACCESS_EDGES && time_ps() > agent_registered_ps) begin
        agent_edges++;
        if (agent_edges == ACCESS_EDGES)
          agent_take_cycle = cycle_count;
      end

      if (model_feed) begin
        if (rx_valid && rx_sop)
          last_packet_cycle = cycle_count;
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
        egress_time[eg_packet[15:0]]    = eg_first;
        egress_rebuilt[eg_packet[15:0]] = eg_packet[3040];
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
        loose_requested[rr_data[11:0]] = cycle_count;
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
      // The edge that registers the agent's request. rst_n withdraws it, to be
      // served again, while reg_rst_n leaves the clk side serving it.
      if (!rst_n) begin
        agent_registered = 0;
      end else if (agent_open && !agent_registered && reg_req === 1'b1 && reg_ack === 1'b0 &&
                   reg_since_reset >= 3) begin
        agent_registered    = 1;
        agent_registered_ps = time_ps();
        agent_edges         = 0;
        agent_take_cycle    = -1;
      end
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

  // Last STATUS read: the edge that took it, -1 when the model could not
  // judge its flag, and the flag values the model allowed
  longint    status_taken;
  bit        status_least;
  bit        status_most;

  task automatic reg_access(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit completed);
    agent_write   = write;
    agent_address = address;
    agent_wdata   = wdata;
    agent_ticket++;
    wait (agent_finished == agent_ticket);
    rdata     = agent_rdata;
    completed = agent_completed;
    if (!write && address == ADDR_STATUS && completed)
      check_status_read(rdata);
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
      agent_completed  = 0;
      agent_rdata      = 0;
      agent_registered = 0;
      agent_take_cycle = -1;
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
        reg_wdata     = agent_wdata;
        agent_touched = 0;
        agent_open    = 1;
        waited = 0;
        while (!reg_master_reset && reg_ack !== 1'b1 && waited <= 400) begin
          @(negedge reg_clk);
          waited++;
        end
        if (waited > 400) begin
          fail($sformatf("register access to %04h not acknowledged", agent_address));
          reg_req = 0;
        end else if (!reg_master_reset) begin
          // Acknowledge on the third or fourth edge after the one that
          // samples the request. An earlier one cannot carry this access's
          // answer through both synchronizers.
          if (!agent_touched && (waited < 4 || waited > 5))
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
      agent_open     = 0;
      agent_finished = agent_ticket;
    end
  end

  // Every STATUS read: the layout revision, the bits that read zero, and the
  // CRC error flag against the model at the edge that took the read. The
  // flag is left unjudged when a reset came between that edge and the answer.
  function automatic void check_status_read(bit [31:0] value);
    status_taken = -1;
    if (value[31:28] !== LAYOUT_REVISION || value[15:3] !== 13'd0)
      fail($sformatf("STATUS reads %08h, expected layout revision %0d in bits 31 to 28 and zero in bits 15 to 3",
                     value, LAYOUT_REVISION));
    if (agent_take_cycle < 0 || in_reset || !model_feed || reset_low_cycle >= agent_take_cycle ||
        agent_take_cycle < model.count_start)
      return;
    status_taken = agent_take_cycle;
    model.crc_flag_read(status_taken, status_least, status_most);
    if (status_least == status_most && value[2] !== status_least)
      fail($sformatf("STATUS reads %08h with CRC error flag %0b, expected %0b (read taken at cycle %0d)",
                     value, value[2], status_least, status_taken));
  endfunction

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
    if (address == ADDR_COUNTER_CLEAR && value[0])
      note_clear();
  endtask

  // The model clears at the edge where control took the write
  function automatic void note_clear();
    if (agent_take_cycle < 0)
      fail("COUNTER_CLEAR write with no clk edge that took it");
    else
      model.clear_counters(agent_take_cycle, agent_take_cycle);
  endfunction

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
    model.settle_counts();
  endtask

  // One counter against the model. After a COUNTER_CLEAR the model gives a
  // range for counts whose events can fall on either side of the clear.
  task automatic expect_count(input bit [15:0] address, input int index, input string name);
    bit [31:0] value;
    longint    count;
    longint    least;
    longint    most;
    reg_read(address, value);
    count = value;
    model.count_range(index, least, most);
    if (count < least || count > most)
      fail(least == most ? $sformatf("%s reads %0d, expected %0d", name, count, least)
                         : $sformatf("%s reads %0d, expected %0d to %0d", name, count, least, most));
  endtask

  // Counters and status against the model
  task automatic check_counters(string name);
    bit [31:0] value;
    bit [31:0] good;
    bit [31:0] dropped;
    bit [31:0] sent;
    bit [31:0] discarded;
    longint    good_least;
    longint    good_most;
    longint    dropped_least;
    longint    dropped_most;
    longint    either_least;
    longint    either_most;
    longint    ambiguous_least;
    longint    ambiguous_most;
    longint    resolved_least;
    longint    resolved_most;
    bit        flag_least;
    bit        flag_most;
    reg_read(ADDR_STATUS, value);
    model.crc_flag_range(flag_least, flag_most);
    if (value[0] !== model.base_valid || value[1] !== 1'b0 ||
        (flag_least == flag_most && value[2] !== flag_least) ||
        (model.base_valid && value[27:16] !== model.base))
      fail($sformatf("%s: STATUS %08h, expected base valid %0b base %0d, no lockstep error and CRC error flag %s",
                     name, value, model.base_valid, model.base,
                     flag_least == flag_most ? $sformatf("%0b", flag_least) : "either"));
    reg_read(ADDR_GOOD_PACKETS, good);
    reg_read(ADDR_DROPPED_PACKETS, dropped);
    model.count_range(COUNT_GOOD, good_least, good_most);
    model.count_range(COUNT_DROPPED, dropped_least, dropped_most);
    model.count_range(COUNT_EITHER, either_least, either_most);
    model.count_range(COUNT_AMBIGUOUS, ambiguous_least, ambiguous_most);
    if (longint'(good) < good_least || longint'(good) > good_most + ambiguous_most ||
        longint'(dropped) < dropped_least || longint'(dropped) > dropped_most + ambiguous_most ||
        longint'(good) + longint'(dropped) < either_least || longint'(good) + longint'(dropped) > either_most)
      fail($sformatf("%s: GOOD_PACKETS %0d and DROPPED_PACKETS %0d, expected %0d to %0d and %0d to %0d, %0d to %0d together",
                     name, good, dropped, good_least, good_most + ambiguous_most, dropped_least,
                     dropped_most + ambiguous_most, either_least, either_most));
    expect_count(ADDR_CRC_ERRORS, COUNT_CRC, {name, ": CRC_ERRORS"});
    expect_count(ADDR_FRAMING_ERRORS, COUNT_FRAMING, {name, ": FRAMING_ERRORS"});
    expect_count(ADDR_REBUILT_PACKETS, COUNT_REBUILT, {name, ": REBUILT_PACKETS"});
    expect_count(ADDR_LOST_PACKETS, COUNT_LOST, {name, ": LOST_PACKETS"});
    // Every request queued is sent or discarded in the end
    reg_read(ADDR_RETX_REQUESTS, sent);
    reg_read(ADDR_RETX_DISCARDED, discarded);
    model.count_range(COUNT_REQUESTS, resolved_least, resolved_most);
    if (longint'(sent) < resolved_least || longint'(sent) > resolved_most)
      fail($sformatf("%s: RETX_REQUESTS reads %0d, expected %0d to %0d", name, sent, resolved_least, resolved_most));
    model.resolved_range(resolved_least, resolved_most);
    if (longint'(sent) + longint'(discarded) < resolved_least || longint'(sent) + longint'(discarded) > resolved_most)
      fail($sformatf("%s: RETX_REQUESTS %0d and RETX_DISCARDED %0d, expected %0d to %0d together",
                     name, sent, discarded, resolved_least, resolved_most));
    expect_count(ADDR_RELEASED_PACKETS, COUNT_RELEASED, {name, ": RELEASED_PACKETS"});
    expect_count(ADDR_BLOCKS_RETIRED, COUNT_RETIRED, {name, ": BLOCKS_RETIRED"});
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

  // A late good copy of packet j of block c-16 comes back to back with packet
  // j of block c. It is behind the window and never written, so it must not
  // hold the slot against packet j, which is delivered as received. Block c
  // has no parity and the link does not answer, so a refused packet j would
  // be requested and later skipped. The check comes before that skip, which
  // would put the model out of step with every later packet.
  task automatic scenario_stale_copy_before_packet();
    bit [11:0] first;
    int        index [3];
    index = '{0, 6, 11};
    begin_scenario("stale copy back to back with a packet of the window");
    first = take(19);
    stim.set_default_rule(RESEND_NONE, 0);
    for (int i = 0; i < 16; i++)
      stim.send_block(first + 12'(i), 16'h0000, LOSS_CRC);
    for (int k = 0; k < 3; k++) begin
      bit [11:0] block;
      block = first + 12'(16 + k);
      stim.gen.make_block(block);
      for (int i = 0; i < 12; i++) begin
        if (i == index[k])
          stim.send_packet(stim.gen.packet(block - 12'd16, i));
        stim.send_packet(stim.gen.packet(block, i));
      end
    end
    wait_sent(4000);
    wait_cycles(200);
    for (int k = 0; k < 3; k++) begin
      bit [11:0] block;
      bit [15:0] key;
      string     outcome;
      block   = first + 12'(16 + k);
      key     = {4'(index[k]), block};
      outcome = "";
      if (!egress_time.exists(key))
        outcome = "not delivered";
      else if (egress_rebuilt[key])
        outcome = "rebuilt";
      if (outcome != "")
        fail($sformatf("packet %0d of block %0d, right behind a stale copy for its slot, was %s",
                       index[k], block, outcome));
    end
    end_scenario();
    stim.set_default_rule(RESEND_MISSING, 24);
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
  // cannot retire, while an arrival ahead of the window ends the fifteen
  // empty blocks behind it. They are requested with bitmap ffff and given up,
  // and the sequencer skips all their packets.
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

  // R17: outage longer than the window, then a block ahead of it. The
  // seventeen blocks that the link never sent are requested and given up,
  // and reception resumes. The retransmission timer leaves time for all
  // sixteen requests of the window to leave before their blocks are given
  // up, so that every one must be seen.
  task automatic scenario_outage();
    bit [11:0] first;
    bit [11:0] resume;
    longint    started;
    begin_scenario("R17 outage beyond the window");
    first = take(22);
    stim.send_block(first, 16'h0000, LOSS_CRC);
    stim.send_block(first + 12'd1, 16'h0000, LOSS_CRC);
    drain(4000);
    reg_write_value(ADDR_RETX_TIMEOUT, 200);
    resume = first + 12'd2 + 12'd17;
    for (int i = 2; i < 19; i++) begin
      stim.set_rule(first + 12'(i), RESEND_NONE, 0, 0, 0);
      request_time.delete(first + 12'(i));
    end
    stim.gen.make_block(resume);
    stim.send_ahead(stim.gen.packet(resume, 0));
    started = cycle_count;
    wait_sent(2000);
    for (int i = 0; i < 16; i++)
      stim.send_packet(stim.gen.packet(resume, i));
    stim.send_block(resume + 12'd1, 16'h0000, LOSS_CRC);
    stim.send_block(resume + 12'd2, 16'h0003, LOSS_CRC);
    end_scenario(30000);
    for (int i = 2; i < 19; i++)
      if (!request_time.exists(first + 12'(i)) || request_time[first + 12'(i)] < started)
        fail($sformatf("R17: block %0d, which the link never sent, was not requested", first + 12'(i)));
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

  // First recovery after an idle period: data packets 0 to e-1 and the
  // parity packets after 11+e are lost, so the last packet sent completes
  // twelve good ones and nothing arrives behind it
  task automatic scenario_recovery_from_idle();
    int limits [4] = '{89, `WFEC_ACC == 1 ? 99 : 96, 108, 118};
    for (int lost = 1; lost <= 4; lost++) begin
      bit [11:0] block;
      bit [15:0] mask;
      longint    taken;
      begin_scenario($sformatf("first recovery after idle, %0d lost", lost));
      block = take(1);
      mask  = 16'((1 << lost) - 1) | 16'(16'hF000 << lost);
      egress_time.delete({4'd0, block});
      stim.send_block(block, mask, LOSS_OMIT);
      wait_sent(4000);
      wait_cycles(200);
      if (!egress_time.exists({4'd0, block}))
        fail($sformatf("rebuilt packet 0 of block %0d not delivered", block));
      else begin
        taken = egress_time[{4'd0, block}] - last_packet_cycle;
        note($sformatf("first recovery, %0d lost: rebuilt packet 0 left %0d cycles after the last packet arrived",
                       lost, taken));
        if (taken > limits[lost - 1])
          fail($sformatf("rebuilt packet 0 of block %0d left %0d cycles after the last packet arrived, limit %0d",
                         block, taken, limits[lost - 1]));
      end
      end_scenario();
    end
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
    loose_requested.delete();
  endtask

  task automatic end_loose(bit [11:0] first, int full_from, int full_to, int limit);
    int        calm;
    int        waited;
    bit [31:0] value;
    bit [11:0] base;
    int        retired;
    int        unrequested;
    bit [11:0] first_unrequested;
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

    // A block is given up only after its request, so no retired block may
    // have lost a data packet without one
    unrequested = 0;
    for (int b = 0; b < retired; b++) begin
      bit [11:0] block;
      longint    delivered;
      block     = first + 12'(b);
      delivered = loose_blocks.exists(block) ? loose_blocks[block] : 0;
      if (delivered < 12 && !loose_requested.exists(block)) begin
        if (unrequested == 0)
          first_unrequested = block;
        unrequested++;
      end
    end
    if (unrequested > 0)
      fail($sformatf("%s: %0d blocks lost data packets without a request, the first block %0d",
                     scenario_name, unrequested, first_unrequested));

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

  localparam int STALL_BLOCKS = 64;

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

  // Clean blocks at line rate with eg_ready low from cycle 600 to cycle
  // 2,692, and every request answered 20 to 60 cycles later. Arrivals ahead
  // of the full window are dropped, and the window later reaches their
  // blocks with nothing accepted while the link is still sixteen blocks
  // ahead. Each such block must be requested, and end_loose fails any block
  // skipped without a request.
  task automatic scenario_stall_requests(int count);
    bit [11:0] first;
    begin_loose("blocks dropped during an eg_ready stall are requested");
    first = take(count);
    for (int i = 0; i < count; i++) begin
      stim.set_rule(first + 12'(i), RESEND_MISSING, 20 + stim.rng.below(41), 0, 0);
      stim.send_block(first + 12'(i), 16'h0000, LOSS_CRC);
    end
    wait_cycles(600);
    eg_mode = READY_LOW;
    wait_cycles(2092);
    eg_mode = READY_HIGH;
    end_loose(first, count - 10, count - 1, 60000);
  endtask

  task automatic scenario_registers();
    bit [15:0] unused [7];
    bit [31:0] value;
    bit        completed;
    unused = '{16'h003C, 16'h0040, 16'h0080, 16'h0100, 16'h1000, 16'h8000, 16'hFFFC};
    begin_scenario("register map");
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_STATUS, STATUS_RESET, "STATUS");
    expect_register(ADDR_END_TIMEOUT, 32'd128, "END_TIMEOUT");
    expect_register(ADDR_RETX_TIMEOUT, 32'd512, "RETX_TIMEOUT");
    for (bit [15:0] a = ADDR_GOOD_PACKETS; a <= ADDR_BLOCKS_RETIRED; a += 4)
      expect_register(a, 32'h0, "counter after reset");
    foreach (unused[i]) begin
      expect_register(unused[i], 32'h0, "unused address");
      reg_write_value(unused[i], 32'hFFFFFFFF);
      expect_register(unused[i], 32'h0, "unused address after a write");
    end
    // COUNTER_CLEAR reads zero before and after writes
    expect_register(ADDR_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR");
    reg_write_value(ADDR_COUNTER_CLEAR, 32'hFFFFFFFE);
    expect_register(ADDR_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR after a write with bit 0 clear");
    reg_write_value(ADDR_COUNTER_CLEAR, 32'hFFFFFFFF);
    expect_register(ADDR_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR after a clear");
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
    expect_register(ADDR_STATUS, STATUS_RESET, "STATUS after a write of all ones");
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
    // Two CRC failures have set the flag, and no write to STATUS clears it
    reg_read(ADDR_STATUS, value);
    if (!value[2])
      fail($sformatf("STATUS reads %08h after two CRC failures, CRC error flag clear", value));
    reg_write_value(ADDR_STATUS, 32'h0);
    expect_register(ADDR_STATUS, value, "STATUS after a write of 0");
    reg_write_value(ADDR_STATUS, 32'hFFFFFFFB);
    expect_register(ADDR_STATUS, value, "STATUS after a write of 0xFFFFFFFB");
    // Nothing clears but a write of bit 0 to COUNTER_CLEAR: not a read, even
    // with all ones on reg_wdata, not a write with bit 0 clear, and not a
    // write to an address one bit away
    expect_register(ADDR_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR in use");
    reg_access(0, ADDR_COUNTER_CLEAR, 32'hFFFFFFFF, value, completed);
    if (!completed || value != 32'h0)
      fail($sformatf("COUNTER_CLEAR read with all ones on reg_wdata reads %08h", value));
    reg_write_value(ADDR_COUNTER_CLEAR, 32'hFFFFFFFE);
    reg_write_value(ADDR_COUNTER_CLEAR, 32'h0);
    for (int b = 0; b < 16; b++)
      reg_write_value(ADDR_COUNTER_CLEAR ^ (16'h1 << b), 32'hFFFFFFFF);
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

  // Until control's base reaches the top, the top judges against the block
  // of its own first good packet since rst_n. A stale good copy of packet 1
  // of block y-16 right behind packet 0 of block y is behind that base and
  // never written, so packet 1 of y, after 0 to 4 idle cycles, is written
  // and delivered as received, and only the stale copy is dropped. The
  // counters are compared after the last round.
  task automatic scenario_stale_after_first_packet();
    begin_scenario("stale copy after the first good packet since rst_n");
    for (int idle = 0; idle <= 4; idle++) begin
      bit [11:0] block;
      bit [11:0] stale;
      bit [15:0] key;
      bit [31:0] dropped;
      string     outcome;
      restart();
      block = take(1);
      stale = block - 12'd16;
      key   = {4'd1, block};
      stim.gen.make_block(stale);
      stim.gen.make_block(block);
      stim.send_packet(stim.gen.packet(block, 0));
      stim.send_packet(stim.gen.packet(stale, 1));
      stim.send_idle(idle);
      for (int i = 1; i < 16; i++)
        stim.send_packet(stim.gen.packet(block, i));
      drain(4000);
      reg_read(ADDR_DROPPED_PACKETS, dropped);
      outcome = "received";
      if (!egress_time.exists(key))
        outcome = "not delivered";
      else if (egress_rebuilt[key])
        outcome = "rebuilt";
      if (outcome != "received" || dropped != 1)
        fail($sformatf("packet 1 of block %0d, %0d idle cycles behind a stale copy after the first good packet since rst_n, was %s and DROPPED_PACKETS reads %0d, expected 1",
                       block, idle, outcome, dropped));
      stim.gen.forget(stale);
    end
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
  // COUNTER_CLEAR
  // ------------------------------------------------------------------

  // Traffic that moves every counter: recovery, CRC and framing errors, a
  // duplicate, and six requests held back by rr_ready until their blocks are
  // given up. Those already in the top's output stage are sent, and the rest
  // are discarded.
  task automatic send_every_count();
    bit [11:0] first;
    first = take(8);
    reg_write_value(ADDR_RETX_TIMEOUT, 150);
    stim.set_default_rule(RESEND_NONE, 0);
    stim.send_block(first, 16'h0003, LOSS_CRC);
    stim.send_packet(stim.gen.packet(first, 5));
    stim.send_raw(stim.gen.packet(first, 6), 3, 4'b0000, 4'b0000, 4'b0000);
    rr_mode = READY_LOW;
    for (int i = 1; i <= 6; i++)
      stim.send_block(first + 12'(i), 16'h001F, LOSS_CRC);
    wait_sent(4000);
    wait_cycles(600);
    rr_mode = READY_HIGH;
    stim.send_block(first + 12'd7, 16'h0000, LOSS_CRC);
    drain(8000);
    stim.set_default_rule(RESEND_MISSING, 24);
    reg_write_value(ADDR_RETX_TIMEOUT, 512);
  endtask

  // A block whose first three data packets each come with a copy that fails
  // its CRC, a duplicate and a stray beat, so that for 39 cycles a counter
  // takes an arrival event in four cycles of every thirteen. The block lasts
  // 91 cycles, well inside the end timer.
  task automatic send_dense_block(bit [11:0] block);
    stim.gen.make_block(block);
    for (int i = 0; i < 16; i++) begin
      stim.send_packet(stim.gen.packet(block, i));
      if (i < 3) begin
        stim.send_packet(stim.gen.damaged(block, i));
        stim.send_packet(stim.gen.packet(block, i));
        stim.send_raw(stim.gen.packet(block, i), 1, 4'b0000, 4'b0000, 4'b0000);
      end
    end
  endtask

  // A clear that removed no event would show nothing
  function automatic void expect_cleared(string name);
    if (model.maybe_cleared[COUNT_GOOD] + model.maybe_cleared[COUNT_CRC] + model.maybe_cleared[COUNT_FRAMING] == 0)
      fail({name, ": no event reached the counters before the clear"});
  endfunction

  // A clear with nothing in flight, so that both counter clock gates open
  // for the clear alone
  task automatic scenario_clear_after_traffic();
    begin_scenario("counter clear after traffic");
    restart();
    send_every_count();
    for (int i = 0; i < 10; i++)
      if (model.count_now(i) == 0)
        fail($sformatf("the counter at %04h did not move before the clear", ADDR_GOOD_PACKETS + 16'(4 * i)));
    if (model.retx_queued == model.retx_requests)
      fail("no request was discarded before the clear");
    check_counters("before the clear");
    reg_write_value(ADDR_COUNTER_CLEAR, 32'h00000001);
    end_scenario();
  endtask

  // Clears that meet counted events at their own edge. Each round starts its
  // stream one cycle later against reg_clk than the round before, and the
  // rounds go on until a clear has met every kind of arrival event.
  task automatic scenario_clear_on_events();
    longint met [COUNTS];
    int     rounds;
    begin_scenario("counter clear on counted events");
    for (int i = 0; i < COUNTS; i++)
      met[i] = 0;
    rounds = 0;
    for (int k = 0; k < 39; k++) begin
      if (k >= 13 && met[COUNT_GOOD] > 0 && met[COUNT_CRC] > 0 && met[COUNT_FRAMING] > 0 && met[COUNT_DROPPED] > 0)
        break;
      rounds++;
      @(negedge reg_clk);
      wait_cycles(k % 13);
      send_dense_block(take(1));
      reg_write_value(ADDR_COUNTER_CLEAR, 32'h00000001);
      for (int i = 0; i < COUNTS; i++)
        met[i] += model.clear_met[i];
      drain(4000);
      check_counters($sformatf("clear on counted events, round %0d", k));
    end
    note($sformatf("%0d clears met %0d good, %0d CRC, %0d framing and %0d dropped events at their edge",
                   rounds, met[COUNT_GOOD], met[COUNT_CRC], met[COUNT_FRAMING], met[COUNT_DROPPED]));
    if (met[COUNT_GOOD] == 0 || met[COUNT_CRC] == 0 || met[COUNT_FRAMING] == 0 || met[COUNT_DROPPED] == 0)
      fail("some kind of arrival never met a clear at its edge");
    end_scenario();
  endtask

  // Clears at random times in traffic with recovery, requests and framing
  // errors, with random bits beside bit 0
  task automatic scenario_clear_in_traffic();
    bit [11:0] first;
    bit [63:0] draw;
    begin_scenario("counter clear in traffic");
    first = take(20);
    for (int i = 0; i < 20; i++) begin
      if (i % 5 == 4)
        stim.send_block(first + 12'(i), stim.loss_mask(5, 0), LOSS_CRC);
      else
        stim.send_block(first + 12'(i), stim.random_loss(0, 3, 0, 2), LOSS_MIX);
      if (i % 3 == 0)
        stim.send_raw(stim.gen.packet(first + 12'(i), 0), 2, 4'b0000, 4'b0000, 4'b0000);
    end
    for (int k = 0; k < 4; k++) begin
      wait_cycles(100 + stim.rng.below(150));
      draw = stim.rng.next();
      reg_write_value(ADDR_COUNTER_CLEAR, {draw[30:0], 1'b1});
    end
    end_scenario();
  endtask

  // Clears right after each reset. Beats resume in the tenth cycle after
  // rst_n, so the first events reach the counters before the clear and the
  // later ones after it.
  task automatic scenario_clear_after_resets();
    bit [31:0] value;
    bit        completed;
    begin_scenario("counter clear after rst_n");
    for (int i = 0; i < 3; i++)
      stim.send_block(take(1), stim.random_loss(0, 3, 0, 2), LOSS_CRC);
    wait_packets_sent(stim.sent_packets + 20, 4000);
    pulse_rst(16);
    send_dense_block(take(1));
    reg_write_value(ADDR_COUNTER_CLEAR, 32'h00000001);
    expect_cleared("clear after rst_n");
    end_scenario();

    // Held through rst_n and served from the start afterwards
    begin_scenario("counter clear held through rst_n");
    send_dense_block(take(1));
    wait_packets_sent(stim.sent_packets + 8, 4000);
    fork
      reg_write_value(ADDR_COUNTER_CLEAR, 32'h00000001);
      begin
        wait_cycles(2);
        pulse_rst(16);
        send_dense_block(take(1));
      end
    join
    if (agent_take_cycle <= reset_low_cycle + 16)
      fail("a clear held through rst_n was taken before the reset ended");
    expect_cleared("clear held through rst_n");
    end_scenario();

    begin_scenario("counter clear after reg_rst_n");
    send_dense_block(take(1));
    wait_packets_sent(stim.sent_packets + 8, 4000);
    pulse_reg_rst(4);
    reg_write_value(ADDR_COUNTER_CLEAR, 32'h00000001);
    expect_cleared("clear after reg_rst_n");
    end_scenario();

    // reg_rst_n in each reg_clk cycle of a clear. Once the request is
    // registered, the clk side serves it whatever the reg_clk side does.
    begin_scenario("reg_rst_n in each cycle of a clear");
    for (int k = 0; k <= 5; k++) begin
      send_dense_block(take(1));
      wait_packets_sent(stim.sent_packets + 4, 4000);
      fork
        reg_access(1, ADDR_COUNTER_CLEAR, 32'h00000001, value, completed);
        begin
          repeat (k) @(negedge reg_clk);
          pulse_reg_rst(4);
        end
      join
      if (agent_take_cycle >= 0)
        model.clear_counters(agent_take_cycle, agent_take_cycle);
      note($sformatf("reg_rst_n at cycle %0d of a clear: %s", k,
                     agent_take_cycle >= 0 ? $sformatf("taken at cycle %0d", agent_take_cycle) : "not taken"));
      drain(4000);
      check_counters($sformatf("reg_rst_n at cycle %0d of a clear", k));
    end
    end_scenario();
  endtask

  // ------------------------------------------------------------------
  // CRC error flag
  // ------------------------------------------------------------------

  // STATUS reads back to back while the stimulus goes out, each checked by
  // reg_access, counting those that showed the flag clear and set
  task automatic poll_status(int limit, inout int clear_reads, inout int set_reads);
    bit [31:0] value;
    for (int n = 0; n < limit && stim.busy(); n++) begin
      reg_read(ADDR_STATUS, value);
      if (value[2])
        set_reads++;
      else
        clear_reads++;
    end
  endtask

  // Traffic that moves every counter but CRC_ERRORS: omitted packets that
  // are rebuilt, a duplicate, stray beats, a packet cut short by rx_valid,
  // and a block that is asked for, given up and skipped
  task automatic send_without_crc_errors();
    bit [11:0] first;
    first = take(4);
    reg_write_value(ADDR_RETX_TIMEOUT, 150);
    stim.set_rule(first + 12'd1, RESEND_NONE, 0, 0, 0);
    stim.send_block(first, 16'h0003, LOSS_OMIT);
    stim.send_packet(stim.gen.packet(first, 5));
    stim.send_raw(stim.gen.packet(first, 6), 3, 4'b0000, 4'b0000, 4'b0000);
    stim.send_block(first + 12'd1, 16'h001F, LOSS_OMIT);
    stim.gen.make_block(first + 12'd2);
    for (int i = 0; i < 16; i++)
      if (i == 5)
        stim.send_raw(stim.gen.packet(first + 12'd2, i), 4, 4'b0001, 4'b1000, 4'b0010);
      else
        stim.send_packet(stim.gen.packet(first + 12'd2, i));
    stim.send_block(first + 12'd3, 16'h0000, LOSS_OMIT);
  endtask

  // From rst_n on, traffic that moves every other counter leaves the flag
  // clear, one CRC failure sets it in traffic, and it holds through more
  // traffic, writes to STATUS and reg_rst_n until a clear or rst_n
  task automatic scenario_crc_flag();
    bit [31:0] value;
    bit [31:0] held;
    bit [11:0] first;
    longint    taken;
    int        clear_reads;
    int        set_reads;
    begin_scenario("CRC error flag");
    restart();
    expect_register(ADDR_STATUS, STATUS_RESET, "STATUS after rst_n");

    // No CRC failure
    clear_reads = 0;
    set_reads   = 0;
    send_without_crc_errors();
    poll_status(40, clear_reads, set_reads);
    drain(8000);
    reg_write_value(ADDR_RETX_TIMEOUT, 512);
    for (int i = 0; i < 10; i++)
      if (i != COUNT_CRC && model.count_now(i) == 0)
        fail($sformatf("the counter at %04h did not move in traffic without CRC failures",
                       ADDR_GOOD_PACKETS + 16'(4 * i)));
    if (clear_reads == 0)
      fail("no STATUS read in traffic without CRC failures");
    check_counters("CRC error flag, traffic without CRC failures");

    // One failure early in traffic, then duplicates, stray beats and a loss
    first = take(3);
    stim.send_block(first, 16'h0002, LOSS_CRC);
    stim.send_block(first + 12'd1, 16'h0000, LOSS_CRC);
    stim.send_packet(stim.gen.packet(first + 12'd1, 4));
    stim.send_raw(stim.gen.packet(first + 12'd1, 7), 2, 4'b0000, 4'b0000, 4'b0000);
    stim.send_block(first + 12'd2, 16'h1000, LOSS_OMIT);
    clear_reads = 0;
    set_reads   = 0;
    poll_status(40, clear_reads, set_reads);
    if (set_reads == 0)
      fail("no STATUS read in traffic showed the CRC error flag set");
    drain(4000);
    check_counters("CRC error flag, one CRC failure");

    // Held through writes to STATUS, reg_rst_n and traffic without failures
    reg_read(ADDR_STATUS, held);
    if (!held[2])
      fail($sformatf("STATUS reads %08h after a CRC failure, CRC error flag clear", held));
    reg_write_value(ADDR_STATUS, 32'h0);
    expect_register(ADDR_STATUS, held, "STATUS after a write of 0");
    reg_write_value(ADDR_STATUS, 32'hFFFFFFFF);
    expect_register(ADDR_STATUS, held, "STATUS after a write of all ones");
    pulse_reg_rst(4);
    expect_register(ADDR_STATUS, held, "STATUS after reg_rst_n");

    // The same writes while the seldom counters' clock gate is open: a run of
    // stray beats gives a framing error in every cycle
    for (int i = 0; i < 120; i++)
      stim.send_raw(stim.gen.packet(first, 3), 1, 4'b0000, 4'b0000, 4'b0000);
    reg_write_value(ADDR_COUNTER_CLEAR, 32'hFFFFFFFE);
    taken = agent_take_cycle - count_delay(COUNT_FRAMING, 0);
    if (model.count_at(COUNT_FRAMING, taken) == model.count_at(COUNT_FRAMING, taken - 1))
      fail("no framing error reached its counter at the edge of the write to COUNTER_CLEAR");
    reg_write_value(ADDR_STATUS, 32'h0);
    wait_sent(1000);
    expect_register(ADDR_STATUS, held, "STATUS after writes in a run of framing errors");
    clear_reads = 0;
    set_reads   = 0;
    send_without_crc_errors();
    poll_status(40, clear_reads, set_reads);
    drain(8000);
    reg_write_value(ADDR_RETX_TIMEOUT, 512);
    if (clear_reads != 0 || set_reads == 0)
      fail($sformatf("CRC error flag read clear %0d times and set %0d times in later traffic", clear_reads, set_reads));
    check_counters("CRC error flag held");

    // Only a clear with bit 0 set clears it
    reg_write_value(ADDR_COUNTER_CLEAR, 32'hFFFFFFFE);
    reg_read(ADDR_STATUS, value);
    if (!value[2])
      fail($sformatf("STATUS reads %08h after a write of 0xFFFFFFFE to COUNTER_CLEAR", value));
    reg_write_value(ADDR_COUNTER_CLEAR, 32'h00000001);
    reg_read(ADDR_STATUS, value);
    if (value[2])
      fail($sformatf("STATUS reads %08h after a clear", value));
    check_counters("CRC error flag after a clear");

    // Set again, then cleared by rst_n
    first = take(2);
    stim.send_block(first, 16'h0100, LOSS_CRC);
    stim.send_block(first + 12'd1, 16'h0000, LOSS_CRC);
    drain(4000);
    reg_read(ADDR_STATUS, value);
    if (!value[2])
      fail($sformatf("STATUS reads %08h after a CRC failure that followed a clear", value));
    restart();
    expect_register(ADDR_STATUS, STATUS_RESET, "STATUS after rst_n with the CRC error flag set");
    end_scenario();
  endtask

  // A clear that meets a CRC failure at its own edge loses the failure for
  // CRC_ERRORS and the flag alike, and a failure one edge later counts and
  // sets the flag. Each round sends a block whose only failure is packet 0
  // and clears at once, one cycle later against reg_clk than the round
  // before. The STATUS read that follows the clear's reg_ack must show only
  // a failure counted after the clear.
  task automatic scenario_crc_flag_on_clear();
    int        same_edge;
    int        next_edge;
    int        earlier;
    int        rounds;
    bit [31:0] value;
    bit [31:0] count;
    longint    taken;
    bit        at_edge;
    bit        after_edge;
    begin_scenario("CRC error flag against a clear");
    same_edge = 0;
    next_edge = 0;
    earlier   = 0;
    rounds    = 0;
    for (int k = 0; k < 39; k++) begin
      if (k >= 13 && same_edge > 0 && next_edge > 0 && earlier > 0)
        break;
      rounds++;
      @(negedge reg_clk);
      wait_cycles(k % 13);
      stim.send_block(take(1), 16'h0001, LOSS_CRC);
      reg_write_value(ADDR_COUNTER_CLEAR, 32'h00000001);
      taken = agent_take_cycle;
      reg_read(ADDR_STATUS, value);
      at_edge    = model.clear_met[COUNT_CRC] > 0;
      after_edge = taken >= 0 && model.crc_taken_at(taken + 1) > 0;
      drain(4000);
      check_counters($sformatf("CRC error flag against a clear, round %0d", k));
      reg_read(ADDR_CRC_ERRORS, count);
      reg_read(ADDR_STATUS, value);
      if (at_edge) begin
        same_edge++;
        if (count != 0 || value[2])
          fail($sformatf("a clear at the CRC failure's edge leaves CRC_ERRORS %0d and STATUS %08h", count, value));
      end else if (after_edge) begin
        next_edge++;
        if (count != 1 || !value[2])
          fail($sformatf("a CRC failure one edge after a clear gives CRC_ERRORS %0d and STATUS %08h", count, value));
      end else if (model.crc_count_after(model.now) == 0) begin
        earlier++;
      end
    end
    note($sformatf("%0d clears: %0d met the CRC failure at their edge, %0d came one edge before it, %0d after it",
                   rounds, same_edge, next_edge, earlier));
    if (same_edge == 0 || next_edge == 0 || earlier == 0)
      fail("no clear met a CRC failure at its edge, or came one edge before one, or after one");
    end_scenario();
  endtask

  // A STATUS read taken at the edge at which the flag sets may show it
  // clear or set, and the next read shows it set. Each round clears with
  // nothing in flight, sends a block whose only failure is packet 0 and
  // reads STATUS at once, one cycle later against reg_clk than the round
  // before.
  task automatic scenario_crc_flag_on_read();
    int        met;
    int        shown;
    int        rounds;
    bit [31:0] value;
    bit [31:0] again;
    longint    taken;
    begin_scenario("CRC error flag against a STATUS read");
    met    = 0;
    shown  = 0;
    rounds = 0;
    for (int k = 0; k < 39; k++) begin
      if (k >= 13 && met > 0)
        break;
      rounds++;
      reg_write_value(ADDR_COUNTER_CLEAR, 32'h00000001);
      @(negedge reg_clk);
      wait_cycles(k % 13);
      stim.send_block(take(1), 16'h0001, LOSS_CRC);
      reg_read(ADDR_STATUS, value);
      taken = status_taken;
      reg_read(ADDR_STATUS, again);
      if (taken >= 0 && model.crc_taken_at(taken) > 0) begin
        met++;
        shown += value[2];
        if (!again[2])
          fail($sformatf("STATUS read after the one at the CRC error flag's edge reads %08h", again));
      end
      drain(4000);
      check_counters($sformatf("CRC error flag against a STATUS read, round %0d", k));
    end
    note($sformatf("%0d rounds: %0d STATUS reads taken at the CRC error flag's edge, %0d of them showed it set",
                   rounds, met, shown));
    if (met == 0)
      fail("no STATUS read was taken at the CRC error flag's edge");
    end_scenario();
  endtask

  // rst_n in traffic with the flag set clears it as it clears the counters,
  // while reg_rst_n in traffic leaves it set
  task automatic scenario_crc_flag_resets();
    bit [31:0] value;
    bit        completed;
    bit [11:0] first;
    begin_scenario("CRC error flag through resets");
    first = take(6);
    stim.send_block(first, 16'h0004, LOSS_CRC);
    for (int i = 1; i < 6; i++)
      stim.send_block(first + 12'(i), stim.random_loss(0, 3, 0, 1), LOSS_OMIT);
    wait_packets_sent(stim.sent_packets + 20, 4000);
    reg_read(ADDR_STATUS, value);
    if (!value[2])
      fail($sformatf("STATUS reads %08h in traffic after a CRC failure", value));
    pulse_reg_rst(4);
    reg_read(ADDR_STATUS, value);
    if (!value[2])
      fail($sformatf("STATUS reads %08h after reg_rst_n in traffic", value));
    pulse_rst(16);
    // An access in the first register cycle after the reset
    reg_access(0, ADDR_STATUS, 0, value, completed);
    if (!completed || value !== STATUS_RESET)
      fail($sformatf("STATUS after rst_n in traffic reads %08h, expected %08h", value, STATUS_RESET));
    for (int i = 0; i < 3; i++)
      stim.send_block(take(1), stim.random_loss(0, 3, 0, 1), LOSS_OMIT);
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
    scenario_stale_copy_before_packet();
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
    scenario_recovery_from_idle();
  endtask

  task automatic run_limits();
    next_block = 12'd900;
    scenario_beyond_limit(60);
    next_block = 12'd1000;
    scenario_outage_line_rate();
    next_block = 12'd1100;
    scenario_stall_requests(STALL_BLOCKS);
  endtask

  task automatic run_registers();
    next_block = 12'd300;
    scenario_registers();
    scenario_timers();
    scenario_clear_after_traffic();
    scenario_clear_on_events();
    scenario_clear_in_traffic();
    scenario_clear_after_resets();
    scenario_crc_flag();
    scenario_crc_flag_on_clear();
    scenario_crc_flag_on_read();
  endtask

  task automatic run_resets();
    next_block = 12'd1990;
    scenario_reset_in_traffic();
    scenario_reg_reset_in_traffic();
    scenario_both_resets();
    scenario_reset_sweep();
    scenario_crc_flag_resets();
    scenario_stale_after_first_packet();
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
    agent_open       = 0;
    agent_registered = 0;
    agent_registered_ps = 0;
    agent_edges      = 0;
    agent_take_cycle = -1;
    status_taken     = -1;
    status_least     = 0;
    status_most      = 0;
    egress_time.delete();
    egress_rebuilt.delete();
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
