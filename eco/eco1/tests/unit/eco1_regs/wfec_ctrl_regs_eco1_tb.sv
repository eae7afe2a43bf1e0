`timescale 1ns/1ps

// Random bench of the register file with COUNTER_CLEAR against a cycle reference
module wfec_ctrl_regs_eco1_tb;

  localparam COUNTERS = 10;
  localparam [15:0] CLEAR_ADDR = 16'h0038;
  localparam DECOYS = 8;
  localparam REPORTED = 10;

  // Writes with bit 0 set that must never clear
  localparam logic [15:0] DECOY_ADDR [DECOYS] = '{
    16'h0030, 16'h0034, 16'h0039, 16'h003a, 16'h003c, 16'h0078, 16'h00b8, 16'h8038
  };

  localparam string COUNTER_NAME [COUNTERS] = '{
    "GOOD_PACKETS", "CRC_ERRORS", "FRAMING_ERRORS", "DROPPED_PACKETS", "REBUILT_PACKETS",
    "LOST_PACKETS", "RETX_REQUESTS", "RETX_DISCARDED", "RELEASED_PACKETS", "BLOCKS_RETIRED"
  };

  // Clock and cycle count
  real  period_ns = 0.941;
  logic clk = 1'b0;
  int   cycle = 0;

  initial begin
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Ports
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic [15:0] cfg_addr = 16'd0;
  logic [31:0] cfg_wdata = 32'd0;
  wire         sts_valid;
  wire  [31:0] sts_rdata;
  logic        base_valid = 1'b0;
  logic [11:0] base = 12'd0;
  logic        lockstep_error = 1'b0;
  logic [1:0]  event_step [COUNTERS];
  wire  [7:0]  end_timeout;
  wire  [9:0]  retx_timeout;
  wire         busy;

  initial begin
    for (int c = 0; c < COUNTERS; c++)
      event_step[c] = 2'd0;
  end

  wfec_ctrl_regs dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .sts_valid      (sts_valid),
    .sts_rdata      (sts_rdata),
    .base_valid     (base_valid),
    .base           (base),
    .lockstep_error (lockstep_error),
    .event_good     (event_step[0][0]),
    .event_crc      (event_step[1][0]),
    .event_frame    (event_step[2][0]),
    .event_dropped  (event_step[3][0]),
    .event_rebuilt  (event_step[4][0]),
    .event_lost     (event_step[5][0]),
    .event_sent     (event_step[6][0]),
    .event_discarded(event_step[7]),
    .event_released (event_step[8][0]),
    .event_retired  (event_step[9][0]),
    .end_timeout    (end_timeout),
    .retx_timeout   (retx_timeout),
    .busy           (busy)
  );

  // Good arrivals and releases share the traffic gate, the rest the event gate
  function automatic bit is_traffic(input int c);
    return (c == 0) || (c == 8);
  endfunction

  // Reference state
  logic        model_known = 1'b0;
  logic        model_access_valid;
  logic        model_access_write;
  logic [15:0] model_access_addr;
  logic [31:0] model_access_data;
  logic [1:0]  model_step [COUNTERS];
  logic [31:0] model_count [COUNTERS];
  logic [7:0]  model_end_timeout;
  logic [9:0]  model_retx_timeout;
  logic        model_sts_valid;
  logic [31:0] model_sts_rdata;
  logic        model_rdata_known = 1'b0;
  int          edges_since_reset = 0;

  function automatic logic [31:0] model_read_value(input logic [15:0] addr);
    case (addr)
      16'h0000: return 32'h57464543;
      16'h0004: return {4'd0, base, 14'd0, lockstep_error, base_valid};
      16'h0008: return {24'd0, model_end_timeout};
      16'h000c: return {22'd0, model_retx_timeout};
      default: begin
        if (addr >= 16'h0010 && addr <= 16'h0034 && addr[1:0] == 2'd0)
          return model_count[(addr - 16'h0010) >> 2];
        return 32'd0;
      end
    endcase
  endfunction

  function automatic logic [7:0] clamp_end(input logic [31:0] data);
    if (data < 32'd16)
      return 8'd16;
    if (data > 32'd255)
      return 8'd255;
    return data[7:0];
  endfunction

  function automatic logic [9:0] clamp_retx(input logic [31:0] data);
    if (data < 32'd16)
      return 10'd16;
    if (data > 32'd640)
      return 10'd640;
    return data[9:0];
  endfunction

  // Coverage counts
  int clear_total = 0;
  int clear_stepping [COUNTERS];
  int clear_idle = 0;
  int clear_traffic_only = 0;
  int clear_event_only = 0;
  int clear_test_mode = 0;
  int clear_after_reset = 0;
  int clear_earliest = 0;
  int keep_write = 0;
  int decoy_write [DECOYS];
  int counter_read [COUNTERS];
  int clear_read = 0;
  int clear_discarded_two = 0;
  int resets = 1;
  int accesses = 0;

  initial begin
    for (int c = 0; c < COUNTERS; c++) begin
      clear_stepping[c] = 0;
      counter_read[c] = 0;
    end
    for (int d = 0; d < DECOYS; d++)
      decoy_write[d] = 0;
  end

  // Coverage, on the values ahead of each edge
  always @(posedge clk) begin
    if (model_known && rst_n && model_access_valid) begin
      bit clear;
      bit traffic_stepping;
      bit event_stepping;
      bit traffic_nonzero;
      bit event_nonzero;
      bit all_nonzero;

      clear = model_access_write && model_access_addr == CLEAR_ADDR && model_access_data[0];
      traffic_stepping = 1'b0;
      event_stepping = 1'b0;
      traffic_nonzero = 1'b0;
      event_nonzero = 1'b0;
      all_nonzero = 1'b1;
      for (int c = 0; c < COUNTERS; c++) begin
        if (is_traffic(c)) begin
          traffic_stepping |= (model_step[c] != 2'd0);
          traffic_nonzero |= (model_count[c] != 32'd0);
        end else begin
          event_stepping |= (model_step[c] != 2'd0);
          event_nonzero |= (model_count[c] != 32'd0);
        end
        all_nonzero &= (model_count[c] != 32'd0);
      end

      accesses++;

      if (clear) begin
        clear_total++;
        for (int c = 0; c < COUNTERS; c++)
          if (model_step[c] != 2'd0)
            clear_stepping[c]++;
        if (model_step[7] == 2'd2)
          clear_discarded_two++;

        // A gate that misses the clear only shows while its own counters
        // hold a value and have no event, so those cases need test_mode low
        if (!test_mode) begin
          if (!traffic_stepping && !event_stepping && traffic_nonzero && event_nonzero)
            clear_idle++;
          if (traffic_stepping && !event_stepping && event_nonzero)
            clear_traffic_only++;
          if (!traffic_stepping && event_stepping && traffic_nonzero)
            clear_event_only++;
        end

        if (test_mode)
          clear_test_mode++;
        if (edges_since_reset + 1 <= 4)
          clear_after_reset++;
        if (edges_since_reset + 1 == 2)
          clear_earliest++;
      end

      if (model_access_write && all_nonzero) begin
        if (model_access_addr == CLEAR_ADDR && !model_access_data[0])
          keep_write++;
        for (int d = 0; d < DECOYS; d++)
          if (model_access_addr == DECOY_ADDR[d] && model_access_data[0])
            decoy_write[d]++;
      end

      if (!model_access_write) begin
        if (model_access_addr == CLEAR_ADDR)
          clear_read++;
        for (int c = 0; c < COUNTERS; c++)
          if (model_access_addr == 16'h0010 + 16'(4 * c))
            counter_read[c]++;
      end
    end
  end

  // Reference, one edge at a time
  always @(posedge clk) begin
    logic clear;

    clear = model_access_valid && model_access_write && model_access_addr == CLEAR_ADDR
            && model_access_data[0];

    for (int c = 0; c < COUNTERS; c++) begin
      if (!rst_n || clear)
        model_count[c] <= 32'd0;
      else
        model_count[c] <= model_count[c] + {30'd0, model_step[c]};
      model_step[c] <= rst_n ? event_step[c] : 2'd0;
    end

    model_access_valid <= rst_n && cfg_valid;
    model_access_write <= cfg_write;
    model_access_addr  <= cfg_addr;
    model_access_data  <= cfg_wdata;

    if (!rst_n) begin
      model_end_timeout  <= 8'd128;
      model_retx_timeout <= 10'd512;
    end else if (model_access_valid && model_access_write) begin
      if (model_access_addr == 16'h0008)
        model_end_timeout <= clamp_end(model_access_data);
      if (model_access_addr == 16'h000c)
        model_retx_timeout <= clamp_retx(model_access_data);
    end

    model_sts_valid <= rst_n && model_access_valid;
    if (model_access_valid) begin
      model_sts_rdata   <= model_access_write ? 32'd0 : model_read_value(model_access_addr);
      model_rdata_known <= model_known;
    end

    edges_since_reset <= !rst_n ? 0 : edges_since_reset + 1;

    if (!rst_n)
      model_known <= 1'b1;
  end

  // Comparison
  int mismatches = 0;

  task automatic compare(input string name, input logic [31:0] expected, input logic [31:0] got);
    if (got !== expected) begin
      mismatches++;
      if (mismatches <= REPORTED)
        $display("MISMATCH cycle %0d %s expected 0x%08h got 0x%08h", cycle, name, expected, got);
    end
  endtask

  task automatic check_outputs;
    for (int c = 0; c < COUNTERS; c++)
      compare(COUNTER_NAME[c], model_count[c], dut.counts[32*c +: 32]);
    compare("sts_valid", {31'd0, model_sts_valid}, {31'd0, sts_valid});
    if (model_rdata_known)
      compare("sts_rdata", model_sts_rdata, sts_rdata);
    compare("end_timeout", {24'd0, model_end_timeout}, {24'd0, end_timeout});
    compare("retx_timeout", {22'd0, model_retx_timeout}, {22'd0, retx_timeout});
    compare("busy", {31'd0, model_access_valid || model_sts_valid}, {31'd0, busy});
  endtask

  // Stimulus
  int reset_left = 8;
  int clear_due = -1;
  int event_mode = 3;
  int event_mode_left = 0;

  function automatic logic [31:0] with_bit0(input logic [31:0] data, input bit set);
    return {data[31:1], set};
  endfunction

  task automatic drive_access;
    int pick;

    // Idle cycles either hold the last access or carry a stray one, which
    // must not act without cfg_valid
    cfg_valid = 1'b0;
    if ($urandom_range(1)) begin
      cfg_write = $urandom_range(1);
      cfg_addr  = $urandom_range(3) == 0 ? CLEAR_ADDR : 16'($urandom);
      cfg_wdata = $urandom;
    end

    // A clear in the first cycles after a reset
    if (clear_due == 0) begin
      cfg_valid = 1'b1;
      cfg_write = 1'b1;
      cfg_addr  = CLEAR_ADDR;
      cfg_wdata = with_bit0($urandom, 1'b1);
      clear_due = -1;
      return;
    end
    if (clear_due > 0)
      clear_due--;

    if ($urandom_range(99) >= 35)
      return;

    cfg_valid = 1'b1;
    pick = $urandom_range(99);
    if (pick < 15) begin
      cfg_write = ($urandom_range(3) != 0);
      cfg_addr  = CLEAR_ADDR;
      cfg_wdata = with_bit0($urandom, $urandom_range(1));
    end else if (pick < 45) begin
      cfg_write = ($urandom_range(3) != 0);
      cfg_addr  = DECOY_ADDR[$urandom_range(DECOYS - 1)];
      cfg_wdata = with_bit0($urandom, $urandom_range(1));
    end else if (pick < 80) begin
      cfg_write = ($urandom_range(9) < 3);
      cfg_addr  = 16'(4 * $urandom_range(13));
    end else if (pick < 90) begin
      cfg_write = 1'b1;
      cfg_addr  = $urandom_range(1) ? 16'h0008 : 16'h000c;
      cfg_wdata = $urandom_range(3) == 0 ? $urandom : 32'($urandom_range(700));
    end else begin
      cfg_write = $urandom_range(1);
    end
  endtask

  // Event mixes: none, traffic only, events only, dense, sparse
  task automatic drive_events;
    if (event_mode_left == 0) begin
      int pick;

      pick = $urandom_range(99);
      event_mode = pick < 15 ? 0 : pick < 35 ? 1 : pick < 55 ? 2 : pick < 85 ? 3 : 4;
      event_mode_left = $urandom_range(1, 64);
    end
    event_mode_left--;

    for (int c = 0; c < COUNTERS; c++) begin
      int percent;

      case (event_mode)
        0: percent = 0;
        1: percent = is_traffic(c) ? 60 : 0;
        2: percent = is_traffic(c) ? 0 : 30;
        3: percent = 50;
        default: percent = 5;
      endcase
      event_step[c] = ($urandom_range(99) < percent) ? 2'd1 : 2'd0;
    end

    // Two requests can be discarded in one cycle
    if (event_step[7] != 2'd0 && $urandom_range(1))
      event_step[7] = 2'd2;
  endtask

  task automatic drive_inputs;
    // Reset pulses, with a clear soon after half of them
    if (!rst_n) begin
      reset_left--;
      if (reset_left <= 0) begin
        rst_n = 1'b1;
        if ($urandom_range(1))
          clear_due = $urandom_range(2);
      end
    end else if ($urandom_range(999) < 2) begin
      rst_n = 1'b0;
      reset_left = $urandom_range(1, 20);
      resets++;
    end

    if ($urandom_range(499) == 0)
      test_mode = ~test_mode;

    base_valid     = $urandom_range(1);
    base           = 12'($urandom);
    lockstep_error = $urandom_range(1);

    drive_access();
    drive_events();
  endtask

  // Run and report
  int cycles = 1000000;

  task automatic report_count(input string name, input int count, inout int missed);
    $display("  %8d  %s", count, name);
    if (count == 0) begin
      $display("BENCH FAIL not covered: %s", name);
      missed++;
    end
  endtask

  initial begin
    int missed;

    void'($value$plusargs("cycles=%d", cycles));

    repeat (cycles) begin
      @(negedge clk);
      if (model_known)
        check_outputs();
      drive_inputs();
    end

    $display("register bench: %0d cycles, %0d resets, %0d accesses, %0d clears",
             cycles, resets, accesses, clear_total);
    missed = 0;
    for (int c = 0; c < COUNTERS; c++)
      report_count($sformatf("clear with %s stepping", COUNTER_NAME[c]), clear_stepping[c], missed);
    report_count("clear with RETX_DISCARDED stepping by 2", clear_discarded_two, missed);
    report_count("clear with no event", clear_idle, missed);
    report_count("clear with traffic events only", clear_traffic_only, missed);
    report_count("clear with other events only", clear_event_only, missed);
    report_count("clear with test_mode 1", clear_test_mode, missed);
    report_count("clear within 4 edges after rst_n rises", clear_after_reset, missed);
    report_count("clear at the second edge after rst_n rises", clear_earliest, missed);
    report_count("write to 0x0038 with bit 0 clear", keep_write, missed);
    for (int d = 0; d < DECOYS; d++)
      report_count($sformatf("write to 0x%04h with bit 0 set", DECOY_ADDR[d]), decoy_write[d], missed);
    for (int c = 0; c < COUNTERS; c++)
      report_count($sformatf("read of %s", COUNTER_NAME[c]), counter_read[c], missed);
    report_count("read of 0x0038", clear_read, missed);

    if (mismatches != 0)
      $display("BENCH FAIL %0d mismatched values", mismatches);
    if (mismatches == 0 && missed == 0)
      $display("BENCH PASS");
    else
      $fatal(1, "register bench failed");
    $finish;
  end

endmodule
