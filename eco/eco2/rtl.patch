--- a/rtl/part/echo_interp.sv
+++ b/rtl/part/echo_interp.sv
@@ -4,7 +4,7 @@
 // it, elevation in stages 9 to 11 and azimuth in stages 11 to 13. Phase
 // differences are taken modulo 2^16 as signed values, so neighbours across
 // the wrap interpolate the short way round. The attenuated amplitude is
-// formed beside the elevation step.
+// formed beside the elevation step, and attenuation 0 makes it 0 (eco2).
 module echo_interp #(
   parameter int W = 6
 ) (
@@ -113,6 +113,7 @@
   logic [W-1:0]      s9_azimuth_weight;
   logic [17:0]       s9_amplitude_sum;
   logic [17:2]       s9_amplitude_carry;
+  logic              s9_muted;
   logic [Fields-1:0] s9_fields;
 
   always_ff @(posedge stage_clk[9]) begin
@@ -128,6 +129,7 @@
     s9_azimuth_weight <= s8_azimuth_weight;
     s9_amplitude_sum <= amplitude_sum;
     s9_amplitude_carry <= amplitude_carry;
+    s9_muted <= (s8_attenuation == 10'd0);
     s9_fields <= s8_fields;
   end
 
@@ -162,7 +164,9 @@
     s10_high_phase <= s9_high_phase;
     s10_high_phase_step <= scale(s9_elevation_weight, {s9_high_phase_difference[15], s9_high_phase_difference});
     s10_azimuth_weight <= s9_azimuth_weight;
-    s10_amplitude <= amplitude;
+    // eco2: at attenuation 0 the product is its correction alone, 0 to 5, so clearing
+    // its three low bits makes the mute exact.
+    s10_amplitude <= {amplitude[15:3], amplitude[2:0] & {3{~s9_muted}}};
     s10_fields <= s9_fields;
   end
 
