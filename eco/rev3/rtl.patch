diff -ru a/rtl/bhangra_css.sv b/rtl/bhangra_css.sv
--- a/rtl/bhangra_css.sv	2026-12-21 07:03:30.561745901 +0000
+++ b/rtl/bhangra_css.sv	2026-12-21 07:03:30.570186665 +0000
@@ -52,6 +52,7 @@
     logic         status_short;
     logic         status_extra;
     logic         status_slip;
+    logic         status_clip;
 
     // bin path
     logic         rd_enable;
@@ -270,6 +271,7 @@
         .in_valid  (time_valid),
         .in_first  (time_first),
         .out_valid (out_valid),
+        .out_clip  (status_clip),
         .out_i     (out_i),
         .out_q     (out_q)
     );
@@ -296,6 +298,7 @@
         .status_short   (status_short),
         .status_extra   (status_extra),
         .status_slip    (status_slip),
+        .status_clip    (status_clip),
         .started        (sched_run),
         .muted          (muted),
         .tbl_req        (tbl_req),
diff -ru a/rtl/css_ola.sv b/rtl/css_ola.sv
--- a/rtl/css_ola.sv	2026-12-21 07:03:30.562597601 +0000
+++ b/rtl/css_ola.sv	2026-12-21 07:53:26.519502867 +0000
@@ -11,7 +11,8 @@
     input  logic        in_first,
     output logic        out_valid,
     output logic [11:0] out_i,
-    output logic [11:0] out_q
+    output logic [11:0] out_q,
+    output logic        out_clip
 );
 
     logic [8:0]  next_index;
@@ -51,6 +52,13 @@
         end
     endfunction
 
+    // the condition under which round_sat12 saturates
+    function automatic logic clips12(input logic [14:0] sum);
+        logic [14:0] scaled;
+        scaled = {sum[14], sum[14:1]} + {14'd0, sum[0]};
+        clips12 = scaled[14] ? (scaled[13:11] != 3'b111) : (scaled[13:11] != 3'b000);
+    endfunction
+
     // sample index within the block
     assign index = in_first ? 9'd0 : next_index;
 
@@ -164,4 +172,14 @@
         end
     end
 
+    // Revision 3: high for one cycle when the sample loaded into out_i
+    // and out_q was saturated in either, for STATUS.CLIP.
+    always_ff @(posedge clk) begin
+        if (!srst_n) begin
+            out_clip <= 1'b0;
+        end else begin
+            out_clip <= sum_valid & (clips12(sum_i) | clips12(sum_q));
+        end
+    end
+
 endmodule
diff -ru a/rtl/css_regs.sv b/rtl/css_regs.sv
--- a/rtl/css_regs.sv	2026-12-21 07:03:30.563199525 +0000
+++ b/rtl/css_regs.sv	2026-12-21 07:03:30.571487997 +0000
@@ -20,6 +20,7 @@
     input  logic        status_short,
     input  logic        status_extra,
     input  logic        status_slip,
+    input  logic        status_clip,
     input  logic        started,
     input  logic        muted,
     output logic        tbl_req,
@@ -88,6 +89,7 @@
         .status_short   (status_short),
         .status_extra   (status_extra),
         .status_slip    (status_slip),
+        .status_clip    (status_clip),
         .started        (started),
         .muted          (muted),
         .tbl_req        (tbl_req),
diff -ru a/rtl/css_regs_core.sv b/rtl/css_regs_core.sv
--- a/rtl/css_regs_core.sv	2026-12-21 07:03:30.563373728 +0000
+++ b/rtl/css_regs_core.sv	2026-12-21 07:03:30.571547837 +0000
@@ -18,6 +18,7 @@
     input  logic        status_short,
     input  logic        status_extra,
     input  logic        status_slip,
+    input  logic        status_clip,
     input  logic        started,
     input  logic        muted,
     output logic        tbl_req,
@@ -28,7 +29,7 @@
     input  logic [31:0] tbl_rdata
 );
 
-    localparam logic [31:0] ID_VALUE = {16'h4353, 8'h01, 8'(N_LOG2)};
+    localparam logic [31:0] ID_VALUE = {16'h4353, 8'h02, 8'(N_LOG2)};
 
     localparam logic [7:0] ADDR_ID      = 8'h00;
     localparam logic [7:0] ADDR_STATUS  = 8'h02;
@@ -49,9 +50,9 @@
     logic        table_access;
     logic [31:0] local_rdata;
 
-    logic [3:0]  sticky;
-    logic [3:0]  sticky_set;
-    logic [3:0]  sticky_clear;
+    logic [4:0]  sticky;
+    logic [4:0]  sticky_set;
+    logic [4:0]  sticky_clear;
     logic [31:0] scratch;
 
     // COMMIT (0x01) and the table words (0x40-0xBF) go to the remap
@@ -131,7 +132,7 @@
     always_comb begin
         case (access_addr)
             ADDR_ID:      local_rdata = ID_VALUE;
-            ADDR_STATUS:  local_rdata = {22'd0, muted, started, 4'd0, sticky};
+            ADDR_STATUS:  local_rdata = {22'd0, muted, started, 3'd0, sticky};
             ADDR_SCRATCH: local_rdata = scratch;
             default:      local_rdata = '0;
         endcase
@@ -147,8 +148,8 @@
     end
 
     // STATUS, a set wins over a clear in the same cycle
-    assign sticky_set   = {status_slip, status_extra, status_short, status_offgrid};
-    assign sticky_clear = (state == DECODE && access_we && access_addr == ADDR_STATUS && hs_clk_rst_n) ? access_wdata[3:0] : 4'd0;
+    assign sticky_set   = {status_clip, status_slip, status_extra, status_short, status_offgrid};
+    assign sticky_clear = (state == DECODE && access_we && access_addr == ADDR_STATUS && hs_clk_rst_n) ? access_wdata[4:0] : 5'd0;
 
     always_ff @(posedge clk) begin
         if (!srst_n) begin
