--- a/tb/fourstate/bhangra_css_fourstate_tb.sv
+++ b/tb/fourstate/bhangra_css_fourstate_tb.sv
@@ -18,13 +18,15 @@
   localparam int  OUT_BLOCKS   = 2;
   localparam int  ACK_TIMEOUT  = 400;
 
-  localparam logic [7:0] ADDR_ID         = 8'h00;
-  localparam logic [7:0] ADDR_COMMIT     = 8'h01;
-  localparam logic [7:0] ADDR_STATUS     = 8'h02;
-  localparam logic [7:0] ADDR_SCRATCH    = 8'h03;
-  localparam logic [7:0] ADDR_UNMAPPED   = 8'h20;
-  localparam logic [7:0] ADDR_SLOT_START = 8'h40;
-  localparam logic [7:0] ADDR_SLOT_WORD  = 8'h60;
+  localparam logic [7:0] ADDR_ID          = 8'h00;
+  localparam logic [7:0] ADDR_COMMIT      = 8'h01;
+  localparam logic [7:0] ADDR_STATUS      = 8'h02;
+  localparam logic [7:0] ADDR_SCRATCH     = 8'h03;
+  localparam logic [7:0] ADDR_SLOT_MODE   = 8'h08;
+  localparam logic [7:0] ADDR_ACTIVE_MODE = 8'h09;
+  localparam logic [7:0] ADDR_UNMAPPED    = 8'h20;
+  localparam logic [7:0] ADDR_SLOT_START  = 8'h40;
+  localparam logic [7:0] ADDR_SLOT_WORD   = 8'h60;
 
   // two slots over the whole band, one moved by 100 bins, one at TRIM 200
   localparam logic [31:0] SLOT0_START = 32'd0;
@@ -267,10 +269,12 @@
     $display("resets released at cycle %0d", cycle);
 
     // registers with defined values
-    reg_expect(ADDR_ID, 32'hFFFF_FFFF, 32'h4353_020A);
+    reg_expect(ADDR_ID, 32'hFFFF_FFFF, 32'h4353_030A);
     reg_expect(ADDR_COMMIT, 32'hF, 32'h0);
     reg_expect(ADDR_STATUS, 32'h31F, 32'h200);
     reg_expect(ADDR_SCRATCH, 32'hFFFF_FFFF, 32'h0);
+    reg_expect(ADDR_SLOT_MODE, 32'hFFFF_FFFF, 32'h0);
+    reg_expect(ADDR_ACTIVE_MODE, 32'hFFFF_FFFF, 32'h0);
     reg_expect(ADDR_UNMAPPED, 32'hFFFF_FFFF, 32'h0);
     reg_write(ADDR_SCRATCH, 32'hA5C3_0F96);
     reg_expect(ADDR_SCRATCH, 32'hFFFF_FFFF, 32'hA5C3_0F96);
