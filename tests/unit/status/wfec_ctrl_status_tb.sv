`timescale 1ns/1ps

// STATUS bench of the register file: CRC error flag and layout revision against a cycle reference
module wfec_ctrl_status_tb;

  localparam COUNTERS = 10;
  localparam CRC = 1;
  localparam [15:0] STATUS_ADDR = 16'h0004;
  localparam [15:0] CRC_ADDR = 16'h0014;
  localparam [15:0] CLEAR_ADDR = 16'h0038;
  localparam [3:0] LAYOUT_REVISION = 4'd2;
  localparam [31:0] STATUS_RESET = {LAYOUT_REVISION, 28'd0};
  localparam [31:0] FLAG = 32'h4;
  localparam REPORTED = 10;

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

  // Reference state
  logic        model_known = 1'b0;
  logic        model_access_valid;
  logic        model_access_write;
  logic [15:0] model_access_addr;
  logic [31:0] model_access_data;
  logic [1:0]  model_step [COUNTERS];
  logic [31:0] model_count [COUNTERS];
  logic        model_flag;
  logic [7:0]  model_end_timeout;
  logic [9:0]  model_retx_timeout;
  logic        model_sts_valid;
  logic [31:0] model_sts_rdata;
  logic        model_rdata_known = 1'b0;

  function automatic logic [31:0] model_read_value(input logic [15:0] addr);
    case (addr)
      16'h0000: return 32'h57464543;
      STATUS_ADDR: return {LAYOUT_REVISION, base, 13'd0, model_flag, lockstep_error, base_valid};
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

    if (!rst_n || clear)
      model_flag <= 1'b0;
    else if (model_step[CRC] != 2'd0)
      model_flag <= 1'b1;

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

    if (!rst_n)
      model_known <= 1'b1;
  end

  // Coverage counts, on the values ahead of each edge
  int flag_set = 0;
  int clear_on_crc = 0;
  int crc_after_clear = 0;
  int read_on_set = 0;
  int read_after_set = 0;
  int read_held = 0;
  int read_clear_busy = 0;
  int clear_with_flag = 0;
  int reset_with_flag = 0;
  int keep_write_with_flag = 0;
  int status_write_with_flag = 0;
  int status_write_bit2 = 0;
  int read_test_mode = 0;
  int read_after_reset = 0;
  int status_reads = 0;

  bit last_clear = 1'b0;
  bit last_set = 1'b0;
  int quiet_edges = 0;
  int edges_since_reset = 0;

  always @(posedge clk) begin
    bit clear;
    bit read;
    bit write;
    bit others;

    if (model_known && rst_n) begin
      clear = model_access_valid && model_access_write && model_access_addr == CLEAR_ADDR && model_access_data[0];
      read  = model_access_valid && !model_access_write && model_access_addr == STATUS_ADDR;
      write = model_access_valid && model_access_write;
      others = 1'b1;
      for (int c = 0; c < COUNTERS; c++)
        if (c != CRC)
          others &= (model_count[c] != 32'd0);

      if (!model_flag && model_step[CRC] != 2'd0 && !clear)
        flag_set++;
      if (clear && model_step[CRC] != 2'd0)
        clear_on_crc++;
      if (last_clear && model_step[CRC] != 2'd0)
        crc_after_clear++;
      if (read) begin
        status_reads++;
        if (!model_flag && model_step[CRC] != 2'd0)
          read_on_set++;
        if (last_set)
          read_after_set++;
        if (model_flag && quiet_edges >= 16)
          read_held++;
        if (!model_flag && others)
          read_clear_busy++;
        if (test_mode)
          read_test_mode++;
        if (edges_since_reset + 1 <= 4)
          read_after_reset++;
      end
      if (clear && model_flag)
        clear_with_flag++;
      if (write && model_flag && model_access_addr == CLEAR_ADDR && !model_access_data[0])
        keep_write_with_flag++;
      if (write && model_access_addr == STATUS_ADDR) begin
        if (model_flag)
          status_write_with_flag++;
        else if (model_access_data[2])
          status_write_bit2++;
      end

      last_clear  = clear;
      last_set    = !model_flag && model_step[CRC] != 2'd0 && !clear;
      quiet_edges = (model_step[CRC] != 2'd0) ? 0 : quiet_edges + 1;
    end else begin
      last_clear  = 1'b0;
      last_set    = 1'b0;
      quiet_edges = 0;
    end

    if (model_known && !rst_n && model_flag)
      reset_with_flag++;
    edges_since_reset = !rst_n ? 0 : edges_since_reset + 1;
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

  always @(negedge clk) begin
    if (model_known) begin
      compare("sts_valid", {31'd0, model_sts_valid}, {31'd0, sts_valid});
      if (model_rdata_known)
        compare("sts_rdata", model_sts_rdata, sts_rdata);
      compare("busy", {31'd0, model_access_valid || model_sts_valid}, {31'd0, busy});
    end
  end

  // Directed accesses, one at a time. An access driven in one cycle is taken
  // at the second edge after it, together with an event driven in the same
  // cycle, and its answer is on sts_rdata from the falling edge after that.
  task automatic quiet_inputs;
    cfg_valid = 1'b0;
    for (int c = 0; c < COUNTERS; c++)
      event_step[c] = 2'd0;
  endtask

  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] data, input bit crc);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr  = addr;
    cfg_wdata = data;
    event_step[CRC] = {1'b0, crc};
    @(negedge clk);
    quiet_inputs();
    @(negedge clk);
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] want, input string name,
                             input bit crc = 1'b0);
    access(1'b0, addr, 32'd0, crc);
    compare({name, " sts_valid"}, 32'd1, {31'd0, sts_valid});
    compare(name, want, sts_rdata);
  endtask

  task automatic crc_event;
    event_step[CRC] = 2'd1;
    @(negedge clk);
    quiet_inputs();
  endtask

  task automatic other_events(int cycles);
    repeat (cycles) begin
      for (int c = 0; c < COUNTERS; c++)
        event_step[c] = (c == CRC) ? 2'd0 : 2'($urandom_range(1));
      @(negedge clk);
    end
    quiet_inputs();
    repeat (2) @(negedge clk);
  endtask

  task automatic pulse_reset(int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  task automatic directed;
    // Reset value and fields
    pulse_reset(4);
    expect_read(STATUS_ADDR, STATUS_RESET, "STATUS after rst_n");
    base_valid     = 1'b1;
    base           = 12'habc;
    lockstep_error = 1'b1;
    expect_read(STATUS_ADDR, 32'h2abc0003, "STATUS with base 0xabc and lockstep error");
    base_valid     = 1'b0;
    base           = 12'd0;
    lockstep_error = 1'b0;

    // Other events never set the flag
    other_events(40);
    expect_read(STATUS_ADDR, STATUS_RESET, "STATUS after other events");

    // Set by one failure and held
    crc_event();
    repeat (2) @(negedge clk);
    expect_read(STATUS_ADDR, STATUS_RESET | FLAG, "STATUS after a CRC failure");
    expect_read(CRC_ADDR, 32'd1, "CRC_ERRORS after a CRC failure");
    other_events(40);
    expect_read(STATUS_ADDR, STATUS_RESET | FLAG, "STATUS held through other events");
    access(1'b1, STATUS_ADDR, 32'h0, 1'b0);
    access(1'b1, STATUS_ADDR, 32'hffffffff, 1'b0);
    access(1'b1, CLEAR_ADDR, 32'hfffffffe, 1'b0);
    expect_read(STATUS_ADDR, STATUS_RESET | FLAG, "STATUS after writes to STATUS and a write of 0xfffffffe to COUNTER_CLEAR");

    // Cleared by COUNTER_CLEAR
    access(1'b1, CLEAR_ADDR, 32'h1, 1'b0);
    expect_read(STATUS_ADDR, STATUS_RESET, "STATUS after a clear");
    expect_read(CRC_ADDR, 32'd0, "CRC_ERRORS after a clear");

    // A clear and a failure at one edge: the failure is lost
    crc_event();
    repeat (2) @(negedge clk);
    access(1'b1, CLEAR_ADDR, 32'h1, 1'b1);
    expect_read(STATUS_ADDR, STATUS_RESET, "STATUS after a clear at the edge of a CRC failure");
    expect_read(CRC_ADDR, 32'd0, "CRC_ERRORS after a clear at the edge of a CRC failure");

    // A failure one edge after the clear counts
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr  = CLEAR_ADDR;
    cfg_wdata = 32'h1;
    @(negedge clk);
    quiet_inputs();
    event_step[CRC] = 2'd1;
    @(negedge clk);
    quiet_inputs();
    repeat (2) @(negedge clk);
    expect_read(STATUS_ADDR, STATUS_RESET | FLAG, "STATUS after a CRC failure one edge after a clear");
    expect_read(CRC_ADDR, 32'd1, "CRC_ERRORS after a CRC failure one edge after a clear");

    // A read at the flag's setting edge returns it clear, and the next one set
    access(1'b1, CLEAR_ADDR, 32'h1, 1'b0);
    expect_read(STATUS_ADDR, STATUS_RESET, "STATUS read at the edge at which the flag sets", 1'b1);
    expect_read(STATUS_ADDR, STATUS_RESET | FLAG, "STATUS read after the edge at which the flag sets");

    // Cleared by rst_n, also with a failure on its way to the counter
    pulse_reset(2);
    expect_read(STATUS_ADDR, STATUS_RESET, "STATUS after rst_n with the flag set");
    event_step[CRC] = 2'd1;
    @(negedge clk);
    quiet_inputs();
    pulse_reset(2);
    expect_read(STATUS_ADDR, STATUS_RESET, "STATUS after rst_n with a CRC failure in flight");
    expect_read(CRC_ADDR, 32'd0, "CRC_ERRORS after rst_n with a CRC failure in flight");
  endtask

  // Random stimulus
  int reset_left = 0;
  int event_mode = 0;
  int event_mode_left = 0;

  task automatic drive_access;
    int pick;

    cfg_valid = 1'b0;
    if ($urandom_range(1)) begin
      cfg_write = $urandom_range(1);
      cfg_addr  = $urandom_range(1) ? STATUS_ADDR : 16'($urandom);
      cfg_wdata = $urandom;
    end
    if ($urandom_range(99) >= 35)
      return;

    cfg_valid = 1'b1;
    pick = $urandom_range(99);
    if (pick < 45) begin
      cfg_write = 1'b0;
      cfg_addr  = STATUS_ADDR;
    end else if (pick < 55) begin
      cfg_write = 1'b0;
      cfg_addr  = CRC_ADDR;
    end else if (pick < 67) begin
      cfg_write = 1'b1;
      cfg_addr  = CLEAR_ADDR;
      cfg_wdata = $urandom;
      cfg_wdata[0] = ($urandom_range(3) != 0);
    end else if (pick < 77) begin
      cfg_write = 1'b1;
      cfg_addr  = STATUS_ADDR;
      cfg_wdata = $urandom;
    end else begin
      cfg_write = ($urandom_range(9) < 2);
      cfg_addr  = 16'(4 * $urandom_range(15));
      cfg_wdata = $urandom;
    end
  endtask

  // Event mixes: none, all but CRC, CRC seldom, dense, sparse
  task automatic drive_events;
    if (event_mode_left == 0) begin
      int pick;

      pick = $urandom_range(99);
      event_mode = pick < 15 ? 0 : pick < 45 ? 1 : pick < 70 ? 2 : pick < 85 ? 3 : 4;
      event_mode_left = $urandom_range(1, 64);
    end
    event_mode_left--;

    for (int c = 0; c < COUNTERS; c++) begin
      int percent;

      case (event_mode)
        0: percent = 0;
        1: percent = (c == CRC) ? 0 : 30;
        2: percent = (c == CRC) ? 2 : 30;
        3: percent = 50;
        default: percent = 5;
      endcase
      event_step[c] = ($urandom_range(99) < percent) ? 2'd1 : 2'd0;
    end
    if (event_step[7] != 2'd0 && $urandom_range(1))
      event_step[7] = 2'd2;
  endtask

  task automatic drive_inputs;
    if (!rst_n) begin
      reset_left--;
      if (reset_left <= 0)
        rst_n = 1'b1;
    end else if ($urandom_range(999) < 2) begin
      rst_n = 1'b0;
      reset_left = $urandom_range(1, 20);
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
  int cycles = 200000;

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

    @(negedge clk);
    directed();

    repeat (cycles) begin
      @(negedge clk);
      drive_inputs();
    end

    $display("status bench: %0d cycles after the directed part, %0d STATUS reads", cycles, status_reads);
    missed = 0;
    report_count("CRC failure setting the flag", flag_set, missed);
    report_count("clear at the edge of a CRC failure", clear_on_crc, missed);
    report_count("CRC failure at the edge after a clear", crc_after_clear, missed);
    report_count("STATUS read at the edge at which the flag sets", read_on_set, missed);
    report_count("STATUS read at the edge after the flag set", read_after_set, missed);
    report_count("STATUS read with the flag held for 16 edges without a failure", read_held, missed);
    report_count("STATUS read with the flag clear and every other counter nonzero", read_clear_busy, missed);
    report_count("clear with the flag set", clear_with_flag, missed);
    report_count("rst_n with the flag set", reset_with_flag, missed);
    report_count("write to 0x0038 with bit 0 clear and the flag set", keep_write_with_flag, missed);
    report_count("write to STATUS with the flag set", status_write_with_flag, missed);
    report_count("write to STATUS with bit 2 set and the flag clear", status_write_bit2, missed);
    report_count("STATUS read with test_mode 1", read_test_mode, missed);
    report_count("STATUS read within 4 edges after rst_n rises", read_after_reset, missed);

    if (mismatches != 0)
      $display("BENCH FAIL %0d mismatched values", mismatches);
    if (mismatches == 0 && missed == 0)
      $display("BENCH PASS");
    else
      $fatal(1, "status bench failed");
    $finish;
  end

endmodule
