--- a/tb/bhangra_css_tb.sv
+++ b/tb/bhangra_css_tb.sv
@@ -4,6 +4,7 @@
 `timescale 1ns/100fs
 
 // REVISION 3 adds STATUS.CLIP and ID.VERSION 0x02, and 1 or 2 give the base bench.
+// REVISION 4 adds SLOT_MODE, ACTIVE_MODE and ID.VERSION 0x03.
 `ifndef REVISION
 `define REVISION 1
 `endif
@@ -53,8 +54,11 @@
   localparam logic [7:0] ADDR_SLOT_WORD    = 8'h60;
   localparam logic [7:0] ADDR_ACTIVE_START = 8'h80;
   localparam logic [7:0] ADDR_ACTIVE_WORD  = 8'hA0;
+  localparam logic [7:0] ADDR_SLOT_MODE    = 8'h08;
+  localparam logic [7:0] ADDR_ACTIVE_MODE  = 8'h09;
 
-  localparam logic [31:0] ID_VALUE   = (REVISION >= 3) ? 32'h4353_020A : 32'h4353_010A;
+  localparam logic [31:0] ID_VALUE   = (REVISION >= 4) ? 32'h4353_030A :
+                                       (REVISION >= 3) ? 32'h4353_020A : 32'h4353_010A;
   localparam logic [31:0] START_MASK = 32'h0000_03FF;
   localparam logic [31:0] WORD_MASK  = 32'h8FFF_FFFF;
   localparam logic [31:0] ALL_BITS   = 32'hFFFF_FFFF;
@@ -146,6 +150,7 @@
   logic [24:0] expect_mem [0:REGIONS*REGION_LINES-1];
   logic [32:0] table_mem  [0:REGIONS*TABLE_SLOTS*64-1];
   logic [2:0]  clip_mem   [0:REGIONS*REGION_LINES-1];
+  logic [32:0] mode_mem   [0:REGIONS*TABLE_SLOTS-1];
 
   // schedule as the bench sees it
   longint cycle;
@@ -477,6 +482,7 @@
         end
         compare_sample(block, position / 2);
         follow_clip(block, position / 2);
+        follow_tone(block, position / 2);
         follow_rate(block, position / 2);
         follow_peak();
       end
@@ -2405,6 +2411,366 @@
   endtask
 
   // ================================================================
+  // Revision 4: inverted halves
+  // ================================================================
+
+  localparam real PI              = 3.141592653589793;
+  localparam real TONE_SOURCE_BIN = 331.37;
+  localparam real TONE_FLOOR_DB   = 55.0;
+  localparam real TONE_ASIDE_DB   = 20.0;
+
+  task automatic load_modes(input int region, input string name, input int tables);
+    int missing;
+    for (int k = 0; k < TABLE_SLOTS; k++) begin
+      mode_mem[region * TABLE_SLOTS + k] = 33'h1_0000_0000;
+    end
+    missing = 0;
+    for (int k = 0; k < tables; k++) begin
+      $readmemh($sformatf("tests/cases/%s/mode%0d.hex", name, k), mode_mem, region * TABLE_SLOTS + k,
+                region * TABLE_SLOTS + k);
+      missing = missing + int'(mode_mem[region * TABLE_SLOTS + k][32]);
+    end
+    if (missing != 0) begin
+      fail($sformatf("case %s: %0d of %0d mode files missing", name, missing, tables));
+    end
+    else begin
+      pass($sformatf("case %s: SLOT_MODE of %0d tables loaded", name, tables));
+    end
+  endtask
+
+  function automatic logic [31:0] table_mode(input int region, input int index);
+    return mode_mem[region * TABLE_SLOTS + index][31:0];
+  endfunction
+
+  // D = START + END + OFFSET of an entry, modulo N
+  function automatic int table_mirror(input int region, input int index, input int entry);
+    logic [31:0] word;
+    word = table_word(region, index, entry);
+    return int'((table_start(region, index, entry) & START_MASK) + word[9:0] + word[19:10]) % BLOCK;
+  endfunction
+
+  task automatic expect_modes(input logic [31:0] staged, input logic [31:0] active, input string what);
+    reg_expect(ADDR_SLOT_MODE, ALL_BITS, staged, {what, ", SLOT_MODE"});
+    reg_expect(ADDR_ACTIVE_MODE, ALL_BITS, active, {what, ", ACTIVE_MODE"});
+  endtask
+
+  // A part that follows another run starts from rst_n alone, which clears
+  // INVERT and every ENABLE of both halves.
+  task automatic start_part(input bit after_run, input string what);
+    if (after_run) begin
+      pulse_rst(10);
+      forget_schedule();
+      wait_reg_cycles(4);
+    end
+    else begin
+      power_up();
+    end
+    note($sformatf("revision 4 part: %s", what));
+    expect_modes(32'h0, 32'h0, "INVERT of both halves cleared by rst_n");
+  endtask
+
+  // ----------------------------------------------------------------
+  // Moved tone, fitted as in the reference model
+  // ----------------------------------------------------------------
+
+  bit  tone_on;
+  int  tone_from;
+  int  tone_to;
+  real tone_bins [2];
+  real tone_cross_re [2];
+  real tone_cross_im [2];
+  real tone_power;
+  int  tone_samples;
+
+  // The reference tone is delayed by N/4 and fitted with one complex gain
+  // over the blocks, so the slot's delay and phase drop out.
+  function automatic void follow_tone(input int block, input int sample);
+    real t;
+    real angle;
+    real re;
+    real im;
+    if (!tone_on || block < tone_from || block > tone_to) begin
+      return;
+    end
+    re = real'($signed(out_i));
+    im = real'($signed(out_q));
+    t = real'(512 * block + sample - 256);
+    for (int k = 0; k < 2; k++) begin
+      angle = 2.0 * PI * tone_bins[k] * t / 1024.0;
+      tone_cross_re[k] = tone_cross_re[k] + re * $cos(angle) + im * $sin(angle);
+      tone_cross_im[k] = tone_cross_im[k] + im * $cos(angle) - re * $sin(angle);
+    end
+    tone_power = tone_power + re * re + im * im;
+    tone_samples = tone_samples + 1;
+  endfunction
+
+  function automatic real tone_db(input int k);
+    real signal;
+    real error;
+    signal = (tone_cross_re[k] * tone_cross_re[k] + tone_cross_im[k] * tone_cross_im[k]) / real'(tone_samples);
+    error = tone_power - signal;
+    if (error <= 0.0) begin
+      return 200.0;
+    end
+    return 10.0 * $log10(signal / error);
+  endfunction
+
+  // ----------------------------------------------------------------
+  // Parts
+  // ----------------------------------------------------------------
+
+  // The r1 tone through the r1 slot of an inverted half must land at
+  // D - 331.37 and nowhere near 331.37 - OFFSET, where a plain half puts it.
+  task automatic run_invert_tone(input bit after_run);
+    logic [31:0] data;
+    logic [31:0] word;
+    int          entry;
+    bit          matched;
+    real         mirrored;
+    real         straight;
+    load_case(0, "invert_tone", 10, 1);
+    load_modes(0, "invert_tone", 1);
+    start_part(after_run, "tone through an inverted slot");
+    load_table(0, 0, 1'b1);
+    reg_write(ADDR_SLOT_MODE, table_mode(0, 0));
+    commit(1);
+    clear_stream(0);
+    feed(0, 10, 0, 0);
+    expect_file(0, 10, 0, 0, "invert_tone");
+
+    entry = first_enabled(0, 0);
+    word = table_word(0, 0, entry);
+    tone_bins[0] = real'(table_mirror(0, 0, entry)) - TONE_SOURCE_BIN;
+    if (tone_bins[0] < 0.0) begin
+      tone_bins[0] = tone_bins[0] + real'(BLOCK);
+    end
+    tone_bins[1] = TONE_SOURCE_BIN - real'(word[19:10]);
+    for (int k = 0; k < 2; k++) begin
+      tone_cross_re[k] = 0.0;
+      tone_cross_im[k] = 0.0;
+    end
+    tone_power = 0.0;
+    tone_samples = 0;
+    tone_from = 2;
+    tone_to = 9;
+    tone_on = 1'b1;
+
+    start_schedule();
+    reg_read(ADDR_ACTIVE_MODE, data, held_timeout());
+    check_held("read of ACTIVE_MODE after the first strobe", s0, 2590);
+    matched = register_matches("ACTIVE_MODE after the first switch", ADDR_ACTIVE_MODE, data, ALL_BITS,
+                               table_mode(0, 0), 1'b0);
+    wait_block_done(9);
+    tone_on = 1'b0;
+    end_segment("invert_tone");
+
+    mirrored = tone_db(0);
+    straight = tone_db(1);
+    note($sformatf("tone over output blocks 2 to 9: %0.1f dB at bin %0.2f, %0.1f dB at bin %0.2f",
+                   mirrored, tone_bins[0], straight, tone_bins[1]));
+    if (tone_samples == 8 * 512 && mirrored >= TONE_FLOOR_DB && straight < TONE_ASIDE_DB) begin
+      pass($sformatf("inverted slot moved the tone to bin %0.2f at %0.1f dB", tone_bins[0], mirrored));
+    end
+    else begin
+      fail($sformatf("tone at bin %0.2f %0.1f dB (at least %0.1f), at bin %0.2f %0.1f dB (below %0.1f), %0d samples",
+                     tone_bins[0], mirrored, TONE_FLOOR_DB, tone_bins[1], straight, TONE_ASIDE_DB, tone_samples));
+    end
+  endtask
+
+  // Sub-band through 32 inverted slots, with bursts that saturate Q' of
+  // one bin to -32,768 at r = 2 and 3. The bursts also saturate the
+  // output, so CLIP must be set.
+  task automatic run_invert_wide(input bit after_run);
+    load_case(1, "invert_wide", 10, 1);
+    load_modes(1, "invert_wide", 1);
+    load_clips(1, "invert_wide", 10);
+    start_part(after_run, "sub-band through an inverted half with Q' at -32768");
+    load_table(1, 0, 1'b1);
+    reg_write(ADDR_SLOT_MODE, table_mode(1, 0));
+    expect_modes(table_mode(1, 0), 32'h0, "staged half inverted");
+    commit(1);
+    clear_stream(1);
+    feed(0, 10, 1, 0);
+    expect_file(0, 10, 1, 0, "invert_wide");
+    expect_clips(0, 10, 1, 0);
+    start_schedule();
+    wait_block_done(9);
+    end_segment("invert_wide");
+    expect_status(STATUS_CLIP, STATUS_CLIP, "CLIP set by the bursts", 1'b1);
+  endtask
+
+  // Both halves hold the same four slots and only INVERT differs, so the
+  // output must change on the switched block alone.
+  task automatic run_invert_commit(input bit after_run);
+    logic [31:0] data;
+    bit          matched;
+    load_case(0, "invert_commit", 6, 2);
+    load_modes(0, "invert_commit", 2);
+    start_part(after_run, "commit that changes INVERT alone");
+    load_table(0, 0, 1'b1);
+    reg_write(ADDR_SLOT_MODE, table_mode(0, 0));
+    commit(1);
+    clear_stream(0);
+    feed(0, 6, 0, 0);
+    expect_file(0, 2, 0, 0, "invert_commit, plain half");
+    expect_file(2, 1, 0, 2, "invert_commit, switched block");
+    expect_file(3, 3, 0, 3, "invert_commit, inverted half");
+    start_schedule();
+
+    // the same slots and INVERT into half 0, armed for the strobe at M = 4
+    reg_read(ADDR_ACTIVE_MODE, data, held_timeout());
+    check_held("read of ACTIVE_MODE after the first strobe", s0, 2590);
+    matched = register_matches("ACTIVE_MODE of the plain half", ADDR_ACTIVE_MODE, data, ALL_BITS,
+                               table_mode(0, 0), 1'b0);
+    load_table(0, 1, 1'b1);
+    reg_write(ADDR_SLOT_MODE, table_mode(0, 1));
+    expect_modes(table_mode(0, 1), table_mode(0, 0), "inverted half staged");
+    commit(0);
+    if (cycle > s0 + 4 * BLOCK - 200) begin
+      fail($sformatf("inverted half written too late for the strobe at M = 4 (S0 + %0d)", cycle - s0));
+    end
+    strobe_on_grid(4);
+    wait_grid(4, 700);
+    expect_modes(table_mode(0, 0), table_mode(0, 1), "after the switch");
+    check_table(0, 1, 1'b1, 1'b1, "active slots after the switch");
+    wait_block_done(5);
+    end_segment("invert_commit");
+  endtask
+
+  // The neighbours of SLOT_MODE and ACTIVE_MODE are no table accesses,
+  // so they must be answered while a switch is pending.
+  task automatic expect_unmapped_prompt(input logic [7:0] addr, input longint strobe, input int boundary);
+    logic [31:0] data;
+    bit          matched;
+    reg_write(addr, ALL_BITS);
+    check_prompt($sformatf("write of unmapped 0x%02h while a switch is pending", addr), strobe, boundary);
+    reg_read(addr, data);
+    check_prompt($sformatf("read of unmapped 0x%02h while a switch is pending", addr), strobe, boundary);
+    matched = register_matches($sformatf("unmapped 0x%02h while a switch is pending", addr), addr, data, ALL_BITS,
+                               32'h0, 1'b0);
+  endtask
+
+  // SLOT_MODE and ACTIVE_MODE through commits, held accesses and both
+  // resets, on a zero stream
+  task automatic run_invert_registers(input bit after_run);
+    logic [31:0] data;
+    bit          matched;
+    int          next;
+    start_part(after_run, "SLOT_MODE and ACTIVE_MODE");
+
+    // bit 0 alone, ACTIVE_MODE read-only, neighbours unmapped
+    reg_write(ADDR_SLOT_MODE, ALL_BITS);
+    expect_modes(32'h1, 32'h0, "all ones written to SLOT_MODE");
+    reg_write(ADDR_SLOT_MODE, 32'hFFFF_FFFE);
+    expect_modes(32'h0, 32'h0, "bits 31:1 written to SLOT_MODE");
+
+    // Each write of ACTIVE_MODE carries the other value of the staged
+    // bit, so that a write landing in SLOT_MODE shows in the read back.
+    reg_write(ADDR_ACTIVE_MODE, ALL_BITS);
+    expect_modes(32'h0, 32'h0, "all ones written to ACTIVE_MODE");
+    reg_write(ADDR_SLOT_MODE, 32'h1);
+    reg_write(ADDR_ACTIVE_MODE, 32'h0);
+    expect_modes(32'h1, 32'h0, "zero written to ACTIVE_MODE");
+    reg_write(8'h07, ALL_BITS);
+    reg_write(8'h0A, ALL_BITS);
+    reg_expect(8'h07, ALL_BITS, 32'h0, "unmapped 0x07 below SLOT_MODE");
+    reg_expect(8'h0A, ALL_BITS, 32'h0, "unmapped 0x0A above ACTIVE_MODE");
+    expect_modes(32'h1, 32'h0, "after writes of 0x07 and 0x0A");
+
+    // a write while armed is part of the committed half
+    reg_write(ADDR_SLOT_MODE, 32'h0);
+    commit(1);
+    reg_write(ADDR_SLOT_MODE, 32'h1);
+    expect_commit(COMMIT_ARMED | COMMIT_TARGET, "commit of half 1 armed");
+    clear_stream(0);
+    expect_zero(0, 6);
+    start_schedule();
+    expect_unmapped_prompt(8'h07, s0, 2590);
+    expect_unmapped_prompt(8'h0A, s0, 2590);
+
+    // Held over the first switch, the write must land in half 0, which
+    // is the staged half only after the boundary.
+    reg_write(ADDR_SLOT_MODE, 32'h1, 1'b0, held_timeout());
+    check_held("SLOT_MODE write after the first strobe", s0, 2590);
+    expect_modes(32'h1, 32'h1, "write while armed active, held write in the new staged half");
+
+    // Held over a later switch, a write of 0 must land in half 1, with
+    // half 0 set to 1 as the active half.
+    commit(0);
+    next = int'((cycle - s0) / BLOCK) + 1;
+    strobe_on_grid(next);
+    wait_grid(next, 3);
+    expect_commit(COMMIT_ACTIVE | COMMIT_PENDING, "switch to half 0 pending");
+    reg_write(ADDR_SLOT_MODE, 32'h0, 1'b0, held_timeout());
+    check_held("SLOT_MODE write after a later strobe", s0 + longint'(next) * BLOCK, 542);
+    expect_modes(32'h0, 32'h1, "held write in half 1, half 0 active");
+
+    // a held read of ACTIVE_MODE after one more switch
+    commit(1);
+    next = int'((cycle - s0) / BLOCK) + 1;
+    strobe_on_grid(next);
+    wait_grid(next, 3);
+    reg_read(ADDR_ACTIVE_MODE, data, held_timeout());
+    check_held("ACTIVE_MODE read after a later strobe", s0 + longint'(next) * BLOCK, 542);
+    matched = register_matches("ACTIVE_MODE shows what SLOT_MODE held", ADDR_ACTIVE_MODE, data, ALL_BITS,
+                               32'h0, 1'b0);
+    reg_expect(ADDR_SLOT_MODE, ALL_BITS, 32'h1, "SLOT_MODE shows the old active half");
+
+    // reg_rst_n alone keeps both, and writes cut by it are carried out
+    pulse_reg_rst(5);
+    wait_reg_cycles(4);
+    expect_modes(32'h1, 32'h0, "reg_rst_n alone");
+    start_background(1'b1, ADDR_SLOT_MODE, 32'h0, 800);
+    pulse_reg_rst(5);
+    wait_background();
+    reg_expect(ADDR_SLOT_MODE, ALL_BITS, 32'h0, "SLOT_MODE write cut early by reg_rst_n carried out");
+    start_background(1'b1, ADDR_SLOT_MODE, 32'h1, 800);
+    wait_reg_cycles(3);
+    pulse_reg_rst(5);
+    wait_background();
+    reg_expect(ADDR_SLOT_MODE, ALL_BITS, 32'h1, "SLOT_MODE write cut late by reg_rst_n carried out");
+
+    // requests raised in the first cycle after reg_rst_n ends
+    @(negedge reg_clk);
+    reg_rst_n = 1'b0;
+    note("reg_rst_n asserted");
+    wait_reg_cycles(3);
+    release_with_request = 1;
+    reg_write(ADDR_SLOT_MODE, 32'h0);
+    expect_modes(32'h0, 32'h0, "SLOT_MODE write raised with the release of reg_rst_n");
+    reg_write(ADDR_SLOT_MODE, 32'h1);
+    wait_block_done(5);
+    end_segment("zero input through SLOT_MODE and ACTIVE_MODE");
+
+    // Both halves set, then rst_n clears both. Requests raised with the
+    // release of rst_n are carried out after the clear.
+    commit(0);
+    next = int'((cycle - s0) / BLOCK) + 1;
+    strobe_on_grid(next);
+    wait_grid(next, 700);
+    reg_write(ADDR_SLOT_MODE, 32'h1);
+    expect_modes(32'h1, 32'h1, "both halves inverted");
+    @(negedge reg_clk);
+    rst_n = 1'b0;
+    note("rst_n asserted");
+    forget_schedule();
+    wait_reg_cycles(3);
+    release_with_request = 2;
+    reg_read(ADDR_ACTIVE_MODE, data);
+    matched = register_matches("ACTIVE_MODE read raised with the release of rst_n", ADDR_ACTIVE_MODE, data,
+                               ALL_BITS, 32'h0, 1'b0);
+    reg_expect(ADDR_SLOT_MODE, ALL_BITS, 32'h0, "SLOT_MODE after rst_n");
+    reg_write(ADDR_SLOT_MODE, 32'h1);
+    @(negedge reg_clk);
+    rst_n = 1'b0;
+    note("rst_n asserted");
+    wait_reg_cycles(3);
+    release_with_request = 2;
+    reg_write(ADDR_SLOT_MODE, 32'h1);
+    expect_modes(32'h1, 32'h0, "SLOT_MODE write raised with the release of rst_n");
+  endtask
+
+  // ================================================================
   // Main
   // ================================================================
 
@@ -2432,6 +2798,7 @@
     clip_zero_from = 0;
     clip_clear_ack = 0;
     rate_on = 1'b0;
+    tone_on = 1'b0;
     rate_start_ns = 0.0;
     rate_end_ns = 0.0;
     rate_samples = 0;
@@ -2506,6 +2873,10 @@
       "r6_mute":     reg_offset_ns = 9.3;
       "r7_zero":     reg_offset_ns = 3.9;
       "r8_oddslots": reg_offset_ns = 6.7;
+      "invert_tone":      reg_offset_ns = 5.3;
+      "invert_wide":      reg_offset_ns = 8.7;
+      "invert_commit":    reg_offset_ns = 4.1;
+      "invert_registers": reg_offset_ns = 7.7;
       default:       reg_offset_ns = 2.3;
     endcase
     period_ps = longint'(period_ns * 1000.0);
@@ -2516,13 +2887,34 @@
     end
     reg_offset_ns = (real'(longint'(reg_offset_ns * real'(period_ps))) + 0.2) / 1000.0;
     watchdog_cycles = (REVISION >= 3 && test_name == "registers") ? 70000 : 40000;
+    // Four runs go on with a part of revision 4, because the sign-off
+    // command takes at most twelve runs.
+    if (REVISION >= 4 && (test_name == "r1_tone" || test_name == "r2_slots" || test_name == "r3_switch"
+                          || test_name == "registers")) begin
+      watchdog_cycles = watchdog_cycles + 30000;
+    end
     $display("run %s, clk period %0.3f ns, reg_clk offset %0.2f ns", test_name, period_ns, reg_offset_ns);
 
     case (test_name)
       "workload":    run_workload();
-      "r1_tone":     run_r1_tone();
-      "r2_slots":    run_r2_slots();
-      "r3_switch":   run_r3_switch();
+      "r1_tone": begin
+        run_r1_tone();
+        if (REVISION >= 4) begin
+          run_invert_tone(1'b1);
+        end
+      end
+      "r2_slots": begin
+        run_r2_slots();
+        if (REVISION >= 4) begin
+          run_invert_wide(1'b1);
+        end
+      end
+      "r3_switch": begin
+        run_r3_switch();
+        if (REVISION >= 4) begin
+          run_invert_commit(1'b1);
+        end
+      end
       "r3_grid":     run_r3_grid();
       "r4_resets":   run_r4_resets();
       "r4_replay":   run_r4_replay();
@@ -2530,7 +2922,16 @@
       "r6_mute":     run_r6_mute();
       "r7_zero":     run_r7_zero();
       "r8_oddslots": run_r8_oddslots();
-      "registers":   run_registers();
+      "registers": begin
+        run_registers();
+        if (REVISION >= 4) begin
+          run_invert_registers(1'b1);
+        end
+      end
+      "invert_tone":      if (REVISION >= 4) run_invert_tone(1'b0); else fail("invert_tone needs REVISION 4");
+      "invert_wide":      if (REVISION >= 4) run_invert_wide(1'b0); else fail("invert_wide needs REVISION 4");
+      "invert_commit":    if (REVISION >= 4) run_invert_commit(1'b0); else fail("invert_commit needs REVISION 4");
+      "invert_registers": if (REVISION >= 4) run_invert_registers(1'b0); else fail("invert_registers needs REVISION 4");
       default:       fail($sformatf("unknown run '%s'", test_name));
     endcase
     wait_reg_cycles(2);
