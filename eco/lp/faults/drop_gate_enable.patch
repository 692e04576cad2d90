deliberate test bug: the clock gate of u_remap.u_slots has its enable
tied low in the derivative's RTL patch, so the slot macro is never
clocked and the wrapper's assertion must fire in the bench.

--- a/eco/lp/rtl.patch
+++ b/eco/lp/rtl.patch
@@ -590,7 +590,7 @@
 +    // gate's setup is timed to its own clock pin, ahead of the tree.
 +    css_clock_gate u_clock_gate (
 +        .clk         (clk),
-+        .enable      (enable),
++        .enable      (1'b0),
 +        .test_enable (scan_mode),
 +        .gclk        (mem_clock)
 +    );
