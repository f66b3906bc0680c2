--- a/rtl/fde_despread_detect.sv
+++ b/rtl/fde_despread_detect.sv
@@ -93,14 +93,15 @@
     shifted <= SHIFTED'(((TOTAL'(partial_high) <<< LOW) + TOTAL'(partial_low)) >>> SHIFT);
   end
 
-  // floor shift and saturation
+  // floor shift and symmetric saturation
+  // -128 is clipped too, so that the soft bits are symmetric about zero and 0x80 never leaves.
   logic clipped;
 
-  assign clipped = shifted > SHIFTED'(127) || shifted < -SHIFTED'(128);
+  assign clipped = shifted > SHIFTED'(127) || shifted < -SHIFTED'(127);
 
   always_ff @(posedge clk) begin
     if (clipped) begin
-      sb_soft <= shifted[SHIFTED-1] ? 8'h80 : 8'h7f;
+      sb_soft <= shifted[SHIFTED-1] ? 8'h81 : 8'h7f;
     end else begin
       sb_soft <= shifted[7:0];
     end
