diff -ru a/rtl/bhangra_css.sv b/rtl/bhangra_css.sv
--- a/rtl/bhangra_css.sv	2026-12-22 09:35:55.940893826 +0000
+++ b/rtl/bhangra_css.sv	2026-12-22 09:35:56.083854358 +0000
@@ -65,6 +65,7 @@
     logic         weight_mute;
     logic [10:0]  weight_level;
     logic [1:0]   weight_rotation;
+    logic         weight_conjugate;
     logic         weight_first;
     logic         active_half;
     logic         armed;
@@ -223,6 +224,7 @@
         .weight_mute     (weight_mute),
         .weight_level    (weight_level),
         .weight_rotation (weight_rotation),
+        .weight_conjugate(weight_conjugate),
         .weight_first    (weight_first),
         .active_half     (active_half),
         .armed           (armed),
@@ -241,6 +243,7 @@
         .weight_mute     (weight_mute),
         .weight_level    (weight_level),
         .weight_rotation (weight_rotation),
+        .weight_conjugate(weight_conjugate),
         .weight_first    (weight_first),
         .ifft_data       (ifft_data),
         .ifft_first      (ifft_first)
diff -ru a/rtl/css_regs_core.sv b/rtl/css_regs_core.sv
--- a/rtl/css_regs_core.sv	2026-12-22 09:35:55.939617998 +0000
+++ b/rtl/css_regs_core.sv	2026-12-22 09:35:56.084322714 +0000
@@ -29,7 +29,7 @@
     input  logic [31:0] tbl_rdata
 );
 
-    localparam logic [31:0] ID_VALUE = {16'h4353, 8'h02, 8'(N_LOG2)};
+    localparam logic [31:0] ID_VALUE = {16'h4353, 8'h03, 8'(N_LOG2)};
 
     localparam logic [7:0] ADDR_ID      = 8'h00;
     localparam logic [7:0] ADDR_STATUS  = 8'h02;
@@ -55,8 +55,10 @@
     logic [4:0]  sticky_clear;
     logic [31:0] scratch;
 
-    // COMMIT (0x01) and the table words (0x40-0xBF) go to the remap
-    assign table_access = (access_addr == 8'h01) | (access_addr[7:6] == 2'b01) | (access_addr[7:6] == 2'b10);
+    // COMMIT (0x01), SLOT_MODE and ACTIVE_MODE (0x08, 0x09) and the table
+    // words (0x40-0xBF) go to the remap
+    assign table_access = (access_addr == 8'h01) | (access_addr[7:1] == 7'h04) | (access_addr[7:6] == 2'b01) |
+                          (access_addr[7:6] == 2'b10);
 
     // handshake
     always_ff @(posedge clk) begin
diff -ru a/rtl/css_remap.sv b/rtl/css_remap.sv
--- a/rtl/css_remap.sv	2026-12-22 09:35:55.939730439 +0000
+++ b/rtl/css_remap.sv	2026-12-22 09:35:56.088520482 +0000
@@ -30,6 +30,7 @@
     output logic        weight_mute,
     output logic [10:0] weight_level,
     output logic [1:0]  weight_rotation,
+    output logic        weight_conjugate,
     output logic        weight_first,
 
     output logic        active_half,
@@ -92,6 +93,13 @@
     logic [31:0] port_read_value;
     logic        commit_write;
     logic        commit_read;
+    logic        is_mode;
+    logic        mode_write;
+    logic        mode_value;
+
+    // inversion
+    logic [1:0]  invert;
+    logic        pass_invert;
 
     // search pipeline
     logic        remap_read;
@@ -140,6 +148,8 @@
     logic [9:0]  to_end;
     logic [9:0]  distance;
     logic [9:0]  source;
+    logic [9:0]  mirrored;
+    logic        phase_bit;
     logic        in_slot;
     logic [3:0]  taper;
     logic        s6_mute;
@@ -148,6 +158,7 @@
     logic [7:0]  s6_trim;
     logic [3:0]  s6_taper;
     logic [1:0]  s6_rotation;
+    logic        s6_conjugate;
 
     // ------------------------------------------------------------------
     // Bin counter
@@ -283,6 +294,7 @@
     assign is_slot_word    = (tbl_addr[7:5] == 3'b011);
     assign is_active_start = (tbl_addr[7:5] == 3'b100);
     assign is_active_word  = (tbl_addr[7:5] == 3'b101);
+    assign is_mode         = (tbl_addr[7:1] == 7'h04);
 
     assign port_half    = (is_slot_start | is_slot_word) ? ~active_half : active_half;
     assign commit_read  = ~tbl_we & is_commit;
@@ -344,7 +356,7 @@
             SOURCE_COMMIT: port_read_value[3:0] = {target_half, pending, armed, active_half};
             SOURCE_START:  port_read_value[9:0] = start_value[port_entry];
             SOURCE_WORD:   port_read_value = {enable[port_entry], 3'd0, slot_read_data};
-            default:       port_read_value = 32'd0;
+            default:       port_read_value = {31'd0, is_mode & mode_value};
         endcase
     end
 
@@ -375,6 +387,31 @@
     end
 
     // ------------------------------------------------------------------
+    // Inversion, one bit a half
+    // ------------------------------------------------------------------
+
+    // SLOT_MODE lands in the access's data cycle, before its acknowledge.
+    // tbl_addr and tbl_we are held by the table bus until then, and no
+    // switch can fall between the take and that cycle.
+    assign mode_write = (port_state == PORT_DATA) & tbl_we & (tbl_addr == 8'h08);
+    assign mode_value = tbl_addr[0] ? invert[active_half] : invert[~active_half];
+
+    always_ff @(posedge clk) begin
+        if (!srst_n) begin
+            invert <= 2'd0;
+        end else if (mode_write) begin
+            invert[~active_half] <= tbl_wdata[0];
+        end
+    end
+
+    // constant through a pass, so taken as its first bin enters s5
+    always_ff @(posedge clk) begin
+        if (s4_first) begin
+            pass_invert <= invert[active_half];
+        end
+    end
+
+    // ------------------------------------------------------------------
     // Slot search: compare, encode
     // ------------------------------------------------------------------
 
@@ -472,7 +509,9 @@
     assign to_end      = slot_end - s5_bin;
     assign in_slot     = (s5_from_start <= slot_span);
     assign distance    = (s5_from_start < to_end) ? s5_from_start : to_end;
-    assign source      = s5_bin + slot_offset;
+    assign mirrored    = slot_end + slot_offset - s5_from_start;
+    assign source      = pass_invert ? mirrored : s5_bin + slot_offset;
+    assign phase_bit   = pass_invert ? (s5_start[0] ^ slot_end[0] ^ slot_offset[0]) : slot_offset[0];
 
     // taper(d) / 32: 1, 3, 5, 7, then 8 from d = 4
     assign taper = (distance >= 10'd4) ? 4'd8 : {1'b0, distance[1:0], 1'b1};
@@ -495,7 +534,8 @@
         s6_lane     <= source[9:8];
         s6_trim     <= slot_trim;
         s6_taper    <= taper;
-        s6_rotation <= {s5_bin[1] ^ (slot_offset[0] & s5_parity), s5_bin[0]};
+        s6_rotation <= {s5_bin[1] ^ (phase_bit & s5_parity), s5_bin[0]};
+        s6_conjugate <= pass_invert;
     end
 
     // ------------------------------------------------------------------
@@ -517,6 +557,7 @@
         select_lane     <= s6_lane;
         weight_level    <= s6_trim * s6_taper;
         weight_rotation <= s6_rotation;
+        weight_conjugate <= s6_conjugate;
     end
 
     // ------------------------------------------------------------------
diff -ru a/rtl/css_weight.sv b/rtl/css_weight.sv
--- a/rtl/css_weight.sv	2026-12-22 09:35:55.940352543 +0000
+++ b/rtl/css_weight.sv	2026-12-22 09:35:56.085973595 +0000
@@ -13,6 +13,7 @@
     input  logic         weight_mute,
     input  logic [10:0]  weight_level,
     input  logic [1:0]   weight_rotation,
+    input  logic         weight_conjugate,
     input  logic         weight_first,
 
     output logic [31:0]  ifft_data,
@@ -26,6 +27,9 @@
     logic [1:0]         rotation_1;
     logic [1:0]         rotation_2;
     logic [1:0]         rotation_3;
+    logic               conjugate_1;
+    logic               conjugate_2;
+    logic               conjugate_3;
     logic               first_1;
     logic               first_2;
     logic               first_3;
@@ -71,6 +75,7 @@
         sample     <= weight_mute ? 32'd0 : lane_word;
         level      <= weight_level;
         rotation_1 <= weight_mute ? 2'd0 : weight_rotation;
+        conjugate_1 <= weight_mute ? 1'b0 : weight_conjugate;
     end
 
     // ------------------------------------------------------------------
@@ -94,6 +99,7 @@
         saved_sum_q   <= sum_q;
         saved_carry_q <= carry_q;
         rotation_2    <= rotation_1;
+        conjugate_2   <= conjugate_1;
     end
 
     assign total_i = saved_sum_i + saved_carry_i;
@@ -103,10 +109,11 @@
         scaled_i   <= 18'(total_i >>> 10);
         scaled_q   <= 18'(total_q >>> 10);
         rotation_3 <= rotation_2;
+        conjugate_3 <= conjugate_2;
     end
 
     // ------------------------------------------------------------------
-    // Rotation by (-j)^r
+    // Rotation by (-j)^r, of the conjugate in an inverted pass
     // ------------------------------------------------------------------
 
     assign weighted_i = sat16(scaled_i);
@@ -115,11 +122,15 @@
     assign negated_q  = negate(weighted_q);
 
     always_ff @(posedge clk) begin
-        case (rotation_3)
-            2'd0:    ifft_data <= {weighted_i, weighted_q};
-            2'd1:    ifft_data <= {weighted_q, negated_i};
-            2'd2:    ifft_data <= {negated_i, negated_q};
-            default: ifft_data <= {negated_q, weighted_i};
+        case ({conjugate_3, rotation_3})
+            3'd0:    ifft_data <= {weighted_i, weighted_q};
+            3'd1:    ifft_data <= {weighted_q, negated_i};
+            3'd2:    ifft_data <= {negated_i, negated_q};
+            3'd3:    ifft_data <= {negated_q, weighted_i};
+            3'd4:    ifft_data <= {weighted_i, negated_q};
+            3'd5:    ifft_data <= {negated_q, negated_i};
+            3'd6:    ifft_data <= {negated_i, weighted_q};
+            default: ifft_data <= {weighted_q, weighted_i};
         endcase
     end
 
