--- a/rtl/wfec_ctrl_regs.v
+++ b/rtl/wfec_ctrl_regs.v
@@ -35,6 +35,9 @@
 
   localparam COUNTERS = 10;
 
+  // STATUS[31:28]: 0 in release 1.4, 1 after ECO 2
+  localparam [3:0] LAYOUT_REVISION = 4'd1;
+
   // Access registers
   reg        access_valid;
   reg        access_write;
@@ -164,13 +167,24 @@
     end
   endgenerate
 
+  // CRC error flag (ECO 2): set by the event that CRC_ERRORS counts and
+  // cleared with the counters, on the same gated clock
+  reg crc_error;
+
+  always @(posedge event_clk) begin
+    if (!rst_n || write_clear)
+      crc_error <= 1'b0;
+    else if (step[2])
+      crc_error <= 1'b1;
+  end
+
   // Read data
   reg [31:0] read_value;
 
   always @(*) begin
     case (access_addr)
       16'h0000: read_value = 32'h57464543;
-      16'h0004: read_value = {4'd0, base, 14'd0, lockstep_error, base_valid};
+      16'h0004: read_value = {LAYOUT_REVISION, base, 13'd0, crc_error, lockstep_error, base_valid};
       16'h0008: read_value = {24'd0, end_timeout};
       16'h000c: read_value = {22'd0, retx_timeout};
       16'h0010: read_value = counts[32*0 +: 32];
