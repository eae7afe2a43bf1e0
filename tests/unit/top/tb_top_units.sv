// Unit testbench of the top level's own units
`timescale 1ns/1ps
`include "wfec_defs.vh"

module tb_top_units;

  // Clocks
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  always #0.5 clk = ~clk;
  initial begin
    #0.23;
    forever #5 reg_clk = ~reg_clk;
  end

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  // Packets
  localparam logic [31:0] RESIDUE = 32'hDEBB20E3;

  typedef logic [7:0] packet_t [384];

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] value);
    crc = crc ^ {24'h0, value};
    for (int i = 0; i < 8; i++)
      crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    return crc;
  endfunction

  function automatic logic [31:0] crc_ieee(input packet_t bytes, input int count);
    logic [31:0] crc = 32'hFFFFFFFF;
    for (int i = 0; i < count; i++)
      crc = crc_byte(crc, bytes[i]);
    return ~crc;
  endfunction

  function automatic logic [31:0] header_of(input int block, input int index);
    return {16'hA500 | 16'(index), 4'(index), 12'(block)};
  endfunction

  function automatic packet_t make_packet(input logic [31:0] header, input int seed);
    packet_t bytes;
    logic [31:0] crc;
    int value = seed;
    for (int i = 0; i < 4; i++)
      bytes[i] = header[8*i +: 8];
    for (int i = 4; i < 380; i++) begin
      value = value * 1103515245 + 12345;
      bytes[i] = value[23:16];
    end
    crc = crc_ieee(bytes, 380);
    for (int i = 0; i < 4; i++)
      bytes[380+i] = crc[8*i +: 8];
    return bytes;
  endfunction

  function automatic logic [31:0] low_word(input logic [767:0] data);
    return data[31:0];
  endfunction

  function automatic logic [767:0] beat_of(input packet_t bytes, input int beat);
    logic [767:0] data;
    for (int k = 0; k < 96; k++)
      data[8*k +: 8] = bytes[96*beat+k];
    return data;
  endfunction

  // Software check of the constants the CRC unit relies on
  task automatic test_crc_constants();
    packet_t bytes;
    logic [31:0] crc;
    string text = "123456789";
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < 9; i++)
      crc = crc_byte(crc, text[i]);
    check(~crc == 32'hCBF43926, "software CRC-32 of 123456789");
    for (int n = 0; n < 4; n++) begin
      bytes = make_packet(header_of(n, n), 77 + n);
      crc = 32'hFFFFFFFF;
      for (int i = 0; i < 384; i++)
        crc = crc_byte(crc, bytes[i]);
      check(crc == RESIDUE, $sformatf("residue of a whole packet is %08x", crc));
    end
  endtask

  // ---------------------------------------------------------------------
  // Ingress
  // ---------------------------------------------------------------------
  logic          in_rst_n = 1'b0;
  logic          rx_valid = 1'b0;
  logic          rx_sop = 1'b0;
  logic          rx_eop = 1'b0;
  logic [767:0]  rx_data = '0;
  logic          win_valid = 1'b0;
  logic [11:0]   win_base = '0;
  logic [1:0]    win_op = `WFEC_WIN_NONE;
  logic [3:0]    win_block = '0;
  logic [15:0]   win_mask = '0;
  wire  [3:0]    ing_valid;
  wire  [7:0]    ing_beat;
  wire  [31:0]   ing_slot;
  wire  [3:0]    ing_write;
  wire  [767:0]  ing_data;
  wire           arr_valid;
  wire  [2:0]    arr_kind;
  wire  [31:0]   arr_header;
  wire           beat_waiting;
  wire           ingress_busy;

  wfec_ingress u_ingress (
    .clk         (clk),
    .rst_n       (in_rst_n),
    .test_mode   (1'b0),
    .rx_valid    (rx_valid),
    .rx_sop      (rx_sop),
    .rx_eop      (rx_eop),
    .rx_data     (rx_data),
    .win_valid   (win_valid),
    .win_base    (win_base),
    .win_op      (win_op),
    .win_block   (win_block),
    .win_mask    (win_mask),
    .ing_valid   (ing_valid),
    .ing_beat    (ing_beat),
    .ing_slot    (ing_slot),
    .ing_write   (ing_write),
    .ing_data    (ing_data),
    .arr_valid   (arr_valid),
    .arr_kind    (arr_kind),
    .arr_header  (arr_header),
    .beat_waiting(beat_waiting),
    .busy        (ingress_busy)
  );

  // Stimulus by cycle: beats and slot map operations
  typedef struct {
    logic sop;
    logic eop;
    logic [767:0] data;
  } beat_t;

  typedef struct {
    logic [1:0]  op;
    logic [3:0]  block;
    logic [15:0] mask;
    bit          set_base;
    logic        base_valid;
    logic [11:0] base;
  } window_t;

  beat_t   beats [int];
  window_t windows [int];

  always @(negedge clk) begin
    if (beats.exists(cycle)) begin
      rx_valid <= 1'b1;
      rx_sop   <= beats[cycle].sop;
      rx_eop   <= beats[cycle].eop;
      rx_data  <= beats[cycle].data;
      beats.delete(cycle);
    end else begin
      rx_valid <= 1'b0;
      rx_sop   <= 1'b0;
      rx_eop   <= 1'b0;
      rx_data  <= {24{32'hDEADBEEF}};
    end
    if (windows.exists(cycle)) begin
      win_op    <= windows[cycle].op;
      win_block <= windows[cycle].block;
      win_mask  <= windows[cycle].mask;
      if (windows[cycle].set_base) begin
        win_valid <= windows[cycle].base_valid;
        win_base  <= windows[cycle].base;
      end
      windows.delete(cycle);
    end else begin
      win_op <= `WFEC_WIN_NONE;
    end
  end

  // Reports and slice beats seen, by cycle
  typedef struct {
    int          at;
    logic [2:0]  kind;
    logic [31:0] header;
  } report_t;

  typedef struct {
    int           at;
    logic [1:0]   beat;
    logic [7:0]   slot;
    logic         write;
    logic [767:0] data;
  } slice_beat_t;

  report_t     reports [$];
  slice_beat_t sent [$];

  always @(negedge clk) begin
    if (in_rst_n && arr_valid)
      reports.push_back('{cycle, arr_kind, arr_header});
    if (in_rst_n && (ing_valid != 4'b0)) begin
      check(ing_valid == 4'hF, "all four quarters carry the beat");
      for (int q = 1; q < 4; q++) begin
        check(ing_beat[2*q +: 2] == ing_beat[1:0], "quarters agree on the beat number");
        check(ing_slot[8*q +: 8] == ing_slot[7:0], "quarters agree on the slot");
        check(ing_write[q] == ing_write[0], "quarters agree on the write");
      end
      sent.push_back('{cycle, ing_beat[1:0], ing_slot[7:0], ing_write[0], ing_data});
    end
    if (in_rst_n && (ing_write != 4'b0))
      check(ing_valid == 4'hF, "a write comes with a beat");
  end

  task automatic ingress_reset();
    @(negedge clk);
    in_rst_n = 1'b0;
    win_valid = 1'b0;
    repeat (3) @(negedge clk);
    in_rst_n = 1'b1;
    @(negedge clk);
    reports.delete();
    sent.delete();
  endtask

  task automatic put_beat(input int at, input logic sop, input logic eop, input logic [767:0] data);
    beats[at] = '{sop, eop, data};
  endtask

  // Whole packet from cycle at, beats 0 to 3
  task automatic put_packet(input int at, input packet_t bytes);
    for (int b = 0; b < 4; b++)
      put_beat(at + b, b == 0, b == 3, beat_of(bytes, b));
  endtask

  task automatic put_window(input int at, input logic [1:0] op, input int block, input logic [15:0] mask);
    windows[at] = '{op, 4'(block), mask, 1'b0, 1'b0, 12'h0};
  endtask

  task automatic put_retire(input int at, input int block, input int new_base);
    windows[at] = '{`WFEC_WIN_CLEAR, 4'(block), 16'hFFFF, 1'b1, 1'b1, 12'(new_base)};
  endtask

  task automatic put_base(input int at, input logic valid, input int base);
    windows[at] = '{`WFEC_WIN_NONE, 4'h0, 16'h0, 1'b1, valid, 12'(base)};
  endtask

  task automatic wait_until(input int at);
    while (cycle < at)
      @(negedge clk);
  endtask

  // Expected reports
  report_t expected [$];

  task automatic expect_report(input int at, input logic [2:0] kind, input logic [31:0] header);
    expected.push_back('{at, kind, header});
  endtask

  task automatic check_reports(input string name);
    check(reports.size() == expected.size(),
          $sformatf("%s: %0d reports, expected %0d", name, reports.size(), expected.size()));
    for (int i = 0; i < expected.size() && i < reports.size(); i++) begin
      check(reports[i].kind == expected[i].kind,
            $sformatf("%s: report %0d kind %0d, expected %0d", name, i, reports[i].kind, expected[i].kind));
      check(reports[i].header == expected[i].header,
            $sformatf("%s: report %0d header %08x, expected %08x", name, i, reports[i].header, expected[i].header));
      if (expected[i].at >= 0)
        check(reports[i].at == expected[i].at,
              $sformatf("%s: report %0d in cycle %0d, expected %0d", name, i, reports[i].at, expected[i].at));
    end
    expected.delete();
    reports.delete();
  endtask

  // Writes of a packet whose beat 0 was presented in cycle at
  task automatic check_writes(input string name, input int at, input logic [7:0] slot, input bit written);
    int writes = 0;
    foreach (sent[i]) begin
      if (sent[i].at == at + 3 && sent[i].beat == 2'd1) begin
        check(sent[i].slot == slot, $sformatf("%s: beat 1 slot %02x", name, sent[i].slot));
        check(sent[i].write == written, $sformatf("%s: beat-1 write %0d", name, sent[i].write));
      end
      if (sent[i].at == at + 5 && sent[i].beat == 2'd3) begin
        check(sent[i].slot == slot, $sformatf("%s: beat 3 slot %02x", name, sent[i].slot));
        check(sent[i].write == written, $sformatf("%s: beat-3 write %0d", name, sent[i].write));
      end
    end
  endtask

  // Every write is on beat 1 or beat 3, and a beat-3 write follows the
  // beat-1 write of its packet by exactly two cycles
  task automatic check_write_pairs(input string name);
    foreach (sent[i]) begin
      if (sent[i].write) begin
        check(sent[i].beat == 2'd1 || sent[i].beat == 2'd3, $sformatf("%s: write on beat %0d", name, sent[i].beat));
        if (sent[i].beat == 2'd3) begin
          bit paired = 0;
          foreach (sent[j])
            if (sent[j].at == sent[i].at - 2 && sent[j].beat == 2'd1 && sent[j].write && sent[j].slot == sent[i].slot)
              paired = 1;
          check(paired, $sformatf("%s: beat-3 write in cycle %0d without its beat-1 write", name, sent[i].at));
        end
      end
    end
  endtask

  task automatic test_ingress_basic();
    packet_t p;
    int t;
    logic [767:0] quarter_check;
    ingress_reset();

    // One packet without a base: slice beats, writes and report cycle
    t = cycle + 2;
    p = make_packet(header_of(5, 3), 1);
    put_packet(t, p);
    expect_report(t + 7, `WFEC_ARR_GOOD, header_of(5, 3));
    wait_until(t + 12);
    check(sent.size() == 4, $sformatf("single packet: %0d slice beats", sent.size()));
    foreach (sent[i]) begin
      check(sent[i].at == t + 2 + i, $sformatf("single packet: beat %0d in cycle %0d", i, sent[i].at));
      check(sent[i].beat == 2'(i), "single packet: beat numbers in order");
      check(sent[i].slot == 8'h53, $sformatf("single packet: slot %02x", sent[i].slot));
      check(sent[i].write == (i == 1 || i == 3), $sformatf("single packet: write on beat %0d", i));
      quarter_check = beat_of(p, i);
      check(sent[i].data == quarter_check, $sformatf("single packet: data of beat %0d", i));
    end
    check_reports("single packet");
    sent.delete();

    // Back to back: a duplicate right behind its original and one later
    t = cycle + 2;
    put_packet(t,      make_packet(header_of(5, 4), 2));
    put_packet(t + 4,  make_packet(header_of(5, 5), 3));
    put_packet(t + 8,  make_packet(header_of(5, 5), 3));
    put_packet(t + 12, make_packet(header_of(6, 0), 4));
    put_packet(t + 16, make_packet(header_of(5, 4), 2));
    expect_report(t + 7,  `WFEC_ARR_GOOD, header_of(5, 4));
    expect_report(t + 11, `WFEC_ARR_GOOD, header_of(5, 5));
    expect_report(t + 15, `WFEC_ARR_HELD, header_of(5, 5));
    expect_report(t + 19, `WFEC_ARR_GOOD, header_of(6, 0));
    expect_report(t + 23, `WFEC_ARR_HELD, header_of(5, 4));
    wait_until(t + 28);
    check_writes("duplicates", t,      8'h54, 1);
    check_writes("duplicates", t + 4,  8'h55, 1);
    check_writes("duplicates", t + 8,  8'h55, 0);
    check_writes("duplicates", t + 12, 8'h60, 1);
    check_writes("duplicates", t + 16, 8'h54, 0);
    check_write_pairs("duplicates");
    check_reports("duplicates");
    sent.delete();

    // Duplicates one and two idle cycles behind their originals, whose good
    // bits land in the cycle the duplicate's slot is read or just before
    t = cycle + 2;
    put_packet(t,      make_packet(header_of(6, 1), 5));
    put_packet(t + 5,  make_packet(header_of(6, 1), 5));
    put_packet(t + 9,  make_packet(header_of(6, 2), 6));
    put_packet(t + 15, make_packet(header_of(6, 2), 6));
    expect_report(t + 7,  `WFEC_ARR_GOOD, header_of(6, 1));
    expect_report(t + 12, `WFEC_ARR_HELD, header_of(6, 1));
    expect_report(t + 16, `WFEC_ARR_GOOD, header_of(6, 2));
    expect_report(t + 22, `WFEC_ARR_HELD, header_of(6, 2));
    wait_until(t + 26);
    check_writes("spaced duplicates", t,      8'h61, 1);
    check_writes("spaced duplicates", t + 5,  8'h61, 0);
    check_writes("spaced duplicates", t + 9,  8'h62, 1);
    check_writes("spaced duplicates", t + 15, 8'h62, 0);
    check_reports("spaced duplicates");
    sent.delete();
  endtask

  task automatic test_ingress_crc();
    packet_t p;
    int t;
    ingress_reset();

    // A header bit flipped to the next index fails its CRC; the packet that
    // really owns the slot follows back to back and must still be written
    t = cycle + 2;
    p = make_packet(header_of(9, 4), 10);
    p[1][4] = ~p[1][4];
    put_packet(t, p);
    put_packet(t + 4, make_packet(header_of(9, 5), 11));
    expect_report(t + 7,  `WFEC_ARR_CRC,  {p[3], p[2], p[1], p[0]});
    expect_report(t + 11, `WFEC_ARR_GOOD, header_of(9, 5));

    // Payload error in the last beat, then the same slot again
    p = make_packet(header_of(9, 6), 12);
    p[300] = p[300] ^ 8'h01;
    put_packet(t + 8, p);
    put_packet(t + 12, make_packet(header_of(9, 6), 12));
    expect_report(t + 15, `WFEC_ARR_CRC,  header_of(9, 6));
    expect_report(t + 19, `WFEC_ARR_GOOD, header_of(9, 6));

    // Error in the CRC bytes themselves
    p = make_packet(header_of(9, 7), 13);
    p[383] = p[383] ^ 8'h80;
    put_packet(t + 16, p);
    expect_report(t + 23, `WFEC_ARR_CRC, header_of(9, 7));
    wait_until(t + 28);
    check_writes("crc", t,      8'h95, 1);
    check_writes("crc", t + 4,  8'h95, 1);
    check_writes("crc", t + 8,  8'h96, 1);
    check_writes("crc", t + 12, 8'h96, 1);
    check_write_pairs("crc");
    check_reports("crc");
    sent.delete();
  endtask

  task automatic test_ingress_framing();
    packet_t a;
    packet_t b;
    int t;
    ingress_reset();
    a = make_packet(header_of(3, 1), 20);
    b = make_packet(header_of(3, 2), 21);
    t = cycle + 2;

    // Valid drops after beat 1
    put_beat(t,     1, 0, beat_of(a, 0));
    put_beat(t + 1, 0, 0, beat_of(a, 1));
    expect_report(t + 6, `WFEC_ARR_FRAME, header_of(3, 1));

    // One stray beat, then two in a row
    put_beat(t + 4, 0, 0, beat_of(b, 1));
    expect_report(t + 8, `WFEC_ARR_FRAME, low_word(beat_of(b, 1)));
    put_beat(t + 6, 0, 0, beat_of(b, 2));
    put_beat(t + 7, 0, 1, beat_of(b, 3));
    expect_report(t + 10, `WFEC_ARR_FRAME, low_word(beat_of(b, 2)));
    expect_report(t + 11, `WFEC_ARR_FRAME, low_word(beat_of(b, 3)));

    // End marker on beat 1, and beat 3 without one
    put_beat(t + 10, 1, 0, beat_of(a, 0));
    put_beat(t + 11, 0, 1, beat_of(a, 1));
    expect_report(t + 15, `WFEC_ARR_FRAME, header_of(3, 1));
    put_beat(t + 13, 1, 0, beat_of(a, 0));
    put_beat(t + 14, 0, 0, beat_of(a, 1));
    put_beat(t + 15, 0, 0, beat_of(a, 2));
    put_beat(t + 16, 0, 0, beat_of(a, 3));
    expect_report(t + 20, `WFEC_ARR_FRAME, header_of(3, 1));

    // Start marker on beat 2: the old packet goes, the new one is good
    put_beat(t + 18, 1, 0, beat_of(a, 0));
    put_beat(t + 19, 0, 0, beat_of(a, 1));
    put_packet(t + 20, b);
    expect_report(t + 24, `WFEC_ARR_FRAME, header_of(3, 1));
    expect_report(t + 27, `WFEC_ARR_GOOD,  header_of(3, 2));

    // A one-beat packet inside a packet ends two packets in one beat, and a
    // good packet follows at once; a start and end beat alone after it
    put_beat(t + 30, 1, 0, beat_of(b, 0));
    put_beat(t + 31, 0, 0, beat_of(b, 1));
    put_beat(t + 32, 1, 1, beat_of(a, 0));
    put_packet(t + 33, a);
    put_beat(t + 37, 1, 1, beat_of(b, 0));
    expect_report(t + 36, `WFEC_ARR_FRAME, header_of(3, 2));
    expect_report(t + 37, `WFEC_ARR_FRAME, header_of(3, 1));
    expect_report(t + 40, `WFEC_ARR_GOOD,  header_of(3, 1));
    expect_report(t + 41, `WFEC_ARR_FRAME, header_of(3, 2));

    // The held report waits while stray beats keep coming
    put_beat(t + 44, 1, 0, beat_of(b, 0));
    put_beat(t + 45, 1, 1, beat_of(a, 0));
    put_beat(t + 46, 0, 0, beat_of(a, 1));
    put_beat(t + 47, 0, 0, beat_of(a, 2));
    expect_report(t + 49, `WFEC_ARR_FRAME, header_of(3, 2));
    expect_report(t + 50, `WFEC_ARR_FRAME, header_of(3, 1));
    expect_report(t + 51, `WFEC_ARR_FRAME, low_word(beat_of(a, 1)));
    expect_report(t + 52, `WFEC_ARR_FRAME, low_word(beat_of(a, 2)));
    wait_until(t + 56);
    check_writes("framing", t + 10, 8'h31, 0);
    check_writes("framing", t + 13, 8'h31, 1);
    check_writes("framing", t + 20, 8'h32, 1);
    check_writes("framing", t + 33, 8'h31, 1);
    check_write_pairs("framing");
    check_reports("framing");
    sent.delete();
  endtask

  task automatic test_ingress_window();
    int t;
    ingress_reset();
    t = cycle + 2;
    put_base(t - 1, 1, 100);
    put_packet(t,      make_packet(header_of(100, 0), 30));
    put_packet(t + 4,  make_packet(header_of(115, 1), 31));
    put_packet(t + 8,  make_packet(header_of(116, 2), 32));
    put_packet(t + 12, make_packet(header_of(99, 3), 33));
    put_packet(t + 16, make_packet(header_of(2147, 4), 34));
    put_packet(t + 20, make_packet(header_of(2148, 5), 35));
    expect_report(t + 7,  `WFEC_ARR_GOOD,   header_of(100, 0));
    expect_report(t + 11, `WFEC_ARR_GOOD,   header_of(115, 1));
    expect_report(t + 15, `WFEC_ARR_AHEAD,  header_of(116, 2));
    expect_report(t + 19, `WFEC_ARR_BEHIND, header_of(99, 3));
    expect_report(t + 23, `WFEC_ARR_AHEAD,  header_of(2147, 4));
    expect_report(t + 27, `WFEC_ARR_BEHIND, header_of(2148, 5));

    // Across the wrap of block numbers
    put_base(t + 24, 1, 4090);
    put_packet(t + 26, make_packet(header_of(5, 6), 36));
    put_packet(t + 30, make_packet(header_of(4089, 7), 37));
    put_packet(t + 34, make_packet(header_of(4090, 8), 38));
    expect_report(t + 33, `WFEC_ARR_GOOD,   header_of(5, 6));
    expect_report(t + 37, `WFEC_ARR_BEHIND, header_of(4089, 7));
    expect_report(t + 41, `WFEC_ARR_GOOD,   header_of(4090, 8));
    wait_until(t + 46);
    check_writes("window", t,      8'h40, 1);
    check_writes("window", t + 8,  8'h42, 0);
    check_writes("window", t + 12, 8'h33, 0);
    check_writes("window", t + 16, 8'h34, 0);
    check_writes("window", t + 20, 8'h45, 0);
    check_writes("window", t + 26, 8'h56, 1);
    check_write_pairs("window");
    check_reports("window");
    sent.delete();
  endtask

  task automatic test_ingress_slot_map();
    int t;
    ingress_reset();
    t = cycle + 4;

    // Reserved and marked slots refuse the write
    put_window(t - 3, `WFEC_WIN_RESERVE, 7, 16'h0004);
    put_window(t - 2, `WFEC_WIN_MARK,    7, 16'h0008);
    put_packet(t,     make_packet(header_of(7, 2), 40));
    put_packet(t + 4, make_packet(header_of(7, 3), 41));
    expect_report(t + 7,  `WFEC_ARR_HELD, header_of(7, 2));
    expect_report(t + 11, `WFEC_ARR_HELD, header_of(7, 3));

    // Cleared slots take them again
    put_window(t + 8, `WFEC_WIN_CLEAR, 7, 16'h000C);
    put_packet(t + 10, make_packet(header_of(7, 2), 40));
    put_packet(t + 14, make_packet(header_of(7, 3), 41));
    expect_report(t + 17, `WFEC_ARR_GOOD, header_of(7, 2));
    expect_report(t + 21, `WFEC_ARR_GOOD, header_of(7, 3));

    // An op is applied one cycle after it is presented, and a decision in
    // that cycle sees it: a clear lets the write through, a reserve stops it
    put_window(t + 20, `WFEC_WIN_CLEAR, 7, 16'h0004);
    put_packet(t + 19, make_packet(header_of(7, 2), 40));
    put_window(t + 24, `WFEC_WIN_RESERVE, 7, 16'h0010);
    put_packet(t + 23, make_packet(header_of(7, 4), 42));
    expect_report(t + 26, `WFEC_ARR_GOOD, header_of(7, 2));
    expect_report(t + 30, `WFEC_ARR_HELD, header_of(7, 4));
    wait_until(t + 34);
    check_writes("slot map", t,      8'h72, 0);
    check_writes("slot map", t + 4,  8'h73, 0);
    check_writes("slot map", t + 10, 8'h72, 1);
    check_writes("slot map", t + 14, 8'h73, 1);
    check_writes("slot map", t + 19, 8'h72, 1);
    check_writes("slot map", t + 23, 8'h74, 0);
    check_write_pairs("slot map");
    check_reports("slot map");
    sent.delete();

    // A retire that acts in the judging cycle comes first: the packet is
    // behind and leaves no good bit. One that acts a cycle later clears the
    // bit just set. Either way block 216 finds the slot free.
    t = cycle + 4;
    put_base(t - 2, 1, 200);
    put_packet(t, make_packet(header_of(200, 1), 50));
    put_retire(t + 5, 200, 201);
    put_packet(t + 10, make_packet(header_of(216, 1), 51));
    expect_report(t + 7,  `WFEC_ARR_BEHIND, header_of(200, 1));
    expect_report(t + 17, `WFEC_ARR_GOOD,   header_of(216, 1));
    put_packet(t + 20, make_packet(header_of(201, 2), 52));
    put_retire(t + 26, 201, 202);
    put_packet(t + 30, make_packet(header_of(217, 2), 53));
    expect_report(t + 27, `WFEC_ARR_GOOD, header_of(201, 2));
    expect_report(t + 37, `WFEC_ARR_GOOD, header_of(217, 2));

    // A mark in the judging cycle turns a written packet into a held one
    put_packet(t + 40, make_packet(header_of(202, 3), 54));
    put_window(t + 45, `WFEC_WIN_MARK, 202, 16'h0008);
    expect_report(t + 47, `WFEC_ARR_HELD, header_of(202, 3));
    wait_until(t + 52);
    check_writes("retire", t,      8'h81, 1);
    check_writes("retire", t + 10, 8'h81, 1);
    check_writes("retire", t + 30, 8'h92, 1);
    check_writes("retire", t + 40, 8'hA3, 1);
    check_reports("retire");
    sent.delete();
  endtask

  // Register at the end of a packet, without the final inversion
  function automatic logic [31:0] residue_of(input packet_t bytes);
    logic [31:0] crc = 32'hFFFFFFFF;
    for (int i = 0; i < 384; i++)
      crc = crc_byte(crc, bytes[i]);
    return crc;
  endfunction

  // Flips of the CRC field that move the end register by exactly one bit,
  // found by elimination over the 32 single flips
  function automatic logic [31:0] field_flips(input packet_t bytes, input int target_bit);
    logic [31:0] effect [32];
    logic [31:0] flips [32];
    logic [31:0] base_value = residue_of(bytes);
    logic [31:0] want = 32'h1 << target_bit;
    logic [31:0] result = 32'h0;
    packet_t     trial;
    int          row = 0;
    for (int j = 0; j < 32; j++) begin
      trial = bytes;
      trial[380 + j / 8][j % 8] = ~trial[380 + j / 8][j % 8];
      effect[j] = residue_of(trial) ^ base_value;
      flips[j]  = 32'h1 << j;
    end
    for (int b = 0; b < 32; b++) begin
      int pivot = -1;
      for (int j = row; j < 32; j++)
        if (pivot < 0 && effect[j][b])
          pivot = j;
      if (pivot >= 0) begin
        logic [31:0] swap_effect = effect[pivot];
        logic [31:0] swap_flips = flips[pivot];
        effect[pivot] = effect[row];
        flips[pivot]  = flips[row];
        effect[row]   = swap_effect;
        flips[row]    = swap_flips;
        for (int j = 0; j < 32; j++)
          if (j != row && effect[j][b]) begin
            effect[j] ^= effect[row];
            flips[j]  ^= flips[row];
          end
        row++;
      end
    end
    for (int j = 0; j < 32; j++)
      for (int b = 0; b < 32; b++)
        if (effect[j] == (32'h1 << b) && want[b])
          result ^= flips[j];
    return result;
  endfunction

  // A packet whose end register misses the residue in one bit only, for every
  // bit, must fail
  task automatic test_ingress_residue_bits();
    packet_t p;
    logic [31:0] flips;
    int t;
    ingress_reset();
    t = cycle + 2;
    for (int k = 0; k < 32; k++) begin
      p = make_packet(header_of(11, k % 16), 90 + k);
      flips = field_flips(p, k);
      for (int j = 0; j < 32; j++)
        if (flips[j])
          p[380 + j / 8][j % 8] = ~p[380 + j / 8][j % 8];
      check(residue_of(p) == (RESIDUE ^ (32'h1 << k)), $sformatf("residue bits: packet for bit %0d", k));
      put_packet(t + 4 * k, p);
      expect_report(t + 4 * k + 7, `WFEC_ARR_CRC, header_of(11, k % 16));
    end
    wait_until(t + 4 * 32 + 10);
    check_reports("residue bits");
    sent.delete();
  endtask

  task automatic test_ingress_stream();
    int t;
    ingress_reset();
    t = cycle + 2;
    for (int i = 0; i < 32; i++) begin
      put_packet(t + 4 * i, make_packet(header_of(i / 16, i % 16), 60 + i));
      expect_report(t + 4 * i + 7, `WFEC_ARR_GOOD, header_of(i / 16, i % 16));
    end
    wait_until(t + 4 * 32 + 10);
    for (int i = 0; i < 32; i++)
      check_writes("stream", t + 4 * i, 8'((((i / 16) & 15) << 4) | (i % 16)), 1);
    check_write_pairs("stream");
    check_reports("stream");
    sent.delete();

    // Reset in mid-packet: nothing is reported for the cut packet, and a
    // packet after the reset is taken as usual
    t = cycle + 2;
    put_packet(t, make_packet(header_of(1, 1), 70));
    wait_until(t + 2);
    in_rst_n = 1'b0;
    repeat (2) @(negedge clk);
    in_rst_n = 1'b1;
    t = cycle + 1;
    put_packet(t, make_packet(header_of(1, 1), 70));
    expect_report(t + 7, `WFEC_ARR_GOOD, header_of(1, 1));
    wait_until(t + 12);
    check_reports("reset in a packet");
    sent.delete();
  endtask

  // ---------------------------------------------------------------------
  // Egress
  // ---------------------------------------------------------------------
  logic          eg_rst_n = 1'b0;
  logic          egr_valid = 1'b0;
  logic [1:0]    egr_beat = '0;
  logic [767:0]  egr_data = '0;
  logic          rel_valid = 1'b0;
  logic [31:0]   rel_header = '0;
  logic [1:0]    rel_status = '0;
  wire           eg_valid;
  logic          eg_ready = 1'b0;
  wire           eg_sop;
  wire           eg_eop;
  wire  [767:0]  eg_data;
  wire           crd_valid;
  wire           egress_busy;

  wfec_egress u_egress (
    .clk       (clk),
    .rst_n     (eg_rst_n),
    .test_mode (1'b0),
    .egr_valid (egr_valid),
    .egr_beat  (egr_beat),
    .egr_data  (egr_data),
    .rel_valid (rel_valid),
    .rel_header(rel_header),
    .rel_status(rel_status),
    .eg_valid  (eg_valid),
    .eg_ready  (eg_ready),
    .eg_sop    (eg_sop),
    .eg_eop    (eg_eop),
    .eg_data   (eg_data),
    .crd_valid (crd_valid),
    .busy      (egress_busy)
  );

  // Control and slices as one model: releases against credits, each one's
  // header and status first, then its four beats
  int           credits;
  int           releases_made;
  int           beats_out;
  int           credits_back;
  logic [767:0] expected_beats [$];
  int           ready_mode;
  int           gap_percent;
  int           first_egr_at;
  int           first_eg_at;
  int           last_eg_at;

  typedef struct {
    int           at;
    logic [1:0]   beat;
    logic [767:0] data;
  } egr_t;

  egr_t pending_beats [$];

  task automatic egress_reset();
    @(negedge clk);
    eg_rst_n = 1'b0;
    egr_valid = 1'b0;
    rel_valid = 1'b0;
    eg_ready = 1'b0;
    repeat (3) @(negedge clk);
    eg_rst_n = 1'b1;
    credits = `WFEC_EG_CREDITS;
    releases_made = 0;
    beats_out = 0;
    credits_back = 0;
    expected_beats.delete();
    pending_beats.delete();
    first_egr_at = -1;
    first_eg_at = -1;
  endtask

  function automatic logic [767:0] egress_payload(input int release_number, input int beat);
    logic [767:0] data;
    for (int w = 0; w < 24; w++)
      data[32*w +: 32] = {8'(release_number), 8'(beat), 16'(w * 977 + release_number)};
    return data;
  endfunction

  task automatic egress_release(input int at);
    logic [31:0]  header = {16'h5A00 | 16'(releases_made), 4'(releases_made % 12), 12'(releases_made)};
    logic [1:0]   status = 2'(releases_made);
    logic [767:0] data;
    int           next;
    rel_valid  = 1'b1;
    rel_header = header;
    rel_status = status;
    credits -= 4;
    next = at + 3;
    for (int b = 0; b < 4; b++) begin
      data = egress_payload(releases_made, b);
      pending_beats.push_back('{next, 2'(b), data});
      if (b == 0)
        data[31:0] = header;
      if (b == 3)
        data[767:736] = {30'b0, status};
      expected_beats.push_back(data);
      next += 1;
      while ($urandom_range(99) < gap_percent)
        next += 1;
    end
    releases_made++;
  endtask

  // Transfers as the rising edge takes them
  always @(posedge clk) begin
    if (eg_rst_n) begin
      if (eg_valid && eg_ready) begin
        check(expected_beats.size() > 0, "egress: beat with none expected");
        if (expected_beats.size() > 0) begin
          check(eg_data == expected_beats[0], $sformatf("egress: data of beat %0d", beats_out));
          check(eg_sop == (beats_out % 4 == 0), $sformatf("egress: sop of beat %0d", beats_out));
          check(eg_eop == (beats_out % 4 == 3), $sformatf("egress: eop of beat %0d", beats_out));
          void'(expected_beats.pop_front());
        end
        if (first_eg_at < 0)
          first_eg_at = cycle;
        last_eg_at = cycle;
        beats_out++;
      end
      if (crd_valid) begin
        credits++;
        credits_back++;
      end
    end
  end

  task automatic egress_run(input int releases, input int mode, input int gaps, input int limit);
    int sent_releases = 0;
    int last_release = -10;
    int start = cycle;
    ready_mode = mode;
    gap_percent = gaps;
    while ((sent_releases < releases || beats_out < 4 * releases) && cycle < start + limit) begin
      @(negedge clk);
      #0.01;
      rel_valid = 1'b0;
      egr_valid = 1'b0;
      if (pending_beats.size() > 0 && pending_beats[0].at <= cycle) begin
        egr_valid = 1'b1;
        egr_beat  = pending_beats[0].beat;
        egr_data  = pending_beats[0].data;
        if (first_egr_at < 0)
          first_egr_at = cycle;
        void'(pending_beats.pop_front());
      end
      if (sent_releases < releases && credits >= 4 && cycle >= last_release + 4) begin
        egress_release(cycle);
        sent_releases++;
        last_release = cycle;
      end
      case (ready_mode)
        0: eg_ready = 1'b1;
        1: eg_ready = (cycle - start) > 60;
        default: eg_ready = ($urandom_range(99) < 50);
      endcase
    end
    @(negedge clk);
    rel_valid = 1'b0;
    egr_valid = 1'b0;
    repeat (4) @(negedge clk);
    check(beats_out == 4 * releases, $sformatf("egress: %0d beats out of %0d", beats_out, 4 * releases));
    check(credits == `WFEC_EG_CREDITS, $sformatf("egress: %0d credits back at the end", credits));
    check(credits_back == beats_out, "egress: one credit for each beat out");
    eg_ready = 1'b0;
  endtask

  task automatic test_egress();
    int start;
    // Empty buffer, ready high: egr_ in cycle y gives eg_ in y+2, then one
    // beat every cycle
    egress_reset();
    start = cycle;
    egress_run(12, 0, 0, 400);
    check(first_eg_at == first_egr_at + 2, $sformatf("egress: first beat %0d cycles after the slices", first_eg_at - first_egr_at));
    check(last_eg_at - first_eg_at + 1 == 48, $sformatf("egress: 48 beats in %0d cycles", last_eg_at - first_eg_at + 1));

    // Ready low until the buffer is full, then drained
    egress_reset();
    egress_run(8, 1, 0, 400);

    // Random ready and gaps between beats
    egress_reset();
    egress_run(40, 2, 30, 4000);

    // Reset with beats in the buffer: nothing valid afterwards
    egress_reset();
    eg_ready = 1'b0;
    egress_release(cycle);
    repeat (8) begin
      @(negedge clk);
      rel_valid = 1'b0;
      egr_valid = 1'b0;
      if (pending_beats.size() > 0 && pending_beats[0].at <= cycle) begin
        egr_valid = 1'b1;
        egr_beat  = pending_beats[0].beat;
        egr_data  = pending_beats[0].data;
        void'(pending_beats.pop_front());
      end
    end
    egr_valid = 1'b0;
    check(eg_valid, "egress: a beat waits before the reset");
    eg_rst_n = 1'b0;
    @(negedge clk);
    @(negedge clk);
    check(!eg_valid && !crd_valid, "egress: nothing valid in reset");
    eg_rst_n = 1'b1;
    eg_ready = 1'b1;
    repeat (4) @(negedge clk);
    check(!eg_valid, "egress: buffer empty after reset");
    eg_ready = 1'b0;
  endtask

  // ---------------------------------------------------------------------
  // Retransmission requests
  // ---------------------------------------------------------------------
  logic        rr_rst_n = 1'b0;
  logic        req_valid = 1'b0;
  logic [27:0] req_data = '0;
  wire         req_ready;
  wire         rr_valid;
  logic        rr_ready = 1'b0;
  wire  [63:0] rr_data;

  wfec_rr_stage u_rr_stage (
    .clk      (clk),
    .rst_n    (rr_rst_n),
    .test_mode(1'b0),
    .req_valid(req_valid),
    .req_data (req_data),
    .req_ready(req_ready),
    .rr_valid (rr_valid),
    .rr_ready (rr_ready),
    .rr_data  (rr_data)
  );

  task automatic test_rr(input int mode);
    logic [27:0] queued [$];
    logic [63:0] held;
    bit          was_held = 0;
    bit          ready_seen = 0;
    int          last = -10;
    int          made = 0;
    int          taken = 0;
    int          in_flight;
    @(negedge clk);
    rr_rst_n = 1'b0;
    repeat (3) @(negedge clk);
    check(!rr_valid && !req_ready, "rr: nothing valid or ready in reset");
    rr_rst_n = 1'b1;
    while (taken < 24 && cycle < 100000) begin
      @(negedge clk);
      #0.01;
      case (mode)
        0: rr_ready = (cycle % 64) > 50;
        default: rr_ready = ($urandom_range(99) < 30);
      endcase
      check(req_ready == (queued.size() <= 1),
            $sformatf("rr: ready with %0d requests in the stage", queued.size()));
      if (was_held)
        check(rr_valid && rr_data == held, "rr: request held while not taken");
      if (rr_valid && rr_ready) begin
        check(queued.size() > 0, "rr: request with none queued");
        if (queued.size() > 0) begin
          check(rr_data == {32'b0, queued[0][27:12], 4'b0, queued[0][11:0]}, $sformatf("rr: request %0d", taken));
          void'(queued.pop_front());
        end
        taken++;
      end
      was_held = rr_valid && !rr_ready;
      held = rr_data;
      in_flight = queued.size();
      check(in_flight <= 4, "rr: queue never over four");
      req_valid = 1'b0;
      // Control sends one every four cycles at most, on its registered ready
      if (made < 24 && ready_seen && cycle >= last + 4) begin
        req_valid = 1'b1;
        req_data  = 28'(made * 40503 + 7);
        queued.push_back(req_data);
        last = cycle;
        made++;
      end
      ready_seen = req_ready;
    end
    check(taken == 24, $sformatf("rr: %0d requests out of 24", taken));
    req_valid = 1'b0;
    rr_ready = 1'b0;
  endtask

  // ---------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------
  logic        rg_rst_n = 1'b0;
  logic        rg_pin_rst_n = 1'b0;
  logic        rg_reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         cfg_valid;
  wire         cfg_write;
  wire  [15:0] cfg_addr;
  wire  [31:0] cfg_wdata;
  logic        sts_valid = 1'b0;
  logic [31:0] sts_rdata = '0;
  wire         register_busy;

  wfec_regs u_regs (
    .clk           (clk),
    .rst_n         (rg_rst_n),
    .core_rst_pin_n(rg_pin_rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (rg_reg_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .sts_valid     (sts_valid),
    .sts_rdata     (sts_rdata),
    .busy          (register_busy)
  );

  // The synchronized clk-domain reset follows its pin by two cycles
  logic rg_sync_n = 1'b0;
  always @(posedge clk) begin
    rg_sync_n <= rg_pin_rst_n;
    rg_rst_n  <= rg_sync_n;
  end

  // Control's side: one answer per access, a few cycles later
  typedef struct {
    logic        write;
    logic [15:0] addr;
    logic [31:0] wdata;
  } access_t;

  access_t     accesses [$];
  int          answer_delay = 3;
  int          answer_in = 0;
  logic [31:0] answer_data;

  always @(negedge clk) begin
    sts_valid <= 1'b0;
    if (answer_in > 0) begin
      answer_in <= answer_in - 1;
      if (answer_in == 1) begin
        sts_valid <= 1'b1;
        sts_rdata <= answer_data;
      end
    end
    if (rg_rst_n && cfg_valid) begin
      accesses.push_back('{cfg_write, cfg_addr, cfg_wdata});
      answer_in   <= answer_delay;
      answer_data <= cfg_write ? 32'h0 : {cfg_addr, ~cfg_addr};
    end
  end

  // Host side on reg_clk
  task automatic host_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata, input int timeout);
    int waited = 0;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    while (!reg_ack && waited < timeout) begin
      @(negedge reg_clk);
      waited++;
    end
    check(reg_ack, $sformatf("regs: acknowledge of %04x", addr));
    rdata = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack && waited < timeout) begin
      @(negedge reg_clk);
      waited++;
    end
    check(!reg_ack, $sformatf("regs: acknowledge of %04x falls", addr));
  endtask

  // Host that raises its next request in the cycle it sees the last
  // acknowledge fall
  task automatic host_reads_back_to_back(input logic [15:0] first_addr, input int count);
    logic [15:0] addr = first_addr;
    int waited;
    @(negedge reg_clk);
    reg_write = 1'b0;
    for (int i = 0; i < count; i++) begin
      reg_addr = addr;
      reg_req  = 1'b1;
      waited = 0;
      while (!reg_ack && waited < 40) begin
        @(negedge reg_clk);
        waited++;
      end
      check(reg_ack && reg_rdata == {addr, ~addr}, $sformatf("regs: back-to-back read of %04x gave %08x", addr, reg_rdata));
      reg_req = 1'b0;
      waited = 0;
      while (reg_ack && waited < 40) begin
        @(negedge reg_clk);
        waited++;
      end
      addr = addr + 16'd4;
    end
  endtask

  task automatic test_regs();
    logic [31:0] rdata;
    rg_pin_rst_n = 1'b0;
    rg_reg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (4) @(negedge reg_clk);
    rg_pin_rst_n = 1'b1;
    rg_reg_rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);
    accesses.delete();

    // A write and a read, one cfg_ transfer each
    host_access(1'b1, 16'h0008, 32'h0000_0040, rdata, 20);
    host_access(1'b0, 16'h0014, 32'h0, rdata, 20);
    check(rdata == {16'h0014, ~16'h0014}, $sformatf("regs: read data %08x", rdata));
    check(accesses.size() == 2, $sformatf("regs: %0d transfers for two accesses", accesses.size()));
    if (accesses.size() == 2) begin
      check(accesses[0].write && accesses[0].addr == 16'h0008 && accesses[0].wdata == 32'h40, "regs: write transfer");
      check(!accesses[1].write && accesses[1].addr == 16'h0014, "regs: read transfer");
    end
    accesses.delete();

    host_reads_back_to_back(16'h0010, 6);
    check(accesses.size() == 6, $sformatf("regs: %0d transfers for six back-to-back reads", accesses.size()));
    accesses.delete();

    // Slow answers from control
    answer_delay = 8;
    host_access(1'b0, 16'h0030, 32'h0, rdata, 20);
    check(rdata == {16'h0030, ~16'h0030}, "regs: slow read data");
    host_reads_back_to_back(16'h0040, 4);
    answer_delay = 3;
    accesses.delete();

    // rst_n while the request waits: no acknowledge in reset, and the
    // access is served once after it
    @(negedge reg_clk);
    reg_write = 1'b0;
    reg_addr  = 16'h0004;
    reg_req   = 1'b1;
    rg_pin_rst_n = 1'b0;
    #16;
    rg_pin_rst_n = 1'b1;
    check(!reg_ack, "regs: no acknowledge during rst_n");
    repeat (12) begin
      @(negedge reg_clk);
      if (reg_ack)
        break;
    end
    check(reg_ack, "regs: access in flight served after rst_n");
    check(reg_rdata == {16'h0004, ~16'h0004}, "regs: its read data");
    reg_req = 1'b0;
    repeat (6) @(negedge reg_clk);
    check(!reg_ack, "regs: acknowledge falls");
    check(accesses.size() == 1, $sformatf("regs: %0d transfers after rst_n", accesses.size()));
    accesses.delete();

    // rst_n after the acknowledge, request still high: served once only
    @(negedge reg_clk);
    reg_addr = 16'h0010;
    reg_req  = 1'b1;
    while (!reg_ack)
      @(negedge reg_clk);
    rg_pin_rst_n = 1'b0;
    #16;
    rg_pin_rst_n = 1'b1;
    repeat (8) @(negedge reg_clk);
    reg_req = 1'b0;
    repeat (8) @(negedge reg_clk);
    check(!reg_ack, "regs: acknowledge falls after rst_n");
    check(accesses.size() == 1, $sformatf("regs: %0d transfers for one access across rst_n", accesses.size()));
    accesses.delete();

    // reg_rst_n in mid-access: no acknowledge in reset, next access fine
    @(negedge reg_clk);
    reg_addr = 16'h0018;
    reg_req  = 1'b1;
    @(negedge reg_clk);
    rg_reg_rst_n = 1'b0;
    repeat (4) begin
      @(negedge reg_clk);
      check(!reg_ack, "regs: no acknowledge during reg_rst_n");
    end
    reg_req = 1'b0;
    rg_reg_rst_n = 1'b1;
    @(negedge reg_clk);
    host_access(1'b0, 16'h001C, 32'h0, rdata, 20);
    check(rdata == {16'h001C, ~16'h001C}, "regs: read after reg_rst_n");
    accesses.delete();
  endtask

  // ---------------------------------------------------------------------
  // Resets and root clock gates
  // ---------------------------------------------------------------------
  logic       pin_rst_n = 1'b1;
  logic       pin_reg_rst_n = 1'b1;
  logic       test_mode = 1'b0;
  wire        core_rst_n;
  wire [4:0]  partition_rst_n;
  wire [4:0]  gate_open;
  wire        reg_core_rst_n;

  wfec_reset u_reset (
    .clk            (clk),
    .rst_n          (pin_rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (pin_reg_rst_n),
    .test_mode      (test_mode),
    .core_rst_n     (core_rst_n),
    .partition_rst_n(partition_rst_n),
    .gate_open      (gate_open),
    .reg_core_rst_n (reg_core_rst_n)
  );

  logic       cr_beat_waiting = 1'b0;
  logic       cr_beat_sent = 1'b0;
  logic       cr_ingress_busy = 1'b0;
  logic       cr_egress_busy = 1'b0;
  logic       cr_register_busy = 1'b0;
  logic       cr_sts_active = 1'b0;
  logic       cr_ctrl_pulse = 1'b0;
  logic       cr_cmd_valid = 1'b0;
  logic [3:0] cr_done_idle = 4'hF;
  logic       cr_input_pulse = 1'b0;
  wire  [3:0] slice_clk;
  wire        ctrl_clk;

  wfec_clock_root u_clock_root (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .gate_open       (gate_open),
    .beat_waiting    (cr_beat_waiting),
    .beat_sent       (cr_beat_sent),
    .ingress_busy    (cr_ingress_busy),
    .egress_busy     (cr_egress_busy),
    .register_busy   (cr_register_busy),
    .sts_active      (cr_sts_active),
    .ctrl_pulse      (cr_ctrl_pulse),
    .cmd_valid       (cr_cmd_valid),
    .done_idle       (cr_done_idle),
    .ctrl_input_pulse(cr_input_pulse),
    .slice_clk       (slice_clk),
    .ctrl_clk        (ctrl_clk)
  );

  int slice_edges [4];
  int ctrl_edges;
  for (genvar q = 0; q < 4; q++) begin : g_count
    always @(posedge slice_clk[q]) slice_edges[q]++;
  end
  always @(posedge ctrl_clk) ctrl_edges++;

  task automatic clear_edges();
    for (int q = 0; q < 4; q++)
      slice_edges[q] = 0;
    ctrl_edges = 0;
  endtask

  task automatic test_reset_and_gates();
    int low_at;
    // Pin sampled low: synchronized reset two edges later, partitions two more
    @(negedge clk);
    pin_rst_n = 1'b0;
    low_at = cycle;
    @(negedge clk);
    check(core_rst_n, "reset: not yet after one edge");
    @(negedge clk);
    check(!core_rst_n, "reset: synchronized after two edges");
    check(partition_rst_n == 5'h1F, "reset: partitions not yet");
    check(gate_open == 5'h1F, "reset: every gate open");
    repeat (2) @(negedge clk);
    check(partition_rst_n == 5'h00, "reset: partitions two edges later");
    clear_edges();
    repeat (10) @(negedge clk);
    check(slice_edges[0] == 10 && slice_edges[3] == 10 && ctrl_edges == 10, "gates: open during reset");
    pin_rst_n = 1'b1;
    repeat (2) @(negedge clk);
    check(core_rst_n, "reset: released two edges after the pin");
    check(partition_rst_n == 5'h00, "reset: partitions still held");
    check(gate_open == 5'h1F, "gates: open while partitions are held");
    repeat (2) @(negedge clk);
    check(partition_rst_n == 5'h1F, "reset: partitions released");
    @(negedge clk);
    check(gate_open == 5'h00, "gates: reset no longer holds them");

    // Idle: every gate shut
    clear_edges();
    repeat (6) @(negedge clk);
    check(slice_edges[0] == 0 && slice_edges[2] == 0 && ctrl_edges == 0, "gates: shut while idle");

    // A beat on its way opens the slices and control, and the slices get one
    // more edge after the last beat leaves for them
    clear_edges();
    cr_beat_waiting = 1'b1;
    @(negedge clk);
    cr_beat_waiting = 1'b0;
    cr_beat_sent = 1'b1;
    @(negedge clk);
    cr_beat_sent = 1'b0;
    repeat (4) @(negedge clk);
    check(slice_edges[1] == 3, $sformatf("gates: slice edges for one beat %0d", slice_edges[1]));

    // A slice that is not idle keeps only its own gate open
    clear_edges();
    cr_done_idle = 4'b1011;
    repeat (5) @(negedge clk);
    cr_done_idle = 4'hF;
    check(slice_edges[2] == 5 && slice_edges[0] == 0 && ctrl_edges == 0, "gates: a busy slice alone");

    // Control: its activity, a pulse it sends, and a pulse it receives
    clear_edges();
    cr_sts_active = 1'b1;
    repeat (3) @(negedge clk);
    cr_sts_active = 1'b0;
    check(ctrl_edges == 3 && slice_edges[0] == 3, "gates: sts_active opens every gate");
    clear_edges();
    cr_input_pulse = 1'b1;
    @(negedge clk);
    cr_input_pulse = 1'b0;
    repeat (3) @(negedge clk);
    check(ctrl_edges == 2, $sformatf("gates: control edges for an input pulse %0d", ctrl_edges));
    clear_edges();
    cr_ctrl_pulse = 1'b1;
    @(negedge clk);
    cr_ctrl_pulse = 1'b0;
    repeat (3) @(negedge clk);
    check(ctrl_edges == 1, "gates: control edge to end its own pulse");

    // Scan shift opens every gate and takes the reset from the pin
    clear_edges();
    test_mode = 1'b1;
    pin_rst_n = 1'b0;
    #0.1;
    check(!core_rst_n, "reset: test mode takes the pin");
    repeat (3) @(negedge clk);
    pin_rst_n = 1'b1;
    repeat (3) @(negedge clk);
    check(ctrl_edges == 6 && slice_edges[3] == 6, "gates: open in test mode");
    test_mode = 1'b0;

    // reg_rst_n through its own synchronizer on reg_clk
    @(negedge reg_clk);
    pin_reg_rst_n = 1'b0;
    @(negedge reg_clk);
    check(reg_core_rst_n, "reset: reg_clk side not yet after one edge");
    @(negedge reg_clk);
    check(!reg_core_rst_n, "reset: reg_clk side after two edges");
    pin_reg_rst_n = 1'b1;
    repeat (2) @(negedge reg_clk);
    check(reg_core_rst_n, "reset: reg_clk side released");
  endtask

  // ---------------------------------------------------------------------
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    repeat (2) @(negedge clk);

    test_crc_constants();
    test_ingress_basic();
    $display("ingress basic done in cycle %0d, %0d failed", cycle, failed);
    test_ingress_crc();
    test_ingress_framing();
    test_ingress_window();
    test_ingress_slot_map();
    test_ingress_residue_bits();
    test_ingress_stream();
    $display("ingress done in cycle %0d, %0d failed", cycle, failed);
    test_egress();
    $display("egress done in cycle %0d, %0d failed", cycle, failed);
    test_rr(0);
    test_rr(1);
    $display("rr done in cycle %0d, %0d failed", cycle, failed);
    test_regs();
    $display("regs done in cycle %0d, %0d failed", cycle, failed);
    test_reset_and_gates();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "top unit test failed");
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    $fatal(1, "top unit test timed out");
  end

endmodule
