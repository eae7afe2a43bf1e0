--- a/model/wfec_model.sv
+++ b/model/wfec_model.sv
@@ -139,6 +139,9 @@
   localparam int COUNTS          = 12;
   localparam int COUNT_HISTORY   = 2048;
 
+  // STATUS[31:28] from ECO 2 on
+  localparam bit [3:0] LAYOUT_REVISION = 4'd1;
+
   // Cycles from the model's count of an event to the clk edge at which the
   // design's counter takes it, least or most. An arrival report reaches its
   // counter seven cycles after the beat that ends the packet. Recovery,
@@ -247,6 +250,7 @@
     bit     maybe_open [COUNTS];
     longint clear_met [COUNTS];
     longint clear_resolved;
+    longint clear_edge;
 
     // Statistics for the bench
     longint delivered_blocks [0:4095];
@@ -341,6 +345,7 @@
         clear_met[i]      = 0;
       end
       clear_resolved    = 0;
+      clear_edge        = -1;
       end_timeout       = 128;
       retx_timeout      = 512;
     endfunction
@@ -446,6 +451,7 @@
           clear_met[i] = maybe_cleared[i] - count_at(i, maybe_at[i] - 1);
       end
       clear_resolved = (count_settled < first) ? settled_queued : 0;
+      clear_edge     = last;
     endfunction
 
     // What a counter must read once everything has settled
@@ -466,6 +472,40 @@
       most  = retx_queued - earlier;
     endfunction
 
+    // CRC error flag (STATUS bit 2) once everything has settled. It is set
+    // exactly when CRC_ERRORS has counted since the last clear or rst_n.
+    function void crc_flag_range(output bit least, output bit most);
+      longint count_least;
+      longint count_most;
+      count_range(COUNT_CRC, count_least, count_most);
+      least = count_least > 0;
+      most  = count_most > 0;
+    endfunction
+
+    // CRC_ERRORS as the design holds it after the clk edge of a cycle at or
+    // after the latest clear. The counter takes a failure seven edges after
+    // the model counts it, so this is exact while the history lasts.
+    function longint crc_count_after(longint cycle);
+      longint count;
+      count = count_at(COUNT_CRC, cycle - count_delay(COUNT_CRC, 0));
+      if (clear_edge >= 0 && cycle >= clear_edge)
+        count -= surely_cleared[COUNT_CRC];
+      return count;
+    endfunction
+
+    // Failures that CRC_ERRORS takes at the clk edge of one cycle
+    function longint crc_taken_at(longint cycle);
+      return count_at(COUNT_CRC, cycle - count_delay(COUNT_CRC, 0))
+           - count_at(COUNT_CRC, cycle - 1 - count_delay(COUNT_CRC, 0));
+    endfunction
+
+    // The flag that a STATUS read taken by control at a clk edge can
+    // return. A failure counted at that same edge may or may not show.
+    function void crc_flag_read(longint taken, output bit least, output bit most);
+      least = crc_count_after(taken - 1) > 0;
+      most  = crc_count_after(taken) > 0;
+    endfunction
+
     function bit [11:0] distance(bit [11:0] block, bit [11:0] from);
       return block - from;
     endfunction
