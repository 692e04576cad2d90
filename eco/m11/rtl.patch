diff -ruN a/rtl/css_fft.sv b/rtl/css_fft.sv
--- a/rtl/css_fft.sv	2026-12-22 03:44:06.934461398 +0000
+++ b/rtl/css_fft.sv	2026-12-22 03:53:10.584474005 +0000
@@ -35,6 +35,13 @@
         return N_LOG2 - 1 - $clog2(delay);
     endfunction
 
+    // The 64 line's count resets to the value that keeps its distance to
+    // the 128 line's, so the two lines of the shared file stay on opposite
+    // edges from reset on, as they do after a block start.
+    localparam int SHORT_GAP = stage_offset(stage_of(64)) - stage_offset(stage_of(128));
+    localparam int SHORT_RESET = ((-SHORT_GAP) % N + N) % N;
+    localparam bit SHORT_PARITY = 1'(SHORT_GAP % 2);
+
     // ------------------------------------------------------------------
     // stages
     // ------------------------------------------------------------------
@@ -49,8 +56,9 @@
 
     logic [63:0] d512_read_data;
     logic [63:0] d256_read_data;
-    logic [63:0] d128_read_data;
-    logic [63:0] d64_read_data;
+    logic [63:0] shared_read_data;
+    logic        stage_parity [N_LOG2];
+    logic        owner;
 
     assign stage_data[0] = in_data;
 
@@ -64,11 +72,15 @@
             .HALVE   (t != 0),
             .ROTATE  (t % 2 == 1),
             .TWIDDLE (t % 2 == 1 && t < N_LOG2 - 1),
-            .OFFSET  (stage_offset(t))
+            .OFFSET  (stage_offset(t)),
+            .PARITY_IN   (DELAY == 64),
+            .RESET_COUNT (DELAY == 64 ? SHORT_RESET : 0)
         ) u_stage (
             .clk              (clk),
             .srst_n           (srst_n),
             .first            (in_first),
+            .parity_in        (SHORT_PARITY ^ stage_parity[stage_of(128)]),
+            .parity           (stage_parity[t]),
             .in_data          (stage_data[t]),
             .out_data         (stage_data[t+1]),
             .mem_write        (mem_write[t]),
@@ -85,11 +97,8 @@
         else if (DELAY == 256) begin : g_d256
             assign mem_read_data[t] = d256_read_data;
         end
-        else if (DELAY == 128) begin : g_d128
-            assign mem_read_data[t] = d128_read_data;
-        end
-        else if (DELAY == 64) begin : g_d64
-            assign mem_read_data[t] = d64_read_data;
+        else if (DELAY == 128 || DELAY == 64) begin : g_shared
+            assign mem_read_data[t] = shared_read_data;
         end
         else begin : g_no_memory
             assign mem_read_data[t] = '0;
@@ -152,26 +161,27 @@
         .read_data  (d256_read_data)
     );
 
-    css_rf_64x64 u_d128 (
-        .clk           (clk),
-        .scan_mode     (scan_mode),
-        .write         (mem_write[STAGE_128]),
-        .write_address (mem_address[STAGE_128][5:0]),
-        .write_data    (mem_write_data[STAGE_128]),
-        .read          (mem_read[STAGE_128]),
-        .read_address  (mem_read_address[STAGE_128][5:0]),
-        .read_data     (d128_read_data)
-    );
-
-    css_rf_64x64 u_d64 (
-        .clk           (clk),
-        .scan_mode     (scan_mode),
-        .write         (mem_write[STAGE_64]),
-        .write_address (mem_address[STAGE_64][5:0]),
-        .write_data    (mem_write_data[STAGE_64]),
-        .read          (mem_read[STAGE_64]),
-        .read_address  (mem_read_address[STAGE_64][5:0]),
-        .read_data     (d64_read_data)
+    // One owner bit, the 128 line's parity, shares the file's ports. An
+    // owner of 1 gives the next edge to the 64 line.
+    assign owner = !stage_parity[STAGE_128];
+
+    css_rf_128x64 u_d128_64 (
+        .clk                (clk),
+        .srst_n             (srst_n),
+        .scan_mode          (scan_mode),
+        .write_owner        (owner),
+        .read_owner         (owner),
+        .d128_write         (mem_write[STAGE_128]),
+        .d128_write_address (mem_address[STAGE_128][5:0]),
+        .d128_write_data    (mem_write_data[STAGE_128]),
+        .d128_read          (mem_read[STAGE_128]),
+        .d128_read_address  (mem_read_address[STAGE_128][5:0]),
+        .d64_write          (mem_write[STAGE_64]),
+        .d64_write_address  (mem_address[STAGE_64][4:0]),
+        .d64_write_data     (mem_write_data[STAGE_64]),
+        .d64_read           (mem_read[STAGE_64]),
+        .d64_read_address   (mem_read_address[STAGE_64][4:0]),
+        .read_data          (shared_read_data)
     );
 
     // ------------------------------------------------------------------
diff -ruN a/rtl/css_fft_stage.sv b/rtl/css_fft_stage.sv
--- a/rtl/css_fft_stage.sv	2026-12-22 03:44:06.932996066 +0000
+++ b/rtl/css_fft_stage.sv	2026-12-22 03:53:10.583438527 +0000
@@ -8,11 +8,16 @@
     parameter bit HALVE   = 1'b1,
     parameter bit ROTATE  = 1'b0,
     parameter bit TWIDDLE = 1'b0,
-    parameter int OFFSET  = 0
+    parameter int OFFSET  = 0,
+    // a line that shares its register file takes the owner's parity
+    parameter bit PARITY_IN   = 1'b0,
+    parameter int RESET_COUNT = 0
 ) (
     input  logic        clk,
     input  logic        srst_n,
     input  logic        first,
+    input  logic        parity_in,
+    output logic        parity,
     input  logic [31:0] in_data,
     output logic [31:0] out_data,
     output logic        mem_write,
@@ -33,10 +38,11 @@
 
     logic [N_LOG2-1:0] count;
     logic [N_LOG2-1:0] position;
+    logic [N_LOG2-1:0] counted;
 
     always_ff @(posedge clk) begin
         if (!srst_n)
-            count <= '0;
+            count <= N_LOG2'(RESET_COUNT);
         else if (first)
             count <= N_LOG2'(NEXT);
         else
@@ -47,12 +53,23 @@
     // stages hold no point of the new block yet, so their registered count
     // is enough and in_first stays off their datapath.
     if (OFFSET == 0) begin : g_start
-        assign position = first ? '0 : count;
+        assign counted = first ? '0 : count;
     end
     else begin : g_counted
-        assign position = count;
+        assign counted = count;
     end
 
+    // The owner's parity keeps the two lines of a shared file on opposite
+    // edges even where their counts disagree after a scan shift.
+    if (PARITY_IN) begin : g_parity_in
+        assign position = {counted[N_LOG2-1:1], parity_in};
+    end
+    else begin : g_parity_own
+        assign position = counted;
+    end
+
+    assign parity = position[0];
+
     // ------------------------------------------------------------------
     // butterfly
     // ------------------------------------------------------------------
@@ -168,10 +185,6 @@
                 hold <= w;
             if (position[0])
                 word <= {w, hold};
-            if (position[0])
-                read_point <= mem_read_data[31:0];
-            else
-                read_point <= mem_read_data[63:32];
         end
 
         assign delayed = read_point;
@@ -187,20 +200,20 @@
 
             // Write word k at the edge after it is complete, and read it
             // at position 2k + DELAY - 2 so that the low point leaves at
-            // 2k + DELAY. Each port works in every second cycle.
-            logic                 write_enable;
-            logic                 read_enable;
+            // 2k + DELAY. The other line of the shared file takes the
+            // edges between, so the high point is kept at the first edge
+            // after the read. The file's wrapper registers the requests.
+            logic [31:0]          read_high;
             logic [WORD_BITS-1:0] write_address;
             logic [WORD_BITS-1:0] read_address;
 
             always_ff @(posedge clk) begin
-                if (!srst_n) begin
-                    write_enable <= 1'b0;
-                    read_enable <= 1'b0;
+                if (position[0]) begin
+                    read_point <= mem_read_data[31:0];
+                    read_high <= mem_read_data[63:32];
                 end
                 else begin
-                    write_enable <= position[0];
-                    read_enable <= position[0];
+                    read_point <= read_high;
                 end
             end
 
@@ -209,9 +222,9 @@
                 read_address <= half_position + WORD_BITS'(2);
             end
 
-            assign mem_write = write_enable;
+            assign mem_write = position[0];
             assign mem_address = 8'(write_address);
-            assign mem_read = read_enable;
+            assign mem_read = position[0];
             assign mem_read_address = 8'(read_address);
 
         end
@@ -224,6 +237,13 @@
             logic [WORD_BITS-1:0] address;
 
             always_ff @(posedge clk) begin
+                if (position[0])
+                    read_point <= mem_read_data[31:0];
+                else
+                    read_point <= mem_read_data[63:32];
+            end
+
+            always_ff @(posedge clk) begin
                 if (!srst_n)
                     write_enable <= 1'b0;
                 else
diff -ruN a/rtl/css_ifft.sv b/rtl/css_ifft.sv
--- a/rtl/css_ifft.sv	2026-12-22 03:44:06.933114096 +0000
+++ b/rtl/css_ifft.sv	2026-12-22 03:53:10.583509820 +0000
@@ -198,7 +198,7 @@
     logic        d64_read;
     logic [7:0]  d64_address;
     logic [63:0] d64_write_data;
-    logic [63:0] d64_read_data;
+    logic [63:0] shared_read_data;
 
     css_ifft_rotate #(
         .KIND          (0),
@@ -230,7 +230,8 @@
     css_ifft_stage #(
         .DELAY_LOG2  (6),
         .PLUS_J      (1'b0),
-        .WORD_POINTS (2)
+        .WORD_POINTS (2),
+        .SHARED      (2)
     ) u_stage_6 (
         .clk                 (clk),
         .position            (position_6),
@@ -241,18 +242,7 @@
         .memory_address      (d64_address),
         .memory_read_address (),
         .memory_write_data   (d64_write_data),
-        .memory_read_data    (d64_read_data)
-    );
-
-    css_rf_64x64 u_d64 (
-        .clk           (clk),
-        .scan_mode     (scan_mode),
-        .write         (d64_write),
-        .write_address (d64_address[5:0]),
-        .write_data    (d64_write_data),
-        .read          (d64_read),
-        .read_address  (d64_address[5:0]),
-        .read_data     (d64_read_data)
+        .memory_read_data    (shared_read_data)
     );
 
     // stage pair 4, distances 64 and 128
@@ -263,7 +253,6 @@
     logic        d128_read;
     logic [7:0]  d128_address;
     logic [63:0] d128_write_data;
-    logic [63:0] d128_read_data;
     logic        d256_write;
     logic [7:0]  d256_address;
     logic [63:0] d256_write_data;
@@ -282,10 +271,11 @@
     css_ifft_stage #(
         .DELAY_LOG2  (7),
         .PLUS_J      (1'b1),
-        .WORD_POINTS (2)
+        .WORD_POINTS (2),
+        .SHARED      (1)
     ) u_stage_7 (
         .clk                 (clk),
-        .position            (position_7),
+        .position            ({position_7[9:1], position_6[0]}),
         .in_data             (rotated_3),
         .out_data            (data_7),
         .memory_write        (d128_write),
@@ -293,18 +283,35 @@
         .memory_address      (d128_address),
         .memory_read_address (),
         .memory_write_data   (d128_write_data),
-        .memory_read_data    (d128_read_data)
+        .memory_read_data    (shared_read_data)
     );
 
-    css_rf_64x64 u_d128 (
-        .clk           (clk),
-        .scan_mode     (scan_mode),
-        .write         (d128_write),
-        .write_address (d128_address[5:0]),
-        .write_data    (d128_write_data),
-        .read          (d128_read),
-        .read_address  (d128_address[5:0]),
-        .read_data     (d128_read_data)
+    // The two lines' positions differ by 68, so the 128 line takes its
+    // parity from the 64 line's, and one owner bit shares the file. The
+    // 64 line writes and reads one edge earlier than the 128 line, and an
+    // owner of 1 gives the next write to the 64 line and the next read to
+    // the 128 line.
+    logic owner;
+
+    assign owner = position_6[0];
+
+    css_rf_128x64 u_d128_64 (
+        .clk                (clk),
+        .srst_n             (srst_n),
+        .scan_mode          (scan_mode),
+        .write_owner        (owner),
+        .read_owner         (!owner),
+        .d128_write         (d128_write),
+        .d128_write_address (d128_address[5:0]),
+        .d128_write_data    (d128_write_data),
+        .d128_read          (d128_read),
+        .d128_read_address  (d128_address[5:0]),
+        .d64_write          (d64_write),
+        .d64_write_address  (d64_address[4:0]),
+        .d64_write_data     (d64_write_data),
+        .d64_read           (d64_read),
+        .d64_read_address   (d64_address[4:0]),
+        .read_data          (shared_read_data)
     );
 
     css_ifft_stage #(
diff -ruN a/rtl/css_ifft_stage.sv b/rtl/css_ifft_stage.sv
--- a/rtl/css_ifft_stage.sv	2026-12-22 03:44:06.933189568 +0000
+++ b/rtl/css_ifft_stage.sv	2026-12-22 03:53:10.583567949 +0000
@@ -6,7 +6,9 @@
     parameter int DELAY_LOG2  = 1,
     parameter bit PLUS_J      = 1'b0,
     // 0 keeps the delay in registers, 2 puts two points in a macro word
-    parameter int WORD_POINTS = 0
+    parameter int WORD_POINTS = 0,
+    // 1 and 2 share a register file, 2 on the edges one earlier
+    parameter int SHARED      = 0
 ) (
     input  logic        clk,
     input  logic [9:0]  position,
@@ -110,7 +112,7 @@
         assign memory_write_data = '0;
     end
 
-    else begin : g_two_points
+    else if (SHARED == 0) begin : g_two_points
         logic [31:0] hold;
         logic [63:0] word;
         logic        write;
@@ -152,6 +154,83 @@
         assign memory_address = address;
         assign memory_read_address = address;
         assign memory_write_data = word;
+    end
+
+    else begin : g_shared
+        logic [31:0] hold;
+        logic [63:0] word;
+        logic [7:0]  address;
+        logic [31:0] read_data;
+
+        always_ff @(posedge clk) begin
+            if (!position[0])
+                hold <= delay_in;
+            if (position[0])
+                word <= {hold, delay_in};
+        end
+
+        // The other line of the file reads on the edges between, so each
+        // word read is kept at the first edge after its read.
+        if (SHARED == 1) begin : g_keep
+            logic [9:0]  write_position;
+            logic [9:0]  read_position;
+            logic [31:0] read_low;
+
+            // word w written at edge 2w + 3 and read at edge 2w + DELAY - 2
+            assign write_position = position - 10'd2;
+            assign read_position = position + 10'd3 - 10'(DELAY);
+
+            always_ff @(posedge clk) begin
+                if (position[0])
+                    address <= 8'(read_position[DELAY_LOG2 - 1:1]);
+                else
+                    address <= 8'(write_position[DELAY_LOG2 - 1:1]);
+
+                if (position[0]) begin
+                    read_data <= memory_read_data[63:32];
+                    read_low <= memory_read_data[31:0];
+                end
+                else begin
+                    read_data <= read_low;
+                end
+            end
+
+            assign memory_write = !position[0];
+            assign memory_read = position[0];
+        end
+
+        else begin : g_early
+            logic [9:0]  read_position;
+            logic [63:0] read_word;
+
+            // Word w is written at edge 2w + 2 from the completed word and
+            // read at edge 2w + DELAY - 3, one edge earlier than the other
+            // line's, so the delay stays DELAY without a staging register.
+            assign read_position = position + 10'd4 - 10'(DELAY);
+
+            always_ff @(posedge clk) begin
+                if (position[0])
+                    address <= 8'(position[DELAY_LOG2 - 1:1]);
+                else
+                    address <= 8'(read_position[DELAY_LOG2 - 1:1]);
+
+                if (!position[0])
+                    read_word <= memory_read_data;
+
+                if (position[0])
+                    read_data <= read_word[63:32];
+                else
+                    read_data <= read_word[31:0];
+            end
+
+            assign memory_write = position[0];
+            assign memory_read = !position[0];
+        end
+
+        assign delay_out = read_data;
+        assign memory_address = address;
+        assign memory_read_address = address;
+        assign memory_write_data = word;
     end
 
 endmodule
diff -ruN a/rtl/css_rf_128x64.sv b/rtl/css_rf_128x64.sv
--- a/rtl/css_rf_128x64.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/css_rf_128x64.sv	2026-12-22 03:53:10.583282004 +0000
@@ -0,0 +1,128 @@
+// ------------------------------------------------------------------
+// css_rf_128x64.sv   shared fakeregfile_128x64 of two delay lines
+// ------------------------------------------------------------------
+
+module css_rf_128x64 (
+    input  logic        clk,
+    input  logic        srst_n,
+    input  logic        scan_mode,
+    input  logic        write_owner,
+    input  logic        read_owner,
+
+    input  logic        d128_write,
+    input  logic [5:0]  d128_write_address,
+    input  logic [63:0] d128_write_data,
+    input  logic        d128_read,
+    input  logic [5:0]  d128_read_address,
+
+    input  logic        d64_write,
+    input  logic [4:0]  d64_write_address,
+    input  logic [63:0] d64_write_data,
+    input  logic        d64_read,
+    input  logic [4:0]  d64_read_address,
+
+    output logic [63:0] read_data
+);
+
+    // ------------------------------------------------------------------
+    // port enables and owners
+    // ------------------------------------------------------------------
+
+    // An owner of 1 gives the next edge to the 64 line. Each enable is
+    // registered once after that choice and drives both the gate and the
+    // macro, because the gate's setup is timed to its early clock pin.
+    logic write;
+    logic read;
+    logic write_d64;
+    logic read_d64;
+
+    always_ff @(posedge clk) begin
+        if (!srst_n) begin
+            write <= 1'b0;
+            read <= 1'b0;
+        end
+        else begin
+            write <= write_owner ? d64_write : d128_write;
+            read <= read_owner ? d64_read : d128_read;
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        write_d64 <= write_owner;
+        read_d64 <= read_owner;
+    end
+
+    // u_d128 in words 0 to 63, u_d64 in words 64 to 95
+    logic [6:0]  write_address;
+    logic [63:0] write_data;
+    logic [6:0]  read_address;
+
+    assign write_address = write_d64 ? {2'b10, d64_write_address} : {1'b0, d128_write_address};
+    assign write_data = write_d64 ? d64_write_data : d128_write_data;
+    assign read_address = read_d64 ? {2'b10, d64_read_address} : {1'b0, d128_read_address};
+
+    // ------------------------------------------------------------------
+    // clock gates and macro
+    // ------------------------------------------------------------------
+
+    logic write_clock;
+    logic read_clock;
+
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
+    fakeregfile_128x64 u_mem (
+        .wclk      (write_clock),
+        .wen_in    (write),
+        .waddr_in  (write_address),
+        .wdata_in  (write_data),
+        .wmask_in  ({64{1'b1}}),
+        .rclk      (read_clock),
+        .ren_in    (read),
+        .raddr_in  (read_address),
+        .rdata_out (read_data)
+    );
+
+    // ------------------------------------------------------------------
+    // checks
+    // ------------------------------------------------------------------
+
+    // The sampled gclk at a falling edge is still high when the rising
+    // edge before it reached the macro.
+    assert property (@(negedge clk) $past(write) |-> write_clock)
+        else $error("css_rf_128x64: write without a write clock edge");
+
+    assert property (@(negedge clk) $past(read) |-> read_clock)
+        else $error("css_rf_128x64: read without a read clock edge");
+
+    // Off while srst_n is low, or unknown at power-up before the
+    // synchronizer's first edges, when the lines' counts are unknown too.
+    assert property (@(posedge clk) disable iff (srst_n !== 1'b1) !(d128_write && d64_write))
+        else $error("css_rf_128x64: write port asked for by both lines");
+
+    assert property (@(posedge clk) disable iff (srst_n !== 1'b1) !(d128_read && d64_read))
+        else $error("css_rf_128x64: read port asked for by both lines");
+
+    // An owner that picks the line without a request would drop the
+    // other line's access without a lost clock edge.
+    assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
+                     !(write_owner ? d128_write : d64_write))
+        else $error("css_rf_128x64: write request of a line that does not own the port");
+
+    assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
+                     !(read_owner ? d128_read : d64_read))
+        else $error("css_rf_128x64: read request of a line that does not own the port");
+
+endmodule
diff -ruN a/rtl/css_rf_64x64.sv b/rtl/css_rf_64x64.sv
--- a/rtl/css_rf_64x64.sv	2026-12-22 03:44:06.933688912 +0000
+++ b/rtl/css_rf_64x64.sv	1970-01-01 00:00:00.000000000 +0000
@@ -1,56 +0,0 @@
-// ------------------------------------------------------------------
-// css_rf_64x64.sv   wrapper of the fakeregfile_64x64 macro
-// ------------------------------------------------------------------
-
-module css_rf_64x64 (
-    input  logic        clk,
-    input  logic        scan_mode,
-    input  logic        write,
-    input  logic [5:0]  write_address,
-    input  logic [63:0] write_data,
-    input  logic        read,
-    input  logic [5:0]  read_address,
-    output logic [63:0] read_data
-);
-
-    logic write_clock;
-    logic read_clock;
-
-    // Drive write and read straight from registers of the unit, because
-    // each gate's setup is timed to its own clock pin, ahead of the tree.
-    css_clock_gate u_write_gate (
-        .clk         (clk),
-        .enable      (write),
-        .test_enable (scan_mode),
-        .gclk        (write_clock)
-    );
-
-    css_clock_gate u_read_gate (
-        .clk         (clk),
-        .enable      (read),
-        .test_enable (scan_mode),
-        .gclk        (read_clock)
-    );
-
-    // every bit of a write is written
-    fakeregfile_64x64 u_mem (
-        .wclk      (write_clock),
-        .wen_in    (write),
-        .waddr_in  (write_address),
-        .wdata_in  (write_data),
-        .wmask_in  ({64{1'b1}}),
-        .rclk      (read_clock),
-        .ren_in    (read),
-        .raddr_in  (read_address),
-        .rdata_out (read_data)
-    );
-
-    // The sampled gclk at a falling edge is still high when the rising
-    // edge before it reached the macro.
-    assert property (@(negedge clk) $past(write) |-> write_clock)
-        else $error("css_rf_64x64: write without a write clock edge");
-
-    assert property (@(negedge clk) $past(read) |-> read_clock)
-        else $error("css_rf_64x64: read without a read clock edge");
-
-endmodule
