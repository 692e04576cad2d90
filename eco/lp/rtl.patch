diff -ruN a/rtl/bhangra_css.sv b/rtl/bhangra_css.sv
--- a/rtl/bhangra_css.sv	2026-12-22 00:02:29.026972595 +0000
+++ b/rtl/bhangra_css.sv	2026-12-22 00:02:46.987047583 +0000
@@ -55,8 +55,8 @@
     logic         status_clip;
 
     // bin path
-    logic         rd_enable;
-    logic         rd_bank;
+    logic         rd_enable_next;
+    logic         rd_bank_next;
     logic [7:0]   rd_address;
     logic [127:0] bank0_data;
     logic [127:0] bank1_data;
@@ -155,6 +155,7 @@
     css_frame u_frame (
         .clk          (clk),
         .srst_n       (srst_n),
+        .scan_mode    (scan_mode),
         .in_valid     (in_valid),
         .in_i         (in_i),
         .in_q         (in_q),
@@ -177,6 +178,7 @@
     ) u_fft (
         .clk       (clk),
         .srst_n    (srst_n),
+        .scan_mode (scan_mode),
         .in_data   (fft_data),
         .in_first  (fft_first),
         .out_data  (spectrum_data),
@@ -184,15 +186,16 @@
     );
 
     css_store u_store (
-        .clk        (clk),
-        .srst_n     (srst_n),
-        .wr_data    (spectrum_data),
-        .wr_first   (spectrum_first),
-        .rd_enable  (rd_enable),
-        .rd_bank    (rd_bank),
-        .rd_address (rd_address),
-        .bank0_data (bank0_data),
-        .bank1_data (bank1_data)
+        .clk            (clk),
+        .srst_n         (srst_n),
+        .scan_mode      (scan_mode),
+        .wr_data        (spectrum_data),
+        .wr_first       (spectrum_first),
+        .rd_enable_next (rd_enable_next),
+        .rd_bank_next   (rd_bank_next),
+        .rd_address     (rd_address),
+        .bank0_data     (bank0_data),
+        .bank1_data     (bank1_data)
     );
 
     // ------------------------------------------------------------------
@@ -215,8 +218,8 @@
         .tbl_wdata       (tbl_wdata),
         .tbl_ack         (tbl_ack),
         .tbl_rdata       (tbl_rdata),
-        .rd_enable       (rd_enable),
-        .rd_bank         (rd_bank),
+        .rd_enable_next  (rd_enable_next),
+        .rd_bank_next    (rd_bank_next),
         .rd_address      (rd_address),
         .select_bank     (select_bank),
         .select_lane     (select_lane),
@@ -255,6 +258,7 @@
     ) u_ifft (
         .clk       (clk),
         .srst_n    (srst_n),
+        .scan_mode (scan_mode),
         .in_data   (ifft_data),
         .in_first  (ifft_first),
         .out_lo    (time_lo),
@@ -266,6 +270,7 @@
     css_ola u_ola (
         .clk       (clk),
         .srst_n    (srst_n),
+        .scan_mode (scan_mode),
         .in_lo     (time_lo),
         .in_hi     (time_hi),
         .in_valid  (time_valid),
diff -ruN a/rtl/css_fft.sv b/rtl/css_fft.sv
--- a/rtl/css_fft.sv	2026-12-22 00:02:29.025495691 +0000
+++ b/rtl/css_fft.sv	2026-12-22 00:02:50.320075619 +0000
@@ -7,6 +7,7 @@
 ) (
     input  logic        clk,
     input  logic        srst_n,
+    input  logic        scan_mode,
     input  logic [31:0] in_data,
     input  logic        in_first,
     output logic [31:0] out_data,
@@ -109,9 +110,26 @@
     localparam int STAGE_128 = stage_of(128);
     localparam int STAGE_64 = stage_of(64);
 
+    // The single-port delays are busy in every cycle, but their enables
+    // come from registers, because each drives a macro clock gate.
+    logic d512_enable;
+    logic d256_enable;
+
+    always_ff @(posedge clk) begin
+        if (!srst_n) begin
+            d512_enable <= 1'b0;
+            d256_enable <= 1'b0;
+        end
+        else begin
+            d512_enable <= HAS_512;
+            d256_enable <= 1'b1;
+        end
+    end
+
     css_ram_256x64 u_d512 (
         .clk        (clk),
-        .enable     (HAS_512),
+        .scan_mode  (scan_mode),
+        .enable     (d512_enable),
         .write      (mem_write[STAGE_512]),
         .address    (mem_address[STAGE_512]),
         .write_data (mem_write_data[STAGE_512]),
@@ -126,7 +144,8 @@
 
     css_ram_128x64 u_d256 (
         .clk        (clk),
-        .enable     (1'b1),
+        .scan_mode  (scan_mode),
+        .enable     (d256_enable),
         .write      (mem_write[STAGE_256]),
         .address    (mem_address[STAGE_256][6:0]),
         .write_data (mem_write_data[STAGE_256]),
@@ -135,6 +154,7 @@
 
     css_rf_64x64 u_d128 (
         .clk           (clk),
+        .scan_mode     (scan_mode),
         .write         (mem_write[STAGE_128]),
         .write_address (mem_address[STAGE_128][5:0]),
         .write_data    (mem_write_data[STAGE_128]),
@@ -145,6 +165,7 @@
 
     css_rf_64x64 u_d64 (
         .clk           (clk),
+        .scan_mode     (scan_mode),
         .write         (mem_write[STAGE_64]),
         .write_address (mem_address[STAGE_64][5:0]),
         .write_data    (mem_write_data[STAGE_64]),
diff -ruN a/rtl/css_fft_stage.sv b/rtl/css_fft_stage.sv
--- a/rtl/css_fft_stage.sv	2026-12-22 00:02:29.025541777 +0000
+++ b/rtl/css_fft_stage.sv	2026-12-22 00:02:55.871110118 +0000
@@ -134,8 +134,6 @@
     // delay line, w in cycle c returns as delayed in cycle c + DELAY
     // ------------------------------------------------------------------
 
-    localparam int WORD_BITS = (DELAY >= 128) ? B - 1 : B;
-
     if (DELAY <= 32) begin : g_registers
 
         logic [31:0] line [DELAY];
@@ -158,42 +156,6 @@
         assign mem_write_data = '0;
 
     end
-    else if (DELAY == 64) begin : g_rf_single
-
-        // Write at edge c + 1 and read two positions ahead, so that the
-        // register behind the read port gives the point at c + 64.
-        logic [31:0] hold;
-        logic [31:0] read_point;
-        logic [5:0]  write_address;
-        logic [5:0]  read_address;
-        logic        enable;
-
-        always_ff @(posedge clk) begin
-            if (!srst_n)
-                enable <= 1'b0;
-            else
-                enable <= 1'b1;
-        end
-
-        always_ff @(posedge clk) begin
-            hold <= w;
-            write_address <= position[5:0];
-            read_address <= position[5:0] + 6'd3;
-            read_point <= mem_read_data[31:0];
-        end
-
-        // one point a word, the upper half is never written
-        logic unused_upper;
-
-        assign unused_upper = ^mem_read_data[63:32];
-        assign delayed = read_point;
-        assign mem_write = enable;
-        assign mem_address = {2'b00, write_address};
-        assign mem_read = enable;
-        assign mem_read_address = {2'b00, read_address};
-        assign mem_write_data = {32'd0, hold};
-
-    end
     else begin : g_paired
 
         // two points a word, even position in the low half
@@ -215,18 +177,21 @@
         assign delayed = read_point;
         assign mem_write_data = word;
 
+        localparam int WORD_BITS = B - 1;
+
         logic [WORD_BITS-1:0] half_position;
 
         assign half_position = position[B-1:1];
 
-        if (DELAY == 128) begin : g_rf_paired
+        if (DELAY <= 128) begin : g_rf_paired
 
-            // write word k at the edge after it is complete, read it at
-            // position 2k + 126 so that the low point leaves at 2k + 128
-            logic       write_enable;
-            logic       read_enable;
-            logic [5:0] write_address;
-            logic [5:0] read_address;
+            // Write word k at the edge after it is complete, and read it
+            // at position 2k + DELAY - 2 so that the low point leaves at
+            // 2k + DELAY. Each port works in every second cycle.
+            logic                 write_enable;
+            logic                 read_enable;
+            logic [WORD_BITS-1:0] write_address;
+            logic [WORD_BITS-1:0] read_address;
 
             always_ff @(posedge clk) begin
                 if (!srst_n) begin
@@ -241,13 +206,13 @@
 
             always_ff @(posedge clk) begin
                 write_address <= half_position;
-                read_address <= half_position + 6'd2;
+                read_address <= half_position + WORD_BITS'(2);
             end
 
             assign mem_write = write_enable;
-            assign mem_address = {2'b00, write_address};
+            assign mem_address = 8'(write_address);
             assign mem_read = read_enable;
-            assign mem_read_address = {2'b00, read_address};
+            assign mem_read_address = 8'(read_address);
 
         end
         else begin : g_ram_paired
diff -ruN a/rtl/css_frame.sv b/rtl/css_frame.sv
--- a/rtl/css_frame.sv	2026-12-22 00:02:29.025648967 +0000
+++ b/rtl/css_frame.sv	2026-12-22 00:02:39.662847347 +0000
@@ -5,6 +5,7 @@
 module css_frame (
     input  logic        clk,
     input  logic        srst_n,
+    input  logic        scan_mode,
     input  logic        in_valid,
     input  logic [11:0] in_i,
     input  logic [11:0] in_q,
@@ -141,6 +142,7 @@
     // frame buffer
     css_ram_128x64 u_buf (
         .clk        (clk),
+        .scan_mode  (scan_mode),
         .enable     (mem_enable),
         .write      (mem_write),
         .address    (mem_address),
diff -ruN a/rtl/css_ifft.sv b/rtl/css_ifft.sv
--- a/rtl/css_ifft.sv	2026-12-22 00:02:29.025695465 +0000
+++ b/rtl/css_ifft.sv	2026-12-22 00:11:33.027996921 +0000
@@ -7,6 +7,7 @@
 ) (
     input  logic        clk,
     input  logic        srst_n,
+    input  logic        scan_mode,
     input  logic [31:0] in_data,
     input  logic        in_first,
     output logic [31:0] out_lo,
@@ -195,8 +196,7 @@
     logic [31:0] data_6;
     logic        d64_write;
     logic        d64_read;
-    logic [7:0]  d64_write_address;
-    logic [7:0]  d64_read_address;
+    logic [7:0]  d64_address;
     logic [63:0] d64_write_data;
     logic [63:0] d64_read_data;
 
@@ -230,7 +230,7 @@
     css_ifft_stage #(
         .DELAY_LOG2  (6),
         .PLUS_J      (1'b0),
-        .WORD_POINTS (1)
+        .WORD_POINTS (2)
     ) u_stage_6 (
         .clk                 (clk),
         .position            (position_6),
@@ -238,19 +238,20 @@
         .out_data            (data_6),
         .memory_write        (d64_write),
         .memory_read         (d64_read),
-        .memory_address      (d64_write_address),
-        .memory_read_address (d64_read_address),
+        .memory_address      (d64_address),
+        .memory_read_address (),
         .memory_write_data   (d64_write_data),
         .memory_read_data    (d64_read_data)
     );
 
     css_rf_64x64 u_d64 (
         .clk           (clk),
+        .scan_mode     (scan_mode),
         .write         (d64_write),
-        .write_address (d64_write_address[5:0]),
+        .write_address (d64_address[5:0]),
         .write_data    (d64_write_data),
         .read          (d64_read),
-        .read_address  (d64_read_address[5:0]),
+        .read_address  (d64_address[5:0]),
         .read_data     (d64_read_data)
     );
 
@@ -297,6 +298,7 @@
 
     css_rf_64x64 u_d128 (
         .clk           (clk),
+        .scan_mode     (scan_mode),
         .write         (d128_write),
         .write_address (d128_address[5:0]),
         .write_data    (d128_write_data),
@@ -322,10 +324,26 @@
         .memory_read_data    (d256_read_data)
     );
 
-    // every cycle is either a read or a write
+    // u_d256 and u_d512 read or write in every cycle, but their enables
+    // come from registers, because each drives a macro clock gate.
+    logic d256_enable;
+    logic d512_enable;
+
+    always_ff @(posedge clk) begin
+        if (!srst_n) begin
+            d256_enable <= 1'b0;
+            d512_enable <= 1'b0;
+        end
+        else begin
+            d256_enable <= 1'b1;
+            d512_enable <= 1'b1;
+        end
+    end
+
     css_ram_128x64 u_d256 (
         .clk        (clk),
-        .enable     (1'b1),
+        .scan_mode  (scan_mode),
+        .enable     (d256_enable),
         .write      (d256_write),
         .address    (d256_address[6:0]),
         .write_data (d256_write_data),
@@ -369,7 +387,8 @@
 
     css_ram_256x64 u_d512 (
         .clk        (clk),
-        .enable     (1'b1),
+        .scan_mode  (scan_mode),
+        .enable     (d512_enable),
         .write      (d512_write),
         .address    (d512_address),
         .write_data (d512_write_data),
diff -ruN a/rtl/css_ifft_stage.sv b/rtl/css_ifft_stage.sv
--- a/rtl/css_ifft_stage.sv	2026-12-22 00:02:29.025802124 +0000
+++ b/rtl/css_ifft_stage.sv	2026-12-22 00:03:02.439942407 +0000
@@ -5,7 +5,7 @@
 module css_ifft_stage #(
     parameter int DELAY_LOG2  = 1,
     parameter bit PLUS_J      = 1'b0,
-    // 0 keeps the delay in registers, 1 or 2 points per macro word
+    // 0 keeps the delay in registers, 2 puts two points in a macro word
     parameter int WORD_POINTS = 0
 ) (
     input  logic        clk,
@@ -110,33 +110,6 @@
         assign memory_write_data = '0;
     end
 
-    else if (WORD_POINTS == 1) begin : g_one_point
-        logic [31:0] write_data;
-        logic [7:0]  write_address;
-        logic [7:0]  read_address;
-        logic [31:0] read_data;
-        logic [9:0]  read_position;
-
-        // A point is written one edge after it arrives and read three
-        // edges before it leaves, which keeps the delay exact with a
-        // register on each side of the macro.
-        assign read_position = position + 10'd3;
-
-        always_ff @(posedge clk) begin
-            write_data <= delay_in;
-            write_address <= 8'(position[DELAY_LOG2 - 1:0]);
-            read_address <= 8'(read_position[DELAY_LOG2 - 1:0]);
-            read_data <= memory_read_data[31:0];
-        end
-
-        assign delay_out = read_data;
-        assign memory_write = 1'b1;
-        assign memory_read = 1'b1;
-        assign memory_address = write_address;
-        assign memory_read_address = read_address;
-        assign memory_write_data = {32'd0, write_data};
-    end
-
     else begin : g_two_points
         logic [31:0] hold;
         logic [63:0] word;
@@ -148,7 +121,8 @@
         logic [9:0]  read_position;
 
         // Words are written on odd positions and read on even ones, so a
-        // single-port macro alternates. The point pair of word w is
+        // single-port macro alternates, and each port of a register file
+        // works in every second cycle. The point pair of word w is
         // written at edge 2w + 3 and read at edge 2w + DELAY - 2.
         assign write_position = position - 10'd2;
         assign read_position = position + 10'd3 - 10'(DELAY);
diff -ruN a/rtl/css_ola.sv b/rtl/css_ola.sv
--- a/rtl/css_ola.sv	2026-12-22 00:02:29.025331754 +0000
+++ b/rtl/css_ola.sv	2026-12-22 00:02:39.663008509 +0000
@@ -5,6 +5,7 @@
 module css_ola (
     input  logic        clk,
     input  logic        srst_n,
+    input  logic        scan_mode,
     input  logic [31:0] in_lo,
     input  logic [31:0] in_hi,
     input  logic        in_valid,
@@ -116,6 +117,7 @@
     // tail memory
     css_ram_256x64 u_tail (
         .clk        (clk),
+        .scan_mode  (scan_mode),
         .enable     (mem_enable),
         .write      (mem_write),
         .address    (mem_address),
diff -ruN a/rtl/css_ram_128x64.sv b/rtl/css_ram_128x64.sv
--- a/rtl/css_ram_128x64.sv	2026-12-22 00:02:29.025886592 +0000
+++ b/rtl/css_ram_128x64.sv	2026-12-22 00:13:39.192879342 +0000
@@ -4,6 +4,7 @@
 
 module css_ram_128x64 (
     input  logic         clk,
+    input  logic         scan_mode,
     input  logic         enable,
     input  logic         write,
     input  logic [6:0]   address,
@@ -11,8 +12,19 @@
     output logic [63:0] read_data
 );
 
+    logic mem_clock;
+
+    // Drive enable straight from a register of the unit, because the
+    // gate's setup is timed to its own clock pin, ahead of the tree.
+    css_clock_gate u_clock_gate (
+        .clk         (clk),
+        .enable      (enable),
+        .test_enable (scan_mode),
+        .gclk        (mem_clock)
+    );
+
     fakeram7_128x64 u_mem (
-        .clk     (clk),
+        .clk     (mem_clock),
         .ce_in   (enable),
         .we_in   (write),
         .addr_in (address),
@@ -20,4 +32,9 @@
         .rd_out  (read_data)
     );
 
+    // The sampled gclk at a falling edge is still high when the rising
+    // edge before it reached the macro.
+    assert property (@(negedge clk) $past(enable) |-> mem_clock)
+        else $error("css_ram_128x64: access without a macro clock edge");
+
 endmodule
diff -ruN a/rtl/css_ram_256x128.sv b/rtl/css_ram_256x128.sv
--- a/rtl/css_ram_256x128.sv	2026-12-22 00:02:29.025926808 +0000
+++ b/rtl/css_ram_256x128.sv	2026-12-22 00:13:39.193553454 +0000
@@ -4,6 +4,7 @@
 
 module css_ram_256x128 (
     input  logic         clk,
+    input  logic         scan_mode,
     input  logic         enable,
     input  logic         write,
     input  logic [7:0]   address,
@@ -11,8 +12,19 @@
     output logic [127:0] read_data
 );
 
+    logic mem_clock;
+
+    // Drive enable straight from a register of the unit, because the
+    // gate's setup is timed to its own clock pin, ahead of the tree.
+    css_clock_gate u_clock_gate (
+        .clk         (clk),
+        .enable      (enable),
+        .test_enable (scan_mode),
+        .gclk        (mem_clock)
+    );
+
     fakeram_256x128 u_mem (
-        .clk     (clk),
+        .clk     (mem_clock),
         .ce_in   (enable),
         .we_in   (write),
         .addr_in (address),
@@ -20,4 +32,9 @@
         .rd_out  (read_data)
     );
 
+    // The sampled gclk at a falling edge is still high when the rising
+    // edge before it reached the macro.
+    assert property (@(negedge clk) $past(enable) |-> mem_clock)
+        else $error("css_ram_256x128: access without a macro clock edge");
+
 endmodule
diff -ruN a/rtl/css_ram_256x64.sv b/rtl/css_ram_256x64.sv
--- a/rtl/css_ram_256x64.sv	2026-12-22 00:02:29.025965801 +0000
+++ b/rtl/css_ram_256x64.sv	2026-12-22 00:13:39.193916293 +0000
@@ -4,6 +4,7 @@
 
 module css_ram_256x64 (
     input  logic         clk,
+    input  logic         scan_mode,
     input  logic         enable,
     input  logic         write,
     input  logic [7:0]   address,
@@ -11,8 +12,19 @@
     output logic [63:0] read_data
 );
 
+    logic mem_clock;
+
+    // Drive enable straight from a register of the unit, because the
+    // gate's setup is timed to its own clock pin, ahead of the tree.
+    css_clock_gate u_clock_gate (
+        .clk         (clk),
+        .enable      (enable),
+        .test_enable (scan_mode),
+        .gclk        (mem_clock)
+    );
+
     fakeram_256x64 u_mem (
-        .clk     (clk),
+        .clk     (mem_clock),
         .ce_in   (enable),
         .we_in   (write),
         .addr_in (address),
@@ -20,4 +32,9 @@
         .rd_out  (read_data)
     );
 
+    // The sampled gclk at a falling edge is still high when the rising
+    // edge before it reached the macro.
+    assert property (@(negedge clk) $past(enable) |-> mem_clock)
+        else $error("css_ram_256x64: access without a macro clock edge");
+
 endmodule
diff -ruN a/rtl/css_ram_64x28.sv b/rtl/css_ram_64x28.sv
--- a/rtl/css_ram_64x28.sv	2026-12-22 00:02:29.026006417 +0000
+++ b/rtl/css_ram_64x28.sv	2026-12-22 00:13:39.194222065 +0000
@@ -4,6 +4,7 @@
 
 module css_ram_64x28 (
     input  logic         clk,
+    input  logic         scan_mode,
     input  logic         enable,
     input  logic         write,
     input  logic [5:0]   address,
@@ -11,8 +12,19 @@
     output logic [27:0] read_data
 );
 
+    logic mem_clock;
+
+    // Drive enable straight from a register of the unit, because the
+    // gate's setup is timed to its own clock pin, ahead of the tree.
+    css_clock_gate u_clock_gate (
+        .clk         (clk),
+        .enable      (enable),
+        .test_enable (scan_mode),
+        .gclk        (mem_clock)
+    );
+
     fakeram7_64x28 u_mem (
-        .clk     (clk),
+        .clk     (mem_clock),
         .ce_in   (enable),
         .we_in   (write),
         .addr_in (address),
@@ -20,4 +32,9 @@
         .rd_out  (read_data)
     );
 
+    // The sampled gclk at a falling edge is still high when the rising
+    // edge before it reached the macro.
+    assert property (@(negedge clk) $past(enable) |-> mem_clock)
+        else $error("css_ram_64x28: access without a macro clock edge");
+
 endmodule
diff -ruN a/rtl/css_remap.sv b/rtl/css_remap.sv
--- a/rtl/css_remap.sv	2026-12-22 00:02:29.026139826 +0000
+++ b/rtl/css_remap.sv	2026-12-22 00:02:46.986395293 +0000
@@ -21,8 +21,8 @@
     output logic        tbl_ack,
     output logic [31:0] tbl_rdata,
 
-    output logic        rd_enable,
-    output logic        rd_bank,
+    output logic        rd_enable_next,
+    output logic        rd_bank_next,
     output logic [7:0]  rd_address,
 
     output logic        select_bank,
@@ -142,6 +142,7 @@
     logic [9:0]  source;
     logic        in_slot;
     logic [3:0]  taper;
+    logic        rd_bank;
     logic        s6_mute;
     logic        s6_first;
     logic [1:0]  s6_lane;
@@ -429,6 +430,7 @@
 
     css_ram_64x28 u_slots (
         .clk        (clk),
+        .scan_mode  (scan_mode),
         .enable     (slot_enable),
         .write      (slot_write),
         .address    (slot_address),
@@ -477,15 +479,18 @@
     // taper(d) / 32: 1, 3, 5, 7, then 8 from d = 4
     assign taper = (distance >= 10'd4) ? 4'd8 : {1'b0, distance[1:0], 1'b1};
 
+    // The store registers its bank enables itself, so it takes the read
+    // of the next cycle.
+    assign rd_enable_next = s5_valid;
+    assign rd_bank_next   = s5_parity;
+
     always_ff @(posedge clk) begin
         if (!srst_n) begin
-            rd_enable <= 1'b0;
-            s6_mute   <= 1'b1;
-            s6_first  <= 1'b0;
+            s6_mute  <= 1'b1;
+            s6_first <= 1'b0;
         end else begin
-            rd_enable <= s5_valid;
-            s6_mute   <= ~(s5_valid & s5_any & in_slot);
-            s6_first  <= s5_valid & s5_first;
+            s6_mute  <= ~(s5_valid & s5_any & in_slot);
+            s6_first <= s5_valid & s5_first;
         end
     end
 
diff -ruN a/rtl/css_rf_64x64.sv b/rtl/css_rf_64x64.sv
--- a/rtl/css_rf_64x64.sv	2026-12-22 00:02:29.026266223 +0000
+++ b/rtl/css_rf_64x64.sv	2026-12-22 00:13:39.194484536 +0000
@@ -4,6 +4,7 @@
 
 module css_rf_64x64 (
     input  logic        clk,
+    input  logic        scan_mode,
     input  logic        write,
     input  logic [5:0]  write_address,
     input  logic [63:0] write_data,
@@ -12,17 +13,44 @@
     output logic [63:0] read_data
 );
 
-    // both ports on clk; every bit of a write is written
+    logic write_clock;
+    logic read_clock;
+
+    // Drive write and read straight from registers of the unit, because
+    // each gate's setup is timed to its own clock pin, ahead of the tree.
+    css_clock_gate u_write_gate (
+        .clk         (clk),
+        .enable      (write),
+        .test_enable (scan_mode),
+        .gclk        (write_clock)
+    );
+
+    css_clock_gate u_read_gate (
+        .clk         (clk),
+        .enable      (read),
+        .test_enable (scan_mode),
+        .gclk        (read_clock)
+    );
+
+    // every bit of a write is written
     fakeregfile_64x64 u_mem (
-        .wclk      (clk),
+        .wclk      (write_clock),
         .wen_in    (write),
         .waddr_in  (write_address),
         .wdata_in  (write_data),
         .wmask_in  ({64{1'b1}}),
-        .rclk      (clk),
+        .rclk      (read_clock),
         .ren_in    (read),
         .raddr_in  (read_address),
         .rdata_out (read_data)
     );
 
+    // The sampled gclk at a falling edge is still high when the rising
+    // edge before it reached the macro.
+    assert property (@(negedge clk) $past(write) |-> write_clock)
+        else $error("css_rf_64x64: write without a write clock edge");
+
+    assert property (@(negedge clk) $past(read) |-> read_clock)
+        else $error("css_rf_64x64: read without a read clock edge");
+
 endmodule
diff -ruN a/rtl/css_store.sv b/rtl/css_store.sv
--- a/rtl/css_store.sv	2026-12-22 00:02:29.026387300 +0000
+++ b/rtl/css_store.sv	2026-12-22 00:11:33.028411487 +0000
@@ -5,12 +5,13 @@
 module css_store (
     input  logic         clk,
     input  logic         srst_n,
+    input  logic         scan_mode,
 
     input  logic [31:0]  wr_data,
     input  logic         wr_first,
 
-    input  logic         rd_enable,
-    input  logic         rd_bank,
+    input  logic         rd_enable_next,
+    input  logic         rd_bank_next,
     input  logic [7:0]   rd_address,
 
     output logic [127:0] bank0_data,
@@ -26,6 +27,7 @@
     logic [31:0]  lane_data [4];
     logic [127:0] write_data;
     logic [7:0]   write_address;
+    logic         write_next;
     logic         write_bank0;
     logic         write_bank1;
     logic         bank0_enable;
@@ -75,25 +77,31 @@
         end
     end
 
+    // The bank enables are registered, because each drives a macro clock
+    // gate. Writes and remap reads never meet in one bank, because the
+    // FFT fills one bank while the remap reads the other.
+    assign write_next = writing & (position[1:0] == 2'd3);
+
     always_ff @(posedge clk) begin
         if (!srst_n) begin
-            write_bank0 <= 1'b0;
-            write_bank1 <= 1'b0;
+            write_bank0  <= 1'b0;
+            write_bank1  <= 1'b0;
+            bank0_enable <= 1'b0;
+            bank1_enable <= 1'b0;
         end else begin
-            write_bank0 <= writing & (position[1:0] == 2'd3) & ~current_bank;
-            write_bank1 <= writing & (position[1:0] == 2'd3) & current_bank;
+            write_bank0  <= write_next & ~current_bank;
+            write_bank1  <= write_next & current_bank;
+            bank0_enable <= (write_next & ~current_bank) | (rd_enable_next & ~rd_bank_next);
+            bank1_enable <= (write_next & current_bank) | (rd_enable_next & rd_bank_next);
         end
     end
 
-    // Writes and remap reads never meet in one bank, because the FFT
-    // fills one bank while the remap reads the other.
-    assign bank0_enable  = write_bank0 | (rd_enable & ~rd_bank);
-    assign bank1_enable  = write_bank1 | (rd_enable & rd_bank);
     assign bank0_address = write_bank0 ? write_address : rd_address;
     assign bank1_address = write_bank1 ? write_address : rd_address;
 
     css_ram_256x128 u_bank0 (
         .clk        (clk),
+        .scan_mode  (scan_mode),
         .enable     (bank0_enable),
         .write      (write_bank0),
         .address    (bank0_address),
@@ -103,6 +111,7 @@
 
     css_ram_256x128 u_bank1 (
         .clk        (clk),
+        .scan_mode  (scan_mode),
         .enable     (bank1_enable),
         .write      (write_bank1),
         .address    (bank1_address),
