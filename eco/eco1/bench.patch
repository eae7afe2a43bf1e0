--- a/tb/wfec_tb.sv
+++ b/tb/wfec_tb.sv
@@ -26,6 +26,7 @@
   localparam bit [15:0] ADDR_RETX_DISCARDED   = 16'h002C;
   localparam bit [15:0] ADDR_RELEASED_PACKETS = 16'h0030;
   localparam bit [15:0] ADDR_BLOCKS_RETIRED   = 16'h0034;
+  localparam bit [15:0] ADDR_COUNTER_CLEAR    = 16'h0038;
   localparam bit [31:0] ID_VALUE              = 32'h57464543;
 
   // No-loss latency of the specification's pipeline: 15 cycles, or 16 when
@@ -157,6 +158,17 @@
   bit [31:0] reg_rdata_last;
   bit        agent_touched;
 
+  // Control takes an access at the fifth clk edge after the reg_clk edge
+  // that registers its request: two synchronizer stages, cfg_valid, the
+  // access register, and the edge that acts on it. The request registers
+  // once reg_clk has seen both resets high for three edges.
+  localparam int ACCESS_EDGES = 5;
+  bit        agent_open;
+  bit        agent_registered;
+  longint    agent_registered_ps;
+  int        agent_edges;
+  longint    agent_take_cycle;
+
   function automatic void fail(string text);
     errors++;
     if (printed_errors < 40) begin
@@ -169,6 +181,14 @@
     $display("[%0t, cycle %0d] %s", $time, cycle_count, text);
   endfunction
 
+  // Through a variable, since one simulator rounds $realtime to whole units
+  // inside an expression
+  function automatic longint time_ps();
+    realtime now;
+    now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
   // Clocks
   initial begin
     int period_ps;
@@ -226,6 +246,13 @@
         outputs_checked  = 1;
       end
 
+      // Edge at which control takes the register access
+      if (agent_registered && agent_edges < ACCESS_EDGES && time_ps() > agent_registered_ps) begin
+        agent_edges++;
+        if (agent_edges == ACCESS_EDGES)
+          agent_take_cycle = cycle_count;
+      end
+
       if (model_feed) begin
         if (rx_valid && rx_sop)
           last_packet_cycle = cycle_count;
@@ -412,6 +439,17 @@
       // An access that meets a reset may wait for the clk side to re-arm
       if (reg_since_reset < 16)
         agent_touched = 1;
+      // The edge that registers the agent's request. rst_n withdraws it, to be
+      // served again, while reg_rst_n leaves the clk side serving it.
+      if (!rst_n) begin
+        agent_registered = 0;
+      end else if (agent_open && !agent_registered && reg_req === 1'b1 && reg_ack === 1'b0 &&
+                   reg_since_reset >= 3) begin
+        agent_registered    = 1;
+        agent_registered_ps = time_ps();
+        agent_edges         = 0;
+        agent_take_cycle    = -1;
+      end
       if (outputs_checked && reg_ack === 1'b1 && !reg_ack_last && reg_reset_run >= 4)
         fail("reg_ack rose while a reset was asserted");
       if (outputs_checked && reg_reset_run == 0 && $isunknown(reg_ack))
@@ -455,8 +493,10 @@
     forever begin
       int waited;
       wait (agent_ticket != agent_finished);
-      agent_completed = 0;
-      agent_rdata     = 0;
+      agent_completed  = 0;
+      agent_rdata      = 0;
+      agent_registered = 0;
+      agent_take_cycle = -1;
       @(negedge reg_clk);
       waited = 0;
       while (reg_ack === 1'b1 && waited < 400) begin
@@ -467,8 +507,9 @@
         reg_req       = 1;
         reg_write     = agent_write;
         reg_addr      = agent_address;
-        reg_wdata     = agent_write ? agent_wdata : 32'h0;
+        reg_wdata     = agent_wdata;
         agent_touched = 0;
+        agent_open    = 1;
         waited = 0;
         while (!reg_master_reset && reg_ack !== 1'b1 && waited <= 400) begin
           @(negedge reg_clk);
@@ -499,6 +540,7 @@
             agent_completed = 1;
         end
       end
+      agent_open     = 0;
       agent_finished = agent_ticket;
     end
   end
@@ -520,8 +562,18 @@
       model.write_end_timeout(value);
     if (address == ADDR_RETX_TIMEOUT)
       model.write_retx_timeout(value);
+    if (address == ADDR_COUNTER_CLEAR && value[0])
+      note_clear();
   endtask
 
+  // The model clears at the edge where control took the write
+  function automatic void note_clear();
+    if (agent_take_cycle < 0)
+      fail("COUNTER_CLEAR write with no clk edge that took it");
+    else
+      model.clear_counters(agent_take_cycle, agent_take_cycle);
+  endfunction
+
   task automatic expect_register(input bit [15:0] address, input bit [31:0] want, input string name);
     bit [31:0] value;
     reg_read(address, value);
@@ -612,6 +664,22 @@
         note($sformatf("next expected: block %0d packet %0d", model.items[0].block, model.items[0].index));
     end
     wait_cycles(200);
+    model.settle_counts();
+  endtask
+
+  // One counter against the model. After a COUNTER_CLEAR the model gives a
+  // range for counts whose events can fall on either side of the clear.
+  task automatic expect_count(input bit [15:0] address, input int index, input string name);
+    bit [31:0] value;
+    longint    count;
+    longint    least;
+    longint    most;
+    reg_read(address, value);
+    count = value;
+    model.count_range(index, least, most);
+    if (count < least || count > most)
+      fail(least == most ? $sformatf("%s reads %0d, expected %0d", name, count, least)
+                         : $sformatf("%s reads %0d, expected %0d to %0d", name, count, least, most));
   endtask
 
   // Counters and status against the model
@@ -619,6 +687,18 @@
     bit [31:0] value;
     bit [31:0] good;
     bit [31:0] dropped;
+    bit [31:0] sent;
+    bit [31:0] discarded;
+    longint    good_least;
+    longint    good_most;
+    longint    dropped_least;
+    longint    dropped_most;
+    longint    either_least;
+    longint    either_most;
+    longint    ambiguous_least;
+    longint    ambiguous_most;
+    longint    resolved_least;
+    longint    resolved_most;
     reg_read(ADDR_STATUS, value);
     if (value[0] !== model.base_valid || value[1] !== 1'b0 ||
         (model.base_valid && value[27:16] !== model.base))
@@ -626,19 +706,32 @@
                      name, value, model.base_valid, model.base));
     reg_read(ADDR_GOOD_PACKETS, good);
     reg_read(ADDR_DROPPED_PACKETS, dropped);
-    if (good < 32'(model.good_packets) || good > 32'(model.good_packets + model.ambiguous_count) ||
-        dropped < 32'(model.dropped_packets) || dropped > 32'(model.dropped_packets + model.ambiguous_count) ||
-        good + dropped != 32'(model.good_or_dropped))
-      fail($sformatf("%s: GOOD_PACKETS %0d and DROPPED_PACKETS %0d, expected %0d and %0d (%0d either way)",
-                     name, good, dropped, model.good_packets, model.dropped_packets, model.ambiguous_count));
-    expect_register(ADDR_CRC_ERRORS, 32'(model.crc_errors), {name, ": CRC_ERRORS"});
-    expect_register(ADDR_FRAMING_ERRORS, 32'(model.framing_errors), {name, ": FRAMING_ERRORS"});
-    expect_register(ADDR_REBUILT_PACKETS, 32'(model.rebuilt_packets), {name, ": REBUILT_PACKETS"});
-    expect_register(ADDR_LOST_PACKETS, 32'(model.lost_packets), {name, ": LOST_PACKETS"});
-    expect_register(ADDR_RETX_REQUESTS, 32'(model.retx_requests), {name, ": RETX_REQUESTS"});
-    expect_register(ADDR_RETX_DISCARDED, 32'(model.retx_queued - model.retx_requests), {name, ": RETX_DISCARDED"});
-    expect_register(ADDR_RELEASED_PACKETS, 32'(model.released_packets), {name, ": RELEASED_PACKETS"});
-    expect_register(ADDR_BLOCKS_RETIRED, 32'(model.blocks_retired), {name, ": BLOCKS_RETIRED"});
+    model.count_range(COUNT_GOOD, good_least, good_most);
+    model.count_range(COUNT_DROPPED, dropped_least, dropped_most);
+    model.count_range(COUNT_EITHER, either_least, either_most);
+    model.count_range(COUNT_AMBIGUOUS, ambiguous_least, ambiguous_most);
+    if (longint'(good) < good_least || longint'(good) > good_most + ambiguous_most ||
+        longint'(dropped) < dropped_least || longint'(dropped) > dropped_most + ambiguous_most ||
+        longint'(good) + longint'(dropped) < either_least || longint'(good) + longint'(dropped) > either_most)
+      fail($sformatf("%s: GOOD_PACKETS %0d and DROPPED_PACKETS %0d, expected %0d to %0d and %0d to %0d, %0d to %0d together",
+                     name, good, dropped, good_least, good_most + ambiguous_most, dropped_least,
+                     dropped_most + ambiguous_most, either_least, either_most));
+    expect_count(ADDR_CRC_ERRORS, COUNT_CRC, {name, ": CRC_ERRORS"});
+    expect_count(ADDR_FRAMING_ERRORS, COUNT_FRAMING, {name, ": FRAMING_ERRORS"});
+    expect_count(ADDR_REBUILT_PACKETS, COUNT_REBUILT, {name, ": REBUILT_PACKETS"});
+    expect_count(ADDR_LOST_PACKETS, COUNT_LOST, {name, ": LOST_PACKETS"});
+    // Every request queued is sent or discarded in the end
+    reg_read(ADDR_RETX_REQUESTS, sent);
+    reg_read(ADDR_RETX_DISCARDED, discarded);
+    model.count_range(COUNT_REQUESTS, resolved_least, resolved_most);
+    if (longint'(sent) < resolved_least || longint'(sent) > resolved_most)
+      fail($sformatf("%s: RETX_REQUESTS reads %0d, expected %0d to %0d", name, sent, resolved_least, resolved_most));
+    model.resolved_range(resolved_least, resolved_most);
+    if (longint'(sent) + longint'(discarded) < resolved_least || longint'(sent) + longint'(discarded) > resolved_most)
+      fail($sformatf("%s: RETX_REQUESTS %0d and RETX_DISCARDED %0d, expected %0d to %0d together",
+                     name, sent, discarded, resolved_least, resolved_most));
+    expect_count(ADDR_RELEASED_PACKETS, COUNT_RELEASED, {name, ": RELEASED_PACKETS"});
+    expect_count(ADDR_BLOCKS_RETIRED, COUNT_RETIRED, {name, ": BLOCKS_RETIRED"});
   endtask
 
   longint scenario_errors;
@@ -1477,9 +1570,10 @@
   endtask
 
   task automatic scenario_registers();
-    bit [15:0] unused [8];
+    bit [15:0] unused [7];
     bit [31:0] value;
-    unused = '{16'h0038, 16'h003C, 16'h0040, 16'h0080, 16'h0100, 16'h1000, 16'h8000, 16'hFFFC};
+    bit        completed;
+    unused = '{16'h003C, 16'h0040, 16'h0080, 16'h0100, 16'h1000, 16'h8000, 16'hFFFC};
     begin_scenario("register map");
     expect_register(ADDR_ID, ID_VALUE, "ID");
     expect_register(ADDR_STATUS, 32'h0, "STATUS");
@@ -1492,6 +1586,12 @@
       reg_write_value(unused[i], 32'hFFFFFFFF);
       expect_register(unused[i], 32'h0, "unused address after a write");
     end
+    // COUNTER_CLEAR reads zero before and after writes
+    expect_register(ADDR_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR");
+    reg_write_value(ADDR_COUNTER_CLEAR, 32'hFFFFFFFE);
+    expect_register(ADDR_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR after a write with bit 0 clear");
+    reg_write_value(ADDR_COUNTER_CLEAR, 32'hFFFFFFFF);
+    expect_register(ADDR_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR after a clear");
     // Back-to-back reads of registers with different values, at many phases
     // of reg_clk against clk: no answer may acknowledge the next access
     for (int i = 0; i < 16; i++) begin
@@ -1551,6 +1651,17 @@
     for (bit [15:0] a = ADDR_GOOD_PACKETS; a <= ADDR_BLOCKS_RETIRED; a += 4)
       reg_write_value(a, 32'h0);
     reg_write_value(ADDR_STATUS, 32'h0);
+    // Nothing clears but a write of bit 0 to COUNTER_CLEAR: not a read, even
+    // with all ones on reg_wdata, not a write with bit 0 clear, and not a
+    // write to an address one bit away
+    expect_register(ADDR_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR in use");
+    reg_access(0, ADDR_COUNTER_CLEAR, 32'hFFFFFFFF, value, completed);
+    if (!completed || value != 32'h0)
+      fail($sformatf("COUNTER_CLEAR read with all ones on reg_wdata reads %08h", value));
+    reg_write_value(ADDR_COUNTER_CLEAR, 32'hFFFFFFFE);
+    reg_write_value(ADDR_COUNTER_CLEAR, 32'h0);
+    for (int b = 0; b < 16; b++)
+      reg_write_value(ADDR_COUNTER_CLEAR ^ (16'h1 << b), 32'hFFFFFFFF);
     end_scenario();
   endtask
 
@@ -1796,6 +1907,189 @@
   endtask
 
   // ------------------------------------------------------------------
+  // COUNTER_CLEAR
+  // ------------------------------------------------------------------
+
+  // Traffic that moves every counter: recovery, CRC and framing errors, a
+  // duplicate, and six requests held back by rr_ready until their blocks are
+  // given up. Those already in the top's output stage are sent, and the rest
+  // are discarded.
+  task automatic send_every_count();
+    bit [11:0] first;
+    first = take(8);
+    reg_write_value(ADDR_RETX_TIMEOUT, 150);
+    stim.set_default_rule(RESEND_NONE, 0);
+    stim.send_block(first, 16'h0003, LOSS_CRC);
+    stim.send_packet(stim.gen.packet(first, 5));
+    stim.send_raw(stim.gen.packet(first, 6), 3, 4'b0000, 4'b0000, 4'b0000);
+    rr_mode = READY_LOW;
+    for (int i = 1; i <= 6; i++)
+      stim.send_block(first + 12'(i), 16'h001F, LOSS_CRC);
+    wait_sent(4000);
+    wait_cycles(600);
+    rr_mode = READY_HIGH;
+    stim.send_block(first + 12'd7, 16'h0000, LOSS_CRC);
+    drain(8000);
+    stim.set_default_rule(RESEND_MISSING, 24);
+    reg_write_value(ADDR_RETX_TIMEOUT, 512);
+  endtask
+
+  // A block whose first three data packets each come with a copy that fails
+  // its CRC, a duplicate and a stray beat, so that for 39 cycles a counter
+  // takes an arrival event in four cycles of every thirteen. The block lasts
+  // 91 cycles, well inside the end timer.
+  task automatic send_dense_block(bit [11:0] block);
+    stim.gen.make_block(block);
+    for (int i = 0; i < 16; i++) begin
+      stim.send_packet(stim.gen.packet(block, i));
+      if (i < 3) begin
+        stim.send_packet(stim.gen.damaged(block, i));
+        stim.send_packet(stim.gen.packet(block, i));
+        stim.send_raw(stim.gen.packet(block, i), 1, 4'b0000, 4'b0000, 4'b0000);
+      end
+    end
+  endtask
+
+  // A clear that removed no event would show nothing
+  function automatic void expect_cleared(string name);
+    if (model.maybe_cleared[COUNT_GOOD] + model.maybe_cleared[COUNT_CRC] + model.maybe_cleared[COUNT_FRAMING] == 0)
+      fail({name, ": no event reached the counters before the clear"});
+  endfunction
+
+  // A clear with nothing in flight, so that both counter clock gates open
+  // for the clear alone
+  task automatic scenario_clear_after_traffic();
+    begin_scenario("counter clear after traffic");
+    restart();
+    send_every_count();
+    for (int i = 0; i < 10; i++)
+      if (model.count_now(i) == 0)
+        fail($sformatf("the counter at %04h did not move before the clear", ADDR_GOOD_PACKETS + 16'(4 * i)));
+    if (model.retx_queued == model.retx_requests)
+      fail("no request was discarded before the clear");
+    check_counters("before the clear");
+    reg_write_value(ADDR_COUNTER_CLEAR, 32'h00000001);
+    end_scenario();
+  endtask
+
+  // Clears that meet counted events at their own edge. Each round starts its
+  // stream one cycle later against reg_clk than the round before, and the
+  // rounds go on until a clear has met every kind of arrival event.
+  task automatic scenario_clear_on_events();
+    longint met [COUNTS];
+    int     rounds;
+    begin_scenario("counter clear on counted events");
+    for (int i = 0; i < COUNTS; i++)
+      met[i] = 0;
+    rounds = 0;
+    for (int k = 0; k < 39; k++) begin
+      if (k >= 13 && met[COUNT_GOOD] > 0 && met[COUNT_CRC] > 0 && met[COUNT_FRAMING] > 0 && met[COUNT_DROPPED] > 0)
+        break;
+      rounds++;
+      @(negedge reg_clk);
+      wait_cycles(k % 13);
+      send_dense_block(take(1));
+      reg_write_value(ADDR_COUNTER_CLEAR, 32'h00000001);
+      for (int i = 0; i < COUNTS; i++)
+        met[i] += model.clear_met[i];
+      drain(4000);
+      check_counters($sformatf("clear on counted events, round %0d", k));
+    end
+    note($sformatf("%0d clears met %0d good, %0d CRC, %0d framing and %0d dropped events at their edge",
+                   rounds, met[COUNT_GOOD], met[COUNT_CRC], met[COUNT_FRAMING], met[COUNT_DROPPED]));
+    if (met[COUNT_GOOD] == 0 || met[COUNT_CRC] == 0 || met[COUNT_FRAMING] == 0 || met[COUNT_DROPPED] == 0)
+      fail("some kind of arrival never met a clear at its edge");
+    end_scenario();
+  endtask
+
+  // Clears at random times in traffic with recovery, requests and framing
+  // errors, with random bits beside bit 0
+  task automatic scenario_clear_in_traffic();
+    bit [11:0] first;
+    bit [63:0] draw;
+    begin_scenario("counter clear in traffic");
+    first = take(20);
+    for (int i = 0; i < 20; i++) begin
+      if (i % 5 == 4)
+        stim.send_block(first + 12'(i), stim.loss_mask(5, 0), LOSS_CRC);
+      else
+        stim.send_block(first + 12'(i), stim.random_loss(0, 3, 0, 2), LOSS_MIX);
+      if (i % 3 == 0)
+        stim.send_raw(stim.gen.packet(first + 12'(i), 0), 2, 4'b0000, 4'b0000, 4'b0000);
+    end
+    for (int k = 0; k < 4; k++) begin
+      wait_cycles(100 + stim.rng.below(150));
+      draw = stim.rng.next();
+      reg_write_value(ADDR_COUNTER_CLEAR, {draw[30:0], 1'b1});
+    end
+    end_scenario();
+  endtask
+
+  // Clears right after each reset. Beats resume in the tenth cycle after
+  // rst_n, so the first events reach the counters before the clear and the
+  // later ones after it.
+  task automatic scenario_clear_after_resets();
+    bit [31:0] value;
+    bit        completed;
+    begin_scenario("counter clear after rst_n");
+    for (int i = 0; i < 3; i++)
+      stim.send_block(take(1), stim.random_loss(0, 3, 0, 2), LOSS_CRC);
+    wait_packets_sent(stim.sent_packets + 20, 4000);
+    pulse_rst(16);
+    send_dense_block(take(1));
+    reg_write_value(ADDR_COUNTER_CLEAR, 32'h00000001);
+    expect_cleared("clear after rst_n");
+    end_scenario();
+
+    // Held through rst_n and served from the start afterwards
+    begin_scenario("counter clear held through rst_n");
+    send_dense_block(take(1));
+    wait_packets_sent(stim.sent_packets + 8, 4000);
+    fork
+      reg_write_value(ADDR_COUNTER_CLEAR, 32'h00000001);
+      begin
+        wait_cycles(2);
+        pulse_rst(16);
+        send_dense_block(take(1));
+      end
+    join
+    if (agent_take_cycle <= reset_low_cycle + 16)
+      fail("a clear held through rst_n was taken before the reset ended");
+    expect_cleared("clear held through rst_n");
+    end_scenario();
+
+    begin_scenario("counter clear after reg_rst_n");
+    send_dense_block(take(1));
+    wait_packets_sent(stim.sent_packets + 8, 4000);
+    pulse_reg_rst(4);
+    reg_write_value(ADDR_COUNTER_CLEAR, 32'h00000001);
+    expect_cleared("clear after reg_rst_n");
+    end_scenario();
+
+    // reg_rst_n in each reg_clk cycle of a clear. Once the request is
+    // registered, the clk side serves it whatever the reg_clk side does.
+    begin_scenario("reg_rst_n in each cycle of a clear");
+    for (int k = 0; k <= 5; k++) begin
+      send_dense_block(take(1));
+      wait_packets_sent(stim.sent_packets + 4, 4000);
+      fork
+        reg_access(1, ADDR_COUNTER_CLEAR, 32'h00000001, value, completed);
+        begin
+          repeat (k) @(negedge reg_clk);
+          pulse_reg_rst(4);
+        end
+      join
+      if (agent_take_cycle >= 0)
+        model.clear_counters(agent_take_cycle, agent_take_cycle);
+      note($sformatf("reg_rst_n at cycle %0d of a clear: %s", k,
+                     agent_take_cycle >= 0 ? $sformatf("taken at cycle %0d", agent_take_cycle) : "not taken"));
+      drain(4000);
+      check_counters($sformatf("reg_rst_n at cycle %0d of a clear", k));
+    end
+    end_scenario();
+  endtask
+
+  // ------------------------------------------------------------------
   // Runs
   // ------------------------------------------------------------------
 
@@ -1938,6 +2232,10 @@
     next_block = 12'd300;
     scenario_registers();
     scenario_timers();
+    scenario_clear_after_traffic();
+    scenario_clear_on_events();
+    scenario_clear_in_traffic();
+    scenario_clear_after_resets();
   endtask
 
   task automatic run_resets();
@@ -2008,6 +2306,11 @@
     reg_ack_last     = 0;
     reg_rdata_last   = 0;
     agent_touched    = 0;
+    agent_open       = 0;
+    agent_registered = 0;
+    agent_registered_ps = 0;
+    agent_edges      = 0;
+    agent_take_cycle = -1;
     egress_time.delete();
     request_time.delete();
     if (!$value$plusargs("test=%s", test_name))
