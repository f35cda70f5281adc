--- a/rtl/txlc_cancel.sv
+++ b/rtl/txlc_cancel.sv
@@ -85,8 +85,9 @@
   // Overflow one cycle after the third estimate is queued, unless the receive
   // sample at the pins in the estimate's own cycle takes from the queue. That
   // sample reaches the input register one cycle after the estimate register,
-  // so the queue holds a third entry for that one cycle.
-  assign overflow = queue_count == 2'd3 && !pop;
+  // so the queue holds a third entry for that one cycle. With CTRL.ENABLE low
+  // the queue is being emptied, so its third entry is no overflow.
+  assign overflow = enable && queue_count == 2'd3 && !pop;
 
   // Empty the queue on an overflow and wait for the receive stream again
   always_ff @(posedge clock) begin
