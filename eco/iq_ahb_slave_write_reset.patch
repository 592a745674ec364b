diff --git a/iq_ahb_slave.v b/iq_ahb_slave.v
index 694b233..11faf31 100644
--- a/iq_ahb_slave.v
+++ b/iq_ahb_slave.v
@@ -94,6 +94,12 @@ module iq_ahb_slave (
         state_q <= IDLE;
         ahb_hreadyout <= 1'b1;
         ahb_hrdata <= done_data;
+      end else if ((state_q == WRITE_DATA) & ~core_ready_q) begin
+        // A core reset that begins in the data phase ends the write here.
+        // A clear started now would reach the bridge after its reset and be
+        // served later, so the next read would take its acknowledge.
+        state_q <= ERROR_FIRST;
+        ahb_hresp <= 1'b1;
       end else if (state_q == WRITE_DATA) begin
         if (ahb_hwdata[0]) begin
           state_q <= CLEAR_WAIT;
