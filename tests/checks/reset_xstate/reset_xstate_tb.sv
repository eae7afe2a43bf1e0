`timescale 1ps/1ps

// Reset from an unknown or random start: no control output of the top may be
// unknown once reset has acted, and none may be high while the ports idle
module reset_xstate_tb;

  // STATUS after reset: 0, or the layout revision of an ECO'd design in
  // bits 31:28, from run.sh
  import reset_xstate_expect::*;

  // Clocks and minimum reset lengths
  localparam int CLK_HIGH       = 470;
  localparam int CLK_LOW        = 471;
  localparam int REG_HALF       = 5000;
  localparam int REG_OFFSET     = 3300;
  localparam int RESET_CYCLES   = 16;
  localparam int REG_RESET_CYCLES = 4;

  // Cycles from the first low sample of rst_n after which eg_valid and
  // rr_valid must be low, and from a rising rst_n to the first new beat
  localparam int VALID_LOW_AFTER = 4;
  localparam int FIRST_BEAT_AFTER = 8;

  localparam int IDLE_CYCLES    = 300;
  localparam int DRAIN_CYCLES   = 400;
  localparam int ACCESS_LIMIT   = 400;
  localparam bit [31:0] ID_VALUE = 32'h57464543;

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

  // Clocks, reg_clk at an offset that drifts against clk
  initial begin
    clk = 1'b0;
    forever begin
      #CLK_LOW clk = 1'b1;
      #CLK_HIGH clk = 1'b0;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #REG_OFFSET;
    forever begin
      #REG_HALF reg_clk = 1'b1;
      #REG_HALF reg_clk = 1'b0;
    end
  end

  // Failures
  int failures;
  int core_checks;
  int reg_checks;
  int egress_beats;
  int requests;

  int      signal_failures [string];
  realtime signal_first [string];
  realtime signal_last [string];

  function automatic void fail(string message);
    failures++;
    if (failures <= 20)
      $error("%s at %0t ps", message, $time);
  endfunction

  function automatic void fail_signal(string name, string message);
    if (!signal_failures.exists(name)) begin
      signal_failures[name] = 0;
      signal_first[name]    = $realtime;
    end
    signal_failures[name]++;
    signal_last[name] = $realtime;
    fail(message);
  endfunction

  // Reset state as the design sees it at the rising edges
  int  core_low_run;
  int  reg_low_run;
  bit  core_reset_done;
  bit  reg_reset_done;
  bit  idle_expected;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      core_low_run++;
      if (core_low_run >= RESET_CYCLES)
        core_reset_done = 1;
    end else begin
      core_low_run = 0;
    end
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b0) begin
      reg_low_run++;
      if (reg_low_run >= REG_RESET_CYCLES)
        reg_reset_done = 1;
    end else begin
      reg_low_run = 0;
    end
  end

  // Checks between the edges, where every output has settled
  function automatic void check_bit(logic value, bit want_low, string name);
    if ($isunknown(value))
      fail_signal(name, $sformatf("%s is %b", name, value));
    else if (want_low && value !== 1'b0)
      fail_signal(name, $sformatf("%s is high while the ports idle", name));
  endfunction

  always @(negedge clk) begin
    if (core_reset_done || core_low_run >= VALID_LOW_AFTER) begin
      core_checks++;
      check_bit(eg_valid, idle_expected || core_low_run >= VALID_LOW_AFTER, "eg_valid");
      check_bit(rr_valid, idle_expected || core_low_run >= VALID_LOW_AFTER, "rr_valid");
    end
    if (core_reset_done) begin
      check_bit(eg_sop, idle_expected, "eg_sop");
      check_bit(eg_eop, idle_expected, "eg_eop");
      // A stitched netlist gates every chain's output with scan_en, so the
      // scan outputs are 0 in functional mode. Chain 15 is on reg_clk.
      for (int bit_index = 0; bit_index < 15; bit_index++)
        check_bit(scan_out[bit_index], 1'b1, $sformatf("scan_out[%0d]", bit_index));
      if (eg_valid === 1'b1 && eg_ready === 1'b1)
        egress_beats++;
      if (rr_valid === 1'b1 && rr_ready === 1'b1)
        requests++;
      if (eg_valid === 1'b1 && $isunknown(eg_data))
        fail_signal("eg_data", "eg_data unknown while eg_valid is high");
      if (rr_valid === 1'b1 && $isunknown(rr_data))
        fail_signal("rr_data", "rr_data unknown while rr_valid is high");
    end
  end

  always @(negedge reg_clk) begin
    if (reg_reset_done) begin
      reg_checks++;
      check_bit(reg_ack, idle_expected, "reg_ack");
      check_bit(scan_out[15], 1'b1, "scan_out[15]");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        fail_signal("reg_rdata", "reg_rdata unknown while reg_ack is high");
    end
  end

  // Resets, changed just after a rising edge of their own clock
  task automatic hold_core_reset();
    @(posedge clk);
    #1 rst_n = 1'b0;
    wait (core_low_run >= RESET_CYCLES);
    #1 rst_n = 1'b1;
  endtask

  // Register read, four-phase, on reg_clk
  task automatic read_register(input logic [15:0] address, output logic [31:0] value, output bit done);
    int waited;
    done = 0;
    @(posedge reg_clk);
    #1;
    reg_req   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = address;
    waited    = 0;
    while (reg_ack !== 1'b1 && waited < ACCESS_LIMIT) begin
      @(posedge reg_clk);
      waited++;
    end
    #1;
    value   = reg_rdata;
    reg_req = 1'b0;
    if (waited >= ACCESS_LIMIT) begin
      fail($sformatf("read of %04h not acknowledged", address));
      return;
    end
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACCESS_LIMIT) begin
      @(posedge reg_clk);
      waited++;
    end
    if (waited >= ACCESS_LIMIT)
      fail($sformatf("reg_ack stays high after the read of %04h", address));
    else
      done = 1;
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] want, input string name);
    logic [31:0] value;
    bit          done;
    read_register(address, value, done);
    if (done && value !== want)
      fail($sformatf("%s reads %h after reset, expected %h", name, value, want));
  endtask

  // Packets with a correct CRC; the payload is not a code word
  function automatic logic [31:0] crc32(logic [3071:0] packet);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int index = 0; index < 380; index++) begin
      crc = crc ^ {24'h0, packet[8*index +: 8]};
      for (int step = 0; step < 8; step++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  function automatic logic [3071:0] make_packet(int block, int index);
    logic [3071:0] packet;
    for (int word = 0; word < 96; word++)
      packet[32*word +: 32] = $urandom();
    packet[31:0]   = {16'h0000, 4'(index), 12'(block)};
    packet[3071:3040] = crc32(packet);
    return packet;
  endfunction

  bit traffic_on;
  int beats_sent;

  task automatic send_packet(int block, int index);
    logic [3071:0] packet;
    packet = make_packet(block, index);
    for (int beat = 0; beat < 4 && traffic_on; beat++) begin
      rx_valid = 1'b1;
      rx_sop   = (beat == 0);
      rx_eop   = (beat == 3);
      rx_data  = packet[768*beat +: 768];
      @(posedge clk);
      #1;
      beats_sent++;
    end
    rx_valid = 1'b0;
    rx_sop   = 1'b0;
    rx_eop   = 1'b0;
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  // Sequence
  initial begin
    failures      = 0;
    core_checks   = 0;
    reg_checks    = 0;
    egress_beats  = 0;
    requests      = 0;
    idle_expected = 0;
    traffic_on    = 0;
    beats_sent    = 0;

    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = 16'h0000;
    rx_valid  = 1'b0;
    rx_sop    = 1'b0;
    rx_eop    = 1'b0;
    rx_data   = '0;
    eg_ready  = 1'b1;
    rr_ready  = 1'b1;
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = 16'h0000;
    reg_wdata = 32'h0;

    // Both resets from power-up at their minimum lengths, each on its clock
    fork
      begin
        wait (core_low_run >= RESET_CYCLES);
        #1 rst_n = 1'b1;
      end
      begin
        wait (reg_low_run >= REG_RESET_CYCLES);
        #1 reg_rst_n = 1'b1;
      end
    join
    idle_expected = 1;
    wait_cycles(IDLE_CYCLES);

    // Every partition must have left reset: a partition that missed it shows
    // as a lockstep error, a base or a counter
    idle_expected = 0;
    expect_register(16'h0000, ID_VALUE, "ID");
    expect_register(16'h0004, STATUS_RESET, "STATUS");
    expect_register(16'h0010, 32'h0, "GOOD_PACKETS");
    expect_register(16'h0030, 32'h0, "RELEASED_PACKETS");
    expect_register(16'h0008, 32'd128, "END_TIMEOUT");

    // rst_n in mid-traffic, while packets arrive and leave and a register
    // read is in flight. Beats stop two cycles before the reset ends.
    wait_cycles(2);
    traffic_on = 1;
    fork
      begin
        for (int index = 0; index < 12 && traffic_on; index++)
          send_packet(7, index);
      end
      begin
        wait (beats_sent >= 20);
        hold_core_reset();
      end
      begin
        wait (beats_sent >= 20);
        wait (core_low_run >= RESET_CYCLES - 2);
        traffic_on = 0;
      end
      begin
        logic [31:0] value;
        bit          done;
        wait (beats_sent >= 16);
        read_register(16'h0000, value, done);
        if (done && value !== ID_VALUE)
          fail($sformatf("ID reads %h across rst_n", value));
      end
    join
    wait_cycles(FIRST_BEAT_AFTER);

    // Traffic again: four data packets of a new block. The block ends without
    // the rest, so a retransmission request follows its end timer.
    traffic_on = 1;
    for (int index = 0; index < 4; index++)
      send_packet(9, index);
    traffic_on = 0;
    wait_cycles(DRAIN_CYCLES);

    // reg_rst_n while a request is up, then a read from the start
    @(posedge reg_clk);
    #1;
    reg_req  = 1'b1;
    reg_addr = 16'h0004;
    repeat (2) @(posedge reg_clk);
    #1;
    reg_rst_n = 1'b0;
    reg_req   = 1'b0;
    wait (reg_low_run >= REG_RESET_CYCLES);
    #1 reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    expect_register(16'h0000, ID_VALUE, "ID after reg_rst_n");
    wait_cycles(50);

    // The data outputs are only checked while their valid is high
    if (core_checks == 0 || reg_checks == 0)
      fail("no output was checked");
    if (egress_beats == 0)
      fail("no beat left on eg_*");
    if (requests == 0)
      fail("no request left on rr_*");
    if (failures == 0)
      $display("reset_xstate: passed, %0d clk and %0d reg_clk cycles checked, %0d beats out, %0d requests",
               core_checks, reg_checks, egress_beats, requests);
    else
      report_failures();
    $finish;
  end

  function automatic void report_failures();
    foreach (signal_failures[name])
      $display("  %s: wrong in %0d checks, from %0t to %0t ps", name, signal_failures[name],
               signal_first[name], signal_last[name]);
    $display("reset_xstate: FAILED, %0d problems", failures);
  endfunction

  // Overall limit
  initial begin
    #5000000;
    fail("the run did not finish in time");
    report_failures();
    $finish;
  end

endmodule
