--- a/rtl/top/echo_merge.sv
+++ b/rtl/top/echo_merge.sv
@@ -24,6 +24,7 @@
     logic [7:0]   upper;
     logic [3:0]   local_channel;
     logic [113:35] lower;
+    logic         parity;
 
     assign word = lane_data[128*lane +: 128];
 
@@ -34,16 +35,20 @@
         upper <= '0;
         local_channel <= '0;
         lower <= '0;
+        parity <= 1'b0;
       end else begin
         upper <= word[127:120];
         local_channel <= word[117:114];
         lower <= word[113:35];
+        parity <= ^{word[127:120], word[117:114], word[113:35]};
       end
     end
 
     // global channel 4 * local + lane
     // The two low bits equal the lane number in every descriptor, so they are tied, not registered.
-    assign desc_data[128*lane +: 128] = {upper, local_channel, 2'(lane), lower, 35'd0};
+    // The register holds the parity of the registered bits, and the lane number's parity is
+    // added behind it, so bits 127:34 are even in reset too (bit 34 resets to 0, 1, 1, 0).
+    assign desc_data[128*lane +: 128] = {upper, local_channel, 2'(lane), lower, parity ^ (^2'(lane)), 34'd0};
   end
 
 endmodule
