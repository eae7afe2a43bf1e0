deliberate test bug: the ECO's clear decodes bit 1 of the write data in place of bit 0

--- a/eco/eco1/rtl.patch
+++ b/eco/eco1/rtl.patch
@@ -8,7 +8,7 @@
 +  // the edge that takes the write, in place of that edge's counted events
 +  wire write_clear;
 +
-+  assign write_clear = access_valid && access_write && (access_addr == 16'h0038) && access_data[0];
++  assign write_clear = access_valid && access_write && (access_addr == 16'h0038) && access_data[1];
 +
    // Settings and read data change only behind an access
    wfec_icg u_access_gate (
