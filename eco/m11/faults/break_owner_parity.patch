deliberate test bug: the 64 line of the FFT takes the 128 line's parity
instead of its complement, so both lines ask for each port of the
shared file on the same edges and the wrapper's assertion must fire.

--- a/eco/m11/rtl.patch
+++ b/eco/m11/rtl.patch
@@ -39,7 +39,7 @@
              .clk              (clk),
              .srst_n           (srst_n),
              .first            (in_first),
-+            .parity_in        (SHORT_PARITY ^ stage_parity[stage_of(128)]),
++            .parity_in        (stage_parity[stage_of(128)]),
 +            .parity           (stage_parity[t]),
              .in_data          (stage_data[t]),
              .out_data         (stage_data[t+1]),
