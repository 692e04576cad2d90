deliberate test bug: the conjugate bit beside the rotation is held at 0,
so an inverted pass keeps the plain rotation table and the bench's
inverted-slot runs must fail against the model.

--- a/eco/rev4/rtl.patch
+++ b/eco/rev4/rtl.patch
@@ -195,7 +195,7 @@
          sample     <= weight_mute ? 32'd0 : lane_word;
          level      <= weight_level;
          rotation_1 <= weight_mute ? 2'd0 : weight_rotation;
-+        conjugate_1 <= weight_mute ? 1'b0 : weight_conjugate;
++        conjugate_1 <= 1'b0;
      end
  
      // ------------------------------------------------------------------
