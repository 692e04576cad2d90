diff --git a/constraints/crossings.sdc b/constraints/crossings.sdc
index c37ebf4..07a7fe8 100644
--- a/constraints/crossings.sdc
+++ b/constraints/crossings.sdc
@@ -18,11 +18,10 @@ set_max_delay -ignore_clock_latency -to $request_sync $crossing_bound
 # Synchronized level, so the hold check has no meaning.
 set_false_path -hold -to $request_sync
 
-# Write flag, address, data and repeat mark are held by the reg_clk side
-# while the request is high, and the clk side loads them only after the
-# request has passed its synchronizer.
-set held_request [get_cells {u_regs.u_host.cross_we* u_regs.u_host.cross_addr* u_regs.u_host.cross_wdata*
-                             u_regs.u_host.cross_repeat*}]
+# Write flag, address and data are held by the reg_clk side while the
+# request is high, and the clk side loads them only after the request
+# has passed its synchronizer.
+set held_request [get_cells {u_regs.u_host.cross_we* u_regs.u_host.cross_addr* u_regs.u_host.cross_wdata*}]
 set_max_delay -ignore_clock_latency -from $held_request -to [get_pins u_regs.u_core.access_*/D] $crossing_bound
 # Held stable while read, so the hold check has no meaning.
 set_false_path -hold -from $held_request -to [get_pins u_regs.u_core.access_*/D]
diff --git a/rtl/bhangra_css.sv b/rtl/bhangra_css.sv
index f29ac97..19d8ab2 100644
--- a/rtl/bhangra_css.sv
+++ b/rtl/bhangra_css.sv
@@ -32,7 +32,6 @@ module bhangra_css #(
     logic         srst_n;
     logic         port_rst_n;
     logic         hs_reg_rst_n;
-    logic         hs_reg_released;
     logic         hs_reg_seen_n;
     logic         hs_clk_rst_n;
 
@@ -108,8 +107,7 @@ module bhangra_css #(
         .arst_n    (rst_n),
         .hold_n    (1'b1),
         .scan_mode (scan_mode),
-        .srst_n    (srst_n),
-        .released  ()
+        .srst_n    (srst_n)
     );
 
     css_rst_sync u_rst_hs_reg (
@@ -117,27 +115,23 @@ module bhangra_css #(
         .arst_n    (port_rst_n),
         .hold_n    (1'b1),
         .scan_mode (scan_mode),
-        .srst_n    (hs_reg_rst_n),
-        .released  (hs_reg_released)
+        .srst_n    (hs_reg_rst_n)
     );
 
     // The clk side of the handshake leaves reset only after it has seen
-    // the reg_clk side go through its reset and leave it.
+    // the reg_clk side leave it.
     css_sync u_sync_hold (
         .clk (clk),
-        .d   (hs_reg_released),
+        .d   (hs_reg_rst_n),
         .q   (hs_reg_seen_n)
     );
 
-    css_rst_sync #(
-        .PEER (1'b1)
-    ) u_rst_hs_clk (
+    css_rst_sync u_rst_hs_clk (
         .clk       (clk),
         .arst_n    (port_rst_n),
         .hold_n    (hs_reg_seen_n),
         .scan_mode (scan_mode),
-        .srst_n    (hs_clk_rst_n),
-        .released  ()
+        .srst_n    (hs_clk_rst_n)
     );
 
     // ------------------------------------------------------------------
diff --git a/rtl/css_regs.sv b/rtl/css_regs.sv
index de964d8..81e6a1c 100644
--- a/rtl/css_regs.sv
+++ b/rtl/css_regs.sv
@@ -34,7 +34,6 @@ module css_regs #(
     logic        host_we;
     logic [7:0]  host_addr;
     logic [31:0] host_wdata;
-    logic        host_repeat;
     logic        host_ack;
     logic        core_req;
     logic        core_ack;
@@ -54,13 +53,12 @@ module css_regs #(
         .cross_we     (host_we),
         .cross_addr   (host_addr),
         .cross_wdata  (host_wdata),
-        .cross_repeat (host_repeat),
         .cross_ack    (host_ack),
         .cross_rdata  (core_rdata)
     );
 
     // Only the request and the acknowledge are synchronized. Address,
-    // data, repeat mark and read data are held stable while they are high.
+    // data and read data are held stable while they are high.
     css_sync u_sync_req (
         .clk (clk),
         .d   (host_req),
@@ -84,7 +82,6 @@ module css_regs #(
         .cross_we       (host_we),
         .cross_addr     (host_addr),
         .cross_wdata    (host_wdata),
-        .cross_repeat   (host_repeat),
         .cross_ack      (core_ack),
         .cross_rdata    (core_rdata),
         .status_offgrid (status_offgrid),
diff --git a/rtl/css_regs_core.sv b/rtl/css_regs_core.sv
index 4d89a26..f99516e 100644
--- a/rtl/css_regs_core.sv
+++ b/rtl/css_regs_core.sv
@@ -12,7 +12,6 @@ module css_regs_core #(
     input  logic        cross_we,
     input  logic [7:0]  cross_addr,
     input  logic [31:0] cross_wdata,
-    input  logic        cross_repeat,
     output logic        cross_ack,
     output logic [31:0] cross_rdata,
     input  logic        status_offgrid,
@@ -48,8 +47,6 @@ module css_regs_core #(
     logic [7:0]  access_addr;
     logic [31:0] access_wdata;
     logic        table_access;
-    logic        cut_write;
-    logic        drop;
     logic [31:0] local_rdata;
 
     logic [3:0]  sticky;
@@ -68,15 +65,15 @@ module css_regs_core #(
         end else begin
             case (state)
                 IDLE: begin
-                    if (cross_req) begin
+                    if (cross_req && !tbl_req) begin
                         state <= DECODE;
                     end
                 end
                 DECODE: begin
-                    if (!table_access) begin
-                        state <= RESPOND;
-                    end else if (!tbl_req) begin
+                    if (table_access) begin
                         state <= TABLE;
+                    end else begin
+                        state <= RESPOND;
                     end
                 end
                 TABLE: begin
@@ -100,39 +97,18 @@ module css_regs_core #(
         end
     end
 
-    // write cut off by a handshake reset after it was carried out, or
-    // while it waits at the table bus, which carries it out anyway
-    always_ff @(posedge clk) begin
-        if (!srst_n) begin
-            cut_write <= 1'b0;
-        end else if (!hs_clk_rst_n) begin
-            if (state == TABLE || state == RESPOND || state == DONE) begin
-                cut_write <= access_we;
-            end
-        end else if (state == DECODE) begin
-            cut_write <= 1'b0;
-        end
-    end
-
-    // The master repeats a request whose acknowledge was cut off. The repeat
-    // of a write that was already carried out, marked by the reg_clk side
-    // and equal to the last access on the table bus registers, goes to an
-    // unmapped address, so it is acknowledged and has no effect.
-    assign drop = cut_write & cross_repeat & cross_we & tbl_we & (cross_addr == tbl_addr) &
-                  (cross_wdata == tbl_wdata);
-
     // The reg_clk side holds these stable while cross_req is high.
     always_ff @(posedge clk) begin
         if (state == IDLE) begin
             access_we    <= cross_we;
-            access_addr  <= drop ? {2'b11, cross_addr[5:0]} : cross_addr;
+            access_addr  <= cross_addr;
             access_wdata <= cross_wdata;
         end
     end
 
     // Table bus. tbl_req is cleared by srst_n only, so an access cut off
-    // by a handshake reset still runs to its acknowledge. The next table
-    // access waits for it in DECODE, and other accesses go ahead.
+    // by a handshake reset still runs to its acknowledge and the next one
+    // waits for it.
     always_ff @(posedge clk) begin
         if (!srst_n) begin
             tbl_req <= 1'b0;
diff --git a/rtl/css_regs_host.sv b/rtl/css_regs_host.sv
index 9bb678f..785da17 100644
--- a/rtl/css_regs_host.sv
+++ b/rtl/css_regs_host.sv
@@ -15,13 +15,11 @@ module css_regs_host (
     output logic        cross_we,
     output logic [7:0]  cross_addr,
     output logic [31:0] cross_wdata,
-    output logic        cross_repeat,
     input  logic        cross_ack,
     input  logic [31:0] cross_rdata
 );
 
     logic        busy;
-    logic        unanswered;
     logic        req_pin;
     logic        we_pin;
     logic [7:0]  addr_pin;
@@ -60,30 +58,12 @@ module css_regs_host (
         end
     end
 
-    // A request stays unanswered from the edge that takes it until its
-    // acknowledge, or until the master lowers reg_req. The handshake reset
-    // leaves the flag alone, so the repeat of a request whose acknowledge
-    // a reset cut off is marked as such. It needs no reset of its own,
-    // because the clk side ignores the mark until a write has been cut off.
-    always_ff @(posedge reg_clk) begin
-        if (!req_pin) begin
-            unanswered <= 1'b0;
-        end else if (hs_reg_rst_n) begin
-            if (!busy && !cross_ack) begin
-                unanswered <= 1'b1;
-            end else if (busy && cross_ack) begin
-                unanswered <= 1'b0;
-            end
-        end
-    end
-
     // request held stable while cross_req is high
     always_ff @(posedge reg_clk) begin
         if (!busy) begin
-            cross_we     <= we_pin;
-            cross_addr   <= addr_pin;
-            cross_wdata  <= wdata_pin;
-            cross_repeat <= unanswered;
+            cross_we    <= we_pin;
+            cross_addr  <= addr_pin;
+            cross_wdata <= wdata_pin;
         end
     end
 
diff --git a/rtl/css_rst_sync.sv b/rtl/css_rst_sync.sv
index 25a0033..dabe430 100644
--- a/rtl/css_rst_sync.sv
+++ b/rtl/css_rst_sync.sv
@@ -2,21 +2,16 @@
 // css_rst_sync.sv   reset synchronizer with clock-aligned assertion
 // ------------------------------------------------------------------
 
-module css_rst_sync #(
-    parameter bit PEER = 1'b0
-) (
+module css_rst_sync (
     input  logic clk,
     input  logic arst_n,
     input  logic hold_n,
     input  logic scan_mode,
-    output logic srst_n,
-    output logic released
+    output logic srst_n
 );
 
     logic meta;
     logic synced;
-    logic seen;
-    logic peer_ready;
     logic aligned;
     logic retimed;
 
@@ -31,28 +26,13 @@ module css_rst_sync #(
         end
     end
 
-    // With PEER set, hold_n is the other side's released, synchronized to
-    // clk. This side leaves reset only once it has seen hold_n low and then
-    // high since its own reset began, so the other side has been through a
-    // reset of its own, even if its clock was stopped at the time.
-    always_ff @(posedge clk) begin
-        seen <= synced & (seen | !hold_n);
-    end
-
-    assign peer_ready = PEER ? (seen & hold_n) : hold_n;
-
     // Two plain flops align the assertion to clk as well, so that the
     // synchronous resets downstream are asserted on an edge and are timed.
     always_ff @(posedge clk) begin
-        aligned <= synced & peer_ready;
+        aligned <= synced & hold_n;
         retimed <= aligned;
     end
 
-    // low from the first edge after arst_n falls until this side is out of reset
-    always_ff @(posedge clk) begin
-        released <= synced & retimed;
-    end
-
     // The scan bypass is built from fixed cells. Synthesis otherwise adds a
     // consensus term through which the raw reset reaches every register
     // even with scan_mode held low.
