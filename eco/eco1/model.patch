--- a/model/wfec_model.sv
+++ b/model/wfec_model.sv
@@ -84,6 +84,7 @@
     longint    alt_deadline;
     longint    given_up_time;
     longint    rebuilt_ready;
+    longint    recovered_at;
   } block_t;
 
   // One expected delivery, with the outcomes that are allowed
@@ -99,6 +100,8 @@
     packet_t   rebuilt;
     longint    first_beat;
     bit        counted;
+    longint    port_arrival;
+    longint    recovered_at;
   } item_t;
 
   // One expected retransmission request
@@ -118,6 +121,41 @@
     int        skipped;
   } retired_t;
 
+  // Counts that a counter clear follows: the ten counters in register order,
+  // with the requests queued in place of RETX_DISCARDED, then good and
+  // dropped arrivals together and the arrivals that may count as either
+  localparam int COUNT_GOOD      = 0;
+  localparam int COUNT_CRC       = 1;
+  localparam int COUNT_FRAMING   = 2;
+  localparam int COUNT_DROPPED   = 3;
+  localparam int COUNT_REBUILT   = 4;
+  localparam int COUNT_LOST      = 5;
+  localparam int COUNT_REQUESTS  = 6;
+  localparam int COUNT_QUEUED    = 7;
+  localparam int COUNT_RELEASED  = 8;
+  localparam int COUNT_RETIRED   = 9;
+  localparam int COUNT_EITHER    = 10;
+  localparam int COUNT_AMBIGUOUS = 11;
+  localparam int COUNTS          = 12;
+  localparam int COUNT_HISTORY   = 2048;
+
+  // Cycles from the model's count of an event to the clk edge at which the
+  // design's counter takes it, least or most. An arrival report reaches its
+  // counter seven cycles after the beat that ends the packet. Recovery,
+  // release and the request queue run on the design's own time, so their
+  // events get a spread, which holds while eg_ready and rr_ready are high.
+  function automatic int count_delay(int index, bit most);
+    case (index)
+      COUNT_REBUILT:  return most ? 1024 : 48;
+      COUNT_LOST:     return most ? 1024 : 0;
+      COUNT_REQUESTS: return most ? 0 : -64;
+      COUNT_QUEUED:   return most ? 256 : -64;
+      COUNT_RELEASED: return most ? 1024 : 0;
+      COUNT_RETIRED:  return most ? 1024 : 0;
+      default:        return 7;
+    endcase
+  endfunction
+
   class wfec_model;
 
     // Settings, and loose mode that follows only framing and CRC
@@ -154,6 +192,7 @@
     bit        slot_alt_valid [0:255];
     packet_t   slot_alt_packet [0:255];
     bit [31:0] slot_alt_header [0:255];
+    longint    slot_alt_arrival [0:255];
 
     // Expected deliveries and requests
     item_t     items[$];
@@ -193,6 +232,22 @@
     // the sum of the two counters is fixed
     longint ambiguous_count;
 
+    // Counts of the last cycles since rst_n, and what the latest
+    // COUNTER_CLEAR removed of each count: surely up to one cycle, and at
+    // most up to another. A cycle still to come is open until it has passed.
+    longint count_history [COUNT_HISTORY][COUNTS];
+    longint count_start;
+    longint count_settled;
+    longint settled_queued;
+    longint surely_at [COUNTS];
+    longint maybe_at [COUNTS];
+    longint surely_cleared [COUNTS];
+    longint maybe_cleared [COUNTS];
+    bit     surely_open [COUNTS];
+    bit     maybe_open [COUNTS];
+    longint clear_met [COUNTS];
+    longint clear_resolved;
+
     // Statistics for the bench
     longint delivered_blocks [0:4095];
     int     max_latency;
@@ -246,6 +301,7 @@
         slot_alt_valid[s]  = 0;
         slot_alt_packet[s] = '0;
         slot_alt_header[s] = '0;
+        slot_alt_arrival[s] = 0;
       end
       items.delete();
       retired_queue.delete();
@@ -274,6 +330,17 @@
       blocks_retired    = 0;
       good_or_dropped   = 0;
       ambiguous_count   = 0;
+      count_start       = now;
+      count_settled     = now;
+      settled_queued    = 0;
+      for (int i = 0; i < COUNTS; i++) begin
+        surely_cleared[i] = 0;
+        maybe_cleared[i]  = 0;
+        surely_open[i]    = 0;
+        maybe_open[i]     = 0;
+        clear_met[i]      = 0;
+      end
+      clear_resolved    = 0;
       end_timeout       = 128;
       retx_timeout      = 512;
     endfunction
@@ -286,6 +353,119 @@
       retx_timeout = value < 16 ? 16 : (value > 640 ? 640 : value);
     endfunction
 
+    // Counter clear
+
+    function longint count_now(int index);
+      case (index)
+        COUNT_GOOD:      return good_packets;
+        COUNT_CRC:       return crc_errors;
+        COUNT_FRAMING:   return framing_errors;
+        COUNT_DROPPED:   return dropped_packets;
+        COUNT_REBUILT:   return rebuilt_packets;
+        COUNT_LOST:      return lost_packets;
+        COUNT_REQUESTS:  return retx_requests;
+        COUNT_QUEUED:    return retx_queued;
+        COUNT_RELEASED:  return released_packets;
+        COUNT_RETIRED:   return blocks_retired;
+        COUNT_EITHER:    return good_or_dropped;
+        default:         return ambiguous_count;
+      endcase
+    endfunction
+
+    // A count at the end of a past cycle, zero before the last rst_n
+    function longint count_at(int index, longint cycle);
+      if (cycle < count_start)
+        return 0;
+      if (now - cycle > COUNT_HISTORY) begin
+        error($sformatf("counter clear needs the counts of cycle %0d, which the model no longer keeps", cycle));
+        return 0;
+      end
+      return count_history[cycle % COUNT_HISTORY][index];
+    endfunction
+
+    // Once a cycle, from the ingress call, for the cycle before
+    function void record_counts(longint cycle);
+      if (cycle < 0)
+        return;
+      for (int i = 0; i < COUNTS; i++) begin
+        count_history[cycle % COUNT_HISTORY][i] = count_now(i);
+        if (surely_open[i] && surely_at[i] <= cycle) begin
+          surely_cleared[i] = count_now(i);
+          surely_open[i]    = 0;
+        end
+        if (maybe_open[i] && maybe_at[i] <= cycle) begin
+          maybe_cleared[i] = count_now(i);
+          maybe_open[i]    = 0;
+        end
+      end
+    endfunction
+
+    // An outcome settled late changes a count as of the cycle of its event,
+    // in the kept counts and in what the latest clear removed
+    function void recount(int index, longint delta, longint cycle);
+      longint oldest;
+      oldest = now - COUNT_HISTORY;
+      if (oldest < cycle)
+        oldest = cycle;
+      if (oldest < count_start)
+        oldest = count_start;
+      for (longint t = oldest; t < now; t++)
+        count_history[t % COUNT_HISTORY][index] += delta;
+      if (!surely_open[index] && surely_at[index] >= cycle)
+        surely_cleared[index] += delta;
+      if (!maybe_open[index] && maybe_at[index] >= cycle)
+        maybe_cleared[index] += delta;
+    endfunction
+
+    // The bench has drained the design, which has taken every event that the
+    // model counted so far
+    function void settle_counts();
+      count_settled  = now;
+      settled_queued = retx_queued;
+    endfunction
+
+    // A write to COUNTER_CLEAR with bit 0 set, which the design took at one
+    // clk edge from first to last, called once the write is acknowledged.
+    // The design loses an event that its counter takes at that edge.
+    function void clear_counters(longint first, longint last);
+      for (int i = 0; i < COUNTS; i++) begin
+        surely_at[i]   = first - count_delay(i, 1);
+        maybe_at[i]    = last - count_delay(i, 0);
+        if (surely_at[i] < count_settled && count_settled < first)
+          surely_at[i] = count_settled;
+        if (maybe_at[i] < surely_at[i])
+          maybe_at[i] = surely_at[i];
+        surely_open[i] = surely_at[i] >= now;
+        maybe_open[i]  = maybe_at[i] >= now;
+        if (!surely_open[i])
+          surely_cleared[i] = count_at(i, surely_at[i]);
+        if (!maybe_open[i])
+          maybe_cleared[i] = count_at(i, maybe_at[i]);
+        clear_met[i] = 0;
+        if (surely_at[i] == maybe_at[i] && !maybe_open[i])
+          clear_met[i] = maybe_cleared[i] - count_at(i, maybe_at[i] - 1);
+      end
+      clear_resolved = (count_settled < first) ? settled_queued : 0;
+    endfunction
+
+    // What a counter must read once everything has settled
+    function void count_range(int index, output longint least, output longint most);
+      least = maybe_open[index] ? 0 : count_now(index) - maybe_cleared[index];
+      most  = surely_open[index] ? 0 : count_now(index) - surely_cleared[index];
+    endfunction
+
+    // Requests sent or discarded since the clear: every request queued after
+    // it, and at most every request not surely sent before it nor settled
+    // before it by a drain
+    function void resolved_range(output longint least, output longint most);
+      longint earlier;
+      earlier = surely_open[COUNT_REQUESTS] ? retx_requests : surely_cleared[COUNT_REQUESTS];
+      if (clear_resolved > earlier)
+        earlier = clear_resolved;
+      least = maybe_open[COUNT_QUEUED] ? 0 : retx_queued - maybe_cleared[COUNT_QUEUED];
+      most  = retx_queued - earlier;
+    endfunction
+
     function bit [11:0] distance(bit [11:0] block, bit [11:0] from);
       return block - from;
     endfunction
@@ -307,6 +487,7 @@
 
     // Ingress, one call per cycle in which the design accepts beats
     function void ingress(bit valid, bit sop, bit eop, beat_t data);
+      record_counts(now - 1);
       if (!valid) begin
         if (in_packet) begin
           framing_errors++;
@@ -514,6 +695,8 @@
             items[i].settled_by_port = 1;
             items[i].received        = packet;
             items[i].header          = header;
+            items[i].port_arrival    = now;
+            items[i].recovered_at    = blocks[block].recovered_at;
           end
         end
       end
@@ -521,6 +704,7 @@
         slot_alt_valid[slot]  = 1;
         slot_alt_packet[slot] = packet;
         slot_alt_header[slot] = header;
+        slot_alt_arrival[slot] = now;
       end
     endfunction
 
@@ -666,6 +850,7 @@
       end
 
       blocks[block].recovering    = 1;
+      blocks[block].recovered_at  = now;
       blocks[block].lost_set      = missing_data;
       blocks[block].rebuilt       = missing_data;
       // A pass streams 48 survivor beats, so this is the earliest release
@@ -727,11 +912,14 @@
       item.rebuilt     = slot_rebuilt[slot];
       item.first_beat  = rebuilt ? -1 : slot_first_beat[slot];
       item.counted     = rebuilt ? 0 : slot_counted[slot];
+      item.port_arrival = 0;
+      item.recovered_at = blocks[base].recovered_at;
       if (rebuilt && slot_alt_valid[slot]) begin
         item.received_ok     = 1;
         item.settled_by_port = 1;
         item.received        = slot_alt_packet[slot];
         item.header          = slot_alt_header[slot];
+        item.port_arrival    = slot_alt_arrival[slot];
         slot_alt_valid[slot] = 0;
       end
       gap_pending = 0;
@@ -903,6 +1091,9 @@
         dropped_packets--;
         good_packets++;
         rebuilt_packets--;
+        recount(COUNT_DROPPED, -1, item.port_arrival);
+        recount(COUNT_GOOD, 1, item.port_arrival);
+        recount(COUNT_REBUILT, -1, item.recovered_at);
       end
       if (got != want) begin
         int first;
