--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -442,7 +442,7 @@
 kept columns of the partial product array give. ``C`` is the carry estimate
 of Section 3, the weight 5.25 of Section 3.2.1 applied to the probability
 ``n_x / 16`` of a one in the multiplicand. Note that ``tb(X, 0) = C`` is not
-zero for a nonzero ``X``.
+zero for a nonzero ``X``, but ``tb(0, Y) = 0``.
 
 The result is kept in 16 bits with no saturation, because no operand pair
 of this design can leave that range. ``att16`` is at most 32736, so
@@ -453,9 +453,13 @@
 The replica's gain is::
 
     att16 = {0, attenuation, 00000}      Q1.15 from Q0.10
-    amp_att = tb(amplitude, att16)
+    amp_att = tb(amplitude, att16)       attenuation 1 to 1023
+    amp_att = 0                          attenuation 0, an exact mute
     gain = tb(amp_att, gain_pattern)
 
+A replica at attenuation 0 therefore has gain 0 exactly, whatever its
+amplitude and pattern gain (see Mute below).
+
 Mute (eco2)
 ~~~~~~~~~~~
 
