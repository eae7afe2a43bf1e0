--- a/tb/wfec_tb.sv
+++ b/tb/wfec_tb.sv
@@ -28,6 +28,7 @@
   localparam bit [15:0] ADDR_BLOCKS_RETIRED   = 16'h0034;
   localparam bit [15:0] ADDR_COUNTER_CLEAR    = 16'h0038;
   localparam bit [31:0] ID_VALUE              = 32'h57464543;
+  localparam bit [31:0] STATUS_RESET          = {LAYOUT_REVISION, 28'd0};
 
   // No-loss latency of the specification's pipeline: 15 cycles, or 16 when
   // the release read meets an ingress write
@@ -473,6 +474,12 @@
   int        agent_finished;
   longint    agent_ack_cycle;
 
+  // Last STATUS read: the edge that took it, -1 when the model could not
+  // judge its flag, and the flag values the model allowed
+  longint    status_taken;
+  bit        status_least;
+  bit        status_most;
+
   task automatic reg_access(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                             output bit [31:0] rdata, output bit completed);
     agent_write   = write;
@@ -482,6 +489,8 @@
     wait (agent_finished == agent_ticket);
     rdata     = agent_rdata;
     completed = agent_completed;
+    if (!write && address == ADDR_STATUS && completed)
+      check_status_read(rdata);
     // A falling reg_clk edge can meet a rising clk edge, so the scenario
     // goes on from a falling clk edge
     @(negedge clk);
@@ -545,6 +554,24 @@
     end
   end
 
+  // Every STATUS read: the layout revision, the bits that read zero, and the
+  // CRC error flag against the model at the edge that took the read. The
+  // flag is left unjudged when a reset came between that edge and the answer.
+  function automatic void check_status_read(bit [31:0] value);
+    status_taken = -1;
+    if (value[31:28] !== LAYOUT_REVISION || value[15:3] !== 13'd0)
+      fail($sformatf("STATUS reads %08h, expected layout revision %0d in bits 31 to 28 and zero in bits 15 to 3",
+                     value, LAYOUT_REVISION));
+    if (agent_take_cycle < 0 || in_reset || !model_feed || reset_low_cycle >= agent_take_cycle ||
+        agent_take_cycle < model.count_start)
+      return;
+    status_taken = agent_take_cycle;
+    model.crc_flag_read(status_taken, status_least, status_most);
+    if (status_least == status_most && value[2] !== status_least)
+      fail($sformatf("STATUS reads %08h with CRC error flag %0b, expected %0b (read taken at cycle %0d)",
+                     value, value[2], status_least, status_taken));
+  endfunction
+
   task automatic reg_read(input bit [15:0] address, output bit [31:0] value);
     bit completed;
     reg_access(0, address, 0, value, completed);
@@ -699,11 +726,16 @@
     longint    ambiguous_most;
     longint    resolved_least;
     longint    resolved_most;
+    bit        flag_least;
+    bit        flag_most;
     reg_read(ADDR_STATUS, value);
+    model.crc_flag_range(flag_least, flag_most);
     if (value[0] !== model.base_valid || value[1] !== 1'b0 ||
+        (flag_least == flag_most && value[2] !== flag_least) ||
         (model.base_valid && value[27:16] !== model.base))
-      fail($sformatf("%s: STATUS %08h, expected base valid %0b base %0d and no lockstep error",
-                     name, value, model.base_valid, model.base));
+      fail($sformatf("%s: STATUS %08h, expected base valid %0b base %0d, no lockstep error and CRC error flag %s",
+                     name, value, model.base_valid, model.base,
+                     flag_least == flag_most ? $sformatf("%0b", flag_least) : "either"));
     reg_read(ADDR_GOOD_PACKETS, good);
     reg_read(ADDR_DROPPED_PACKETS, dropped);
     model.count_range(COUNT_GOOD, good_least, good_most);
@@ -1576,7 +1608,7 @@
     unused = '{16'h003C, 16'h0040, 16'h0080, 16'h0100, 16'h1000, 16'h8000, 16'hFFFC};
     begin_scenario("register map");
     expect_register(ADDR_ID, ID_VALUE, "ID");
-    expect_register(ADDR_STATUS, 32'h0, "STATUS");
+    expect_register(ADDR_STATUS, STATUS_RESET, "STATUS");
     expect_register(ADDR_END_TIMEOUT, 32'd128, "END_TIMEOUT");
     expect_register(ADDR_RETX_TIMEOUT, 32'd512, "RETX_TIMEOUT");
     for (bit [15:0] a = ADDR_GOOD_PACKETS; a <= ADDR_BLOCKS_RETIRED; a += 4)
@@ -1603,7 +1635,7 @@
     reg_write_value(ADDR_ID, 32'h12345678);
     expect_register(ADDR_ID, ID_VALUE, "ID after a write");
     reg_write_value(ADDR_STATUS, 32'hFFFFFFFF);
-    expect_register(ADDR_STATUS, 32'h0, "STATUS after a write");
+    expect_register(ADDR_STATUS, STATUS_RESET, "STATUS after a write of all ones");
     for (bit [15:0] a = ADDR_GOOD_PACKETS; a <= ADDR_BLOCKS_RETIRED; a += 4) begin
       reg_write_value(a, 32'h00AB00CD);
       expect_register(a, 32'h0, "counter after a write");
@@ -1650,7 +1682,14 @@
     drain(4000);
     for (bit [15:0] a = ADDR_GOOD_PACKETS; a <= ADDR_BLOCKS_RETIRED; a += 4)
       reg_write_value(a, 32'h0);
+    // Two CRC failures have set the flag, and no write to STATUS clears it
+    reg_read(ADDR_STATUS, value);
+    if (!value[2])
+      fail($sformatf("STATUS reads %08h after two CRC failures, CRC error flag clear", value));
     reg_write_value(ADDR_STATUS, 32'h0);
+    expect_register(ADDR_STATUS, value, "STATUS after a write of 0");
+    reg_write_value(ADDR_STATUS, 32'hFFFFFFFB);
+    expect_register(ADDR_STATUS, value, "STATUS after a write of 0xFFFFFFFB");
     // Nothing clears but a write of bit 0 to COUNTER_CLEAR: not a read, even
     // with all ones on reg_wdata, not a write with bit 0 clear, and not a
     // write to an address one bit away
@@ -2090,6 +2129,259 @@
   endtask
 
   // ------------------------------------------------------------------
+  // CRC error flag
+  // ------------------------------------------------------------------
+
+  // STATUS reads back to back while the stimulus goes out, each checked by
+  // reg_access, counting those that showed the flag clear and set
+  task automatic poll_status(int limit, inout int clear_reads, inout int set_reads);
+    bit [31:0] value;
+    for (int n = 0; n < limit && stim.busy(); n++) begin
+      reg_read(ADDR_STATUS, value);
+      if (value[2])
+        set_reads++;
+      else
+        clear_reads++;
+    end
+  endtask
+
+  // Traffic that moves every counter but CRC_ERRORS: omitted packets that
+  // are rebuilt, a duplicate, stray beats, a packet cut short by rx_valid,
+  // and a block that is asked for, given up and skipped
+  task automatic send_without_crc_errors();
+    bit [11:0] first;
+    first = take(4);
+    reg_write_value(ADDR_RETX_TIMEOUT, 150);
+    stim.set_rule(first + 12'd1, RESEND_NONE, 0, 0, 0);
+    stim.send_block(first, 16'h0003, LOSS_OMIT);
+    stim.send_packet(stim.gen.packet(first, 5));
+    stim.send_raw(stim.gen.packet(first, 6), 3, 4'b0000, 4'b0000, 4'b0000);
+    stim.send_block(first + 12'd1, 16'h001F, LOSS_OMIT);
+    stim.gen.make_block(first + 12'd2);
+    for (int i = 0; i < 16; i++)
+      if (i == 5)
+        stim.send_raw(stim.gen.packet(first + 12'd2, i), 4, 4'b0001, 4'b1000, 4'b0010);
+      else
+        stim.send_packet(stim.gen.packet(first + 12'd2, i));
+    stim.send_block(first + 12'd3, 16'h0000, LOSS_OMIT);
+  endtask
+
+  // From rst_n on, traffic that moves every other counter leaves the flag
+  // clear, one CRC failure sets it in traffic, and it holds through more
+  // traffic, writes to STATUS and reg_rst_n until a clear or rst_n
+  task automatic scenario_crc_flag();
+    bit [31:0] value;
+    bit [31:0] held;
+    bit [11:0] first;
+    int        clear_reads;
+    int        set_reads;
+    begin_scenario("CRC error flag");
+    restart();
+    expect_register(ADDR_STATUS, STATUS_RESET, "STATUS after rst_n");
+
+    // No CRC failure
+    clear_reads = 0;
+    set_reads   = 0;
+    send_without_crc_errors();
+    poll_status(40, clear_reads, set_reads);
+    drain(8000);
+    reg_write_value(ADDR_RETX_TIMEOUT, 512);
+    for (int i = 0; i < 10; i++)
+      if (i != COUNT_CRC && model.count_now(i) == 0)
+        fail($sformatf("the counter at %04h did not move in traffic without CRC failures",
+                       ADDR_GOOD_PACKETS + 16'(4 * i)));
+    if (clear_reads == 0)
+      fail("no STATUS read in traffic without CRC failures");
+    check_counters("CRC error flag, traffic without CRC failures");
+
+    // One failure early in traffic, then duplicates, stray beats and a loss
+    first = take(3);
+    stim.send_block(first, 16'h0002, LOSS_CRC);
+    stim.send_block(first + 12'd1, 16'h0000, LOSS_CRC);
+    stim.send_packet(stim.gen.packet(first + 12'd1, 4));
+    stim.send_raw(stim.gen.packet(first + 12'd1, 7), 2, 4'b0000, 4'b0000, 4'b0000);
+    stim.send_block(first + 12'd2, 16'h1000, LOSS_OMIT);
+    clear_reads = 0;
+    set_reads   = 0;
+    poll_status(40, clear_reads, set_reads);
+    if (set_reads == 0)
+      fail("no STATUS read in traffic showed the CRC error flag set");
+    drain(4000);
+    check_counters("CRC error flag, one CRC failure");
+
+    // Held through writes to STATUS, reg_rst_n and traffic without failures
+    reg_read(ADDR_STATUS, held);
+    if (!held[2])
+      fail($sformatf("STATUS reads %08h after a CRC failure, CRC error flag clear", held));
+    reg_write_value(ADDR_STATUS, 32'h0);
+    expect_register(ADDR_STATUS, held, "STATUS after a write of 0");
+    reg_write_value(ADDR_STATUS, 32'hFFFFFFFF);
+    expect_register(ADDR_STATUS, held, "STATUS after a write of all ones");
+    pulse_reg_rst(4);
+    expect_register(ADDR_STATUS, held, "STATUS after reg_rst_n");
+    clear_reads = 0;
+    set_reads   = 0;
+    send_without_crc_errors();
+    poll_status(40, clear_reads, set_reads);
+    drain(8000);
+    reg_write_value(ADDR_RETX_TIMEOUT, 512);
+    if (clear_reads != 0 || set_reads == 0)
+      fail($sformatf("CRC error flag read clear %0d times and set %0d times in later traffic", clear_reads, set_reads));
+    check_counters("CRC error flag held");
+
+    // Only a clear with bit 0 set clears it
+    reg_write_value(ADDR_COUNTER_CLEAR, 32'hFFFFFFFE);
+    reg_read(ADDR_STATUS, value);
+    if (!value[2])
+      fail($sformatf("STATUS reads %08h after a write of 0xFFFFFFFE to COUNTER_CLEAR", value));
+    reg_write_value(ADDR_COUNTER_CLEAR, 32'h00000001);
+    reg_read(ADDR_STATUS, value);
+    if (value[2])
+      fail($sformatf("STATUS reads %08h after a clear", value));
+    check_counters("CRC error flag after a clear");
+
+    // Set again, then cleared by rst_n
+    first = take(2);
+    stim.send_block(first, 16'h0100, LOSS_CRC);
+    stim.send_block(first + 12'd1, 16'h0000, LOSS_CRC);
+    drain(4000);
+    reg_read(ADDR_STATUS, value);
+    if (!value[2])
+      fail($sformatf("STATUS reads %08h after a CRC failure that followed a clear", value));
+    restart();
+    expect_register(ADDR_STATUS, STATUS_RESET, "STATUS after rst_n with the CRC error flag set");
+    end_scenario();
+  endtask
+
+  // A clear that meets a CRC failure at its own edge loses the failure for
+  // CRC_ERRORS and the flag alike, and a failure one edge later counts and
+  // sets the flag. Each round sends a block whose only failure is packet 0
+  // and clears at once, one cycle later against reg_clk than the round
+  // before. The STATUS read that follows the clear's reg_ack must show only
+  // a failure counted after the clear.
+  task automatic scenario_crc_flag_on_clear();
+    int        same_edge;
+    int        next_edge;
+    int        earlier;
+    int        rounds;
+    bit [31:0] value;
+    bit [31:0] count;
+    longint    taken;
+    bit        at_edge;
+    bit        after_edge;
+    begin_scenario("CRC error flag against a clear");
+    same_edge = 0;
+    next_edge = 0;
+    earlier   = 0;
+    rounds    = 0;
+    for (int k = 0; k < 39; k++) begin
+      if (k >= 13 && same_edge > 0 && next_edge > 0 && earlier > 0)
+        break;
+      rounds++;
+      @(negedge reg_clk);
+      wait_cycles(k % 13);
+      stim.send_block(take(1), 16'h0001, LOSS_CRC);
+      reg_write_value(ADDR_COUNTER_CLEAR, 32'h00000001);
+      taken = agent_take_cycle;
+      reg_read(ADDR_STATUS, value);
+      at_edge    = model.clear_met[COUNT_CRC] > 0;
+      after_edge = taken >= 0 && model.crc_taken_at(taken + 1) > 0;
+      drain(4000);
+      check_counters($sformatf("CRC error flag against a clear, round %0d", k));
+      reg_read(ADDR_CRC_ERRORS, count);
+      reg_read(ADDR_STATUS, value);
+      if (at_edge) begin
+        same_edge++;
+        if (count != 0 || value[2])
+          fail($sformatf("a clear at the CRC failure's edge leaves CRC_ERRORS %0d and STATUS %08h", count, value));
+      end else if (after_edge) begin
+        next_edge++;
+        if (count != 1 || !value[2])
+          fail($sformatf("a CRC failure one edge after a clear gives CRC_ERRORS %0d and STATUS %08h", count, value));
+      end else if (model.crc_count_after(model.now) == 0) begin
+        earlier++;
+      end
+    end
+    note($sformatf("%0d clears: %0d met the CRC failure at their edge, %0d came one edge before it, %0d after it",
+                   rounds, same_edge, next_edge, earlier));
+    if (same_edge == 0 || next_edge == 0 || earlier == 0)
+      fail("no clear met a CRC failure at its edge, or came one edge before one, or after one");
+    end_scenario();
+  endtask
+
+  // A STATUS read taken at the edge at which the flag sets may show it
+  // clear or set, and the next read shows it set. Each round clears with
+  // nothing in flight, sends a block whose only failure is packet 0 and
+  // reads STATUS at once, one cycle later against reg_clk than the round
+  // before.
+  task automatic scenario_crc_flag_on_read();
+    int        met;
+    int        shown;
+    int        rounds;
+    bit [31:0] value;
+    bit [31:0] again;
+    longint    taken;
+    begin_scenario("CRC error flag against a STATUS read");
+    met    = 0;
+    shown  = 0;
+    rounds = 0;
+    for (int k = 0; k < 39; k++) begin
+      if (k >= 13 && met > 0)
+        break;
+      rounds++;
+      reg_write_value(ADDR_COUNTER_CLEAR, 32'h00000001);
+      @(negedge reg_clk);
+      wait_cycles(k % 13);
+      stim.send_block(take(1), 16'h0001, LOSS_CRC);
+      reg_read(ADDR_STATUS, value);
+      taken = status_taken;
+      reg_read(ADDR_STATUS, again);
+      if (taken >= 0 && model.crc_taken_at(taken) > 0) begin
+        met++;
+        shown += value[2];
+        if (!again[2])
+          fail($sformatf("STATUS read after the one at the CRC error flag's edge reads %08h", again));
+      end
+      drain(4000);
+      check_counters($sformatf("CRC error flag against a STATUS read, round %0d", k));
+    end
+    note($sformatf("%0d rounds: %0d STATUS reads taken at the CRC error flag's edge, %0d of them showed it set",
+                   rounds, met, shown));
+    if (met == 0)
+      fail("no STATUS read was taken at the CRC error flag's edge");
+    end_scenario();
+  endtask
+
+  // rst_n in traffic with the flag set clears it as it clears the counters,
+  // while reg_rst_n in traffic leaves it set
+  task automatic scenario_crc_flag_resets();
+    bit [31:0] value;
+    bit        completed;
+    bit [11:0] first;
+    begin_scenario("CRC error flag through resets");
+    first = take(6);
+    stim.send_block(first, 16'h0004, LOSS_CRC);
+    for (int i = 1; i < 6; i++)
+      stim.send_block(first + 12'(i), stim.random_loss(0, 3, 0, 1), LOSS_OMIT);
+    wait_packets_sent(stim.sent_packets + 20, 4000);
+    reg_read(ADDR_STATUS, value);
+    if (!value[2])
+      fail($sformatf("STATUS reads %08h in traffic after a CRC failure", value));
+    pulse_reg_rst(4);
+    reg_read(ADDR_STATUS, value);
+    if (!value[2])
+      fail($sformatf("STATUS reads %08h after reg_rst_n in traffic", value));
+    pulse_rst(16);
+    // An access in the first register cycle after the reset
+    reg_access(0, ADDR_STATUS, 0, value, completed);
+    if (!completed || value !== STATUS_RESET)
+      fail($sformatf("STATUS after rst_n in traffic reads %08h, expected %08h", value, STATUS_RESET));
+    for (int i = 0; i < 3; i++)
+      stim.send_block(take(1), stim.random_loss(0, 3, 0, 1), LOSS_OMIT);
+    end_scenario();
+  endtask
+
+  // ------------------------------------------------------------------
   // Runs
   // ------------------------------------------------------------------
 
@@ -2236,6 +2528,9 @@
     scenario_clear_on_events();
     scenario_clear_in_traffic();
     scenario_clear_after_resets();
+    scenario_crc_flag();
+    scenario_crc_flag_on_clear();
+    scenario_crc_flag_on_read();
   endtask
 
   task automatic run_resets();
@@ -2244,6 +2539,7 @@
     scenario_reg_reset_in_traffic();
     scenario_both_resets();
     scenario_reset_sweep();
+    scenario_crc_flag_resets();
   endtask
 
   // ------------------------------------------------------------------
@@ -2311,6 +2607,9 @@
     agent_registered_ps = 0;
     agent_edges      = 0;
     agent_take_cycle = -1;
+    status_taken     = -1;
+    status_least     = 0;
+    status_most      = 0;
     egress_time.delete();
     request_time.delete();
     if (!$value$plusargs("test=%s", test_name))
