--- a/rtl/tracking_channel.sv
+++ b/rtl/tracking_channel.sv
@@ -157,8 +157,10 @@
     logic        replica_clk;
     logic        fraction_clk;
 
-    // A step of two half-chips from 2044 lands on 0 and passes over P = 0
-    assign wrap    = (half_chip == 11'd2045);
+    // A step of two half-chips from 2044 lands on 0 and passes over P = 0.
+    // A sample that a negative dcf leaves on P = 0 with no advance only
+    // continues the epoch's accumulation.
+    assign wrap    = (half_chip == 11'd2045) && (code_carry != 2'd0);
     assign skipped = (half_chip == 11'd0) && (code_carry == 2'd2);
     assign epoch   = wrap || skipped;
     assign apply   = (countdown == 4'd1);
