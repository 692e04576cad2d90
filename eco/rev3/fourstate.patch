diff -ru a/tb/fourstate/bhangra_css_fourstate_tb.sv b/tb/fourstate/bhangra_css_fourstate_tb.sv
--- a/tb/fourstate/bhangra_css_fourstate_tb.sv	2026-12-21 08:22:03.983410503 +0000
+++ b/tb/fourstate/bhangra_css_fourstate_tb.sv	2026-12-21 08:22:15.680045314 +0000
@@ -267,9 +267,9 @@
     $display("resets released at cycle %0d", cycle);
 
     // registers with defined values
-    reg_expect(ADDR_ID, 32'hFFFF_FFFF, 32'h4353_010A);
+    reg_expect(ADDR_ID, 32'hFFFF_FFFF, 32'h4353_020A);
     reg_expect(ADDR_COMMIT, 32'hF, 32'h0);
-    reg_expect(ADDR_STATUS, 32'h30F, 32'h200);
+    reg_expect(ADDR_STATUS, 32'h31F, 32'h200);
     reg_expect(ADDR_SCRATCH, 32'hFFFF_FFFF, 32'h0);
     reg_expect(ADDR_UNMAPPED, 32'hFFFF_FFFF, 32'h0);
     reg_write(ADDR_SCRATCH, 32'hA5C3_0F96);
