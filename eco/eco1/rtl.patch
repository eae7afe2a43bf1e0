--- a/rtl/wfec_ctrl_regs.v
+++ b/rtl/wfec_ctrl_regs.v
@@ -62,6 +62,12 @@
   assign write_end  = access_valid && access_write && (access_addr == 16'h0008);
   assign write_retx = access_valid && access_write && (access_addr == 16'h000c);
 
+  // COUNTER_CLEAR (ECO 1): a write with bit 0 set clears every counter at
+  // the edge that takes the write, in place of that edge's counted events
+  wire write_clear;
+
+  assign write_clear = access_valid && access_write && (access_addr == 16'h0038) && access_data[0];
+
   // Settings and read data change only behind an access
   wfec_icg u_access_gate (
     .clk        (clk),
@@ -123,14 +129,14 @@
   // seldom, so each kind of counter shares one gate
   wfec_icg u_traffic_gate (
     .clk        (clk),
-    .enable     ((|step[1:0]) | (|step[17:16]) | ~rst_n),
+    .enable     ((|step[1:0]) | (|step[17:16]) | write_clear | ~rst_n),
     .test_enable(test_mode),
     .gated_clk  (traffic_clk)
   );
 
   wfec_icg u_event_gate (
     .clk        (clk),
-    .enable     ((|step[15:2]) | (|step[19:18]) | ~rst_n),
+    .enable     ((|step[15:2]) | (|step[19:18]) | write_clear | ~rst_n),
     .test_enable(test_mode),
     .gated_clk  (event_clk)
   );
@@ -148,7 +154,7 @@
       end
 
       always @(posedge counter_clk) begin
-        if (!rst_n)
+        if (!rst_n || write_clear)
           value <= 32'd0;
         else
           value <= value + {30'd0, step[2*c +: 2]};
