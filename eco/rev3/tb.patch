--- a/tb/bhangra_css_tb.sv
+++ b/tb/bhangra_css_tb.sv
@@ -3,6 +3,11 @@
 // ------------------------------------------------------------------
 `timescale 1ns/100fs
 
+// REVISION 3 adds STATUS.CLIP and ID.VERSION 0x02, and 1 or 2 give the base bench.
+`ifndef REVISION
+`define REVISION 1
+`endif
+
 module bhangra_css_tb;
 
   // ================================================================
@@ -15,12 +20,19 @@
   localparam int D_SWITCH = 1597;
   localparam int K_RESET  = 3;
   localparam int GRACE    = 6;
+  localparam int REVISION = `REVISION;
 
   localparam int MAX_BLOCKS   = 64;
   localparam int REGION_LINES = 512 * 12;
   localparam int REGIONS      = 2;
   localparam int TABLE_SLOTS  = 4;
 
+  // CLIP trial placement, in 100 fs ticks
+  localparam longint TICKS_PER_NS     = 10000;
+  localparam longint REG_PERIOD_TICKS = 10 * TICKS_PER_NS;
+  localparam longint HANDOFF_TICKS    = 15 * TICKS_PER_NS;
+  localparam longint OFF_GRID_TICKS   = 2;
+
   localparam int SRC_ZERO  = -1;
   localparam int SRC_NOISE = -2;
 
@@ -42,7 +54,7 @@
   localparam logic [7:0] ADDR_ACTIVE_START = 8'h80;
   localparam logic [7:0] ADDR_ACTIVE_WORD  = 8'hA0;
 
-  localparam logic [31:0] ID_VALUE   = 32'h4353_010A;
+  localparam logic [31:0] ID_VALUE   = (REVISION >= 3) ? 32'h4353_020A : 32'h4353_010A;
   localparam logic [31:0] START_MASK = 32'h0000_03FF;
   localparam logic [31:0] WORD_MASK  = 32'h8FFF_FFFF;
   localparam logic [31:0] ALL_BITS   = 32'hFFFF_FFFF;
@@ -57,6 +69,7 @@
   localparam logic [31:0] STATUS_EXTRA   = 32'h004;
   localparam logic [31:0] STATUS_SLIP    = 32'h008;
   localparam logic [31:0] STATUS_STICKY  = 32'h00F;
+  localparam logic [31:0] STATUS_CLIP    = 32'h010;
   localparam logic [31:0] STATUS_STARTED = 32'h100;
   localparam logic [31:0] STATUS_MUTED   = 32'h200;
 
@@ -132,6 +145,7 @@
   logic [24:0] input_mem  [0:REGIONS*REGION_LINES-1];
   logic [24:0] expect_mem [0:REGIONS*REGION_LINES-1];
   logic [32:0] table_mem  [0:REGIONS*TABLE_SLOTS*64-1];
+  logic [2:0]  clip_mem   [0:REGIONS*REGION_LINES-1];
 
   // schedule as the bench sees it
   longint cycle;
@@ -163,6 +177,16 @@
   longint      first_valid_cycle;
   int          nonzero_outputs;
 
+  // STATUS.CLIP as the bench sees it
+  int          clip_line [0:MAX_BLOCKS-1];
+  longint      clip_set_cycle;
+  longint      clip_any_cycle;
+  longint      clip_zero_from;
+  longint      clip_clear_ack;
+
+  // reg_clk low phase stretched once, in 100 fs ticks
+  longint      reg_low_extra = 0;
+
   // throughput window, output blocks 1 to 9
   bit     rate_on;
   real    rate_start_ns;
@@ -259,6 +283,10 @@
       #5.0;
       reg_clk = 1'b0;
       #5.0;
+      if (reg_low_extra > 0) begin
+        #(real'(reg_low_extra) / real'(TICKS_PER_NS));
+        reg_low_extra = 0;
+      end
     end
   end
 
@@ -389,6 +417,10 @@
     if (in_reset) begin
       s0 = -1;
       taken_from = rst_n ? cycle + K_RESET : -1;
+      clip_set_cycle = -1;
+      clip_any_cycle = -1;
+      clip_zero_from = cycle;
+      clip_clear_ack = cycle;
       if (!was_in_reset) begin
         grace_until = cycle + GRACE;
       end
@@ -444,6 +476,7 @@
           first_valid_cycle = cycle;
         end
         compare_sample(block, position / 2);
+        follow_clip(block, position / 2);
         follow_rate(block, position / 2);
         follow_peak();
       end
@@ -510,6 +543,25 @@
     end
   endfunction
 
+  // Only a sample at a limit can have saturated. Where the case has a
+  // clip vector it says whether it did, elsewhere it may have.
+  function automatic void follow_clip(input int block, input int sample);
+    logic [2:0] flag;
+    if (out_i != 12'h7FF && out_i != 12'h800 && out_q != 12'h7FF && out_q != 12'h800) begin
+      return;
+    end
+    flag = 3'b100;
+    if (block < MAX_BLOCKS && clip_line[block] >= 0) begin
+      flag = clip_mem[clip_line[block] + sample];
+    end
+    if (flag[2] || flag[1:0] != 2'b00) begin
+      clip_any_cycle = cycle;
+    end
+    if (!flag[2] && flag[1:0] != 2'b00) begin
+      clip_set_cycle = cycle;
+    end
+  endfunction
+
   function automatic void follow_rate(input int block, input int sample);
     if (!rate_on) begin
       return;
@@ -630,6 +682,12 @@
     else begin
       fail($sformatf("no reg_ack for %s of 0x%02h within %0d reg_clk cycles", we ? "write" : "read", addr, timeout));
     end
+    if (we && addr == ADDR_STATUS && wdata[4]) begin
+      clip_clear_ack = cycle;
+      if (acked) begin
+        clip_zero_from = last_raise_cycle;
+      end
+    end
     if (!chain || !acked) begin
       @(negedge reg_clk);
       reg_req = 1'b0;
@@ -833,6 +891,26 @@
     end
   endtask
 
+  task automatic load_clips(input int region, input string name, input int blocks);
+    int base;
+    int missing;
+    base = region * REGION_LINES;
+    for (int k = 0; k < REGION_LINES; k++) begin
+      clip_mem[base + k] = 3'b100;
+    end
+    $readmemh({"tests/cases/", name, "/clip.hex"}, clip_mem, base);
+    missing = 0;
+    for (int k = 0; k < blocks * 512; k++) begin
+      missing = missing + int'(clip_mem[base + k][2]);
+    end
+    if (missing != 0) begin
+      fail($sformatf("case %s: %0d clip vector lines missing for %0d blocks", name, missing, blocks));
+    end
+    else begin
+      pass($sformatf("case %s: clip vectors of %0d blocks loaded", name, blocks));
+    end
+  endtask
+
   function automatic int case_line(input int region, input int block);
     return region * REGION_LINES + block * 512;
   endfunction
@@ -941,6 +1019,12 @@
     end
   endfunction
 
+  function automatic void expect_clips(input int first_block, input int count, input int region, input int case_block);
+    for (int k = 0; k < count; k++) begin
+      clip_line[first_block + k] = case_line(region, case_block + k);
+    end
+  endfunction
+
   function automatic void expect_zero(input int first_block, input int count);
     for (int k = 0; k < count; k++) begin
       expect_mode[first_block + k] = EXP_ZERO;
@@ -985,6 +1069,7 @@
       block_checked[k] = 0;
       block_bad[k] = 0;
       expect_label[k] = "";
+      clip_line[k] = -1;
     end
     if (expected == 0) begin
       fail($sformatf("%s: no output sample was given an expectation", what));
@@ -1049,8 +1134,44 @@
     reg_expect(ADDR_COMMIT, with_target ? 32'hFFFF_FFFF : 32'hFFFF_FFF7, value, what);
   endtask
 
-  task automatic expect_status(input logic [31:0] mask, input logic [31:0] value, input string what);
-    reg_expect(ADDR_STATUS, mask, value, what);
+  // CLIP is 1 for a read raised after a known saturated sample with no
+  // clear since, and 0 while no sample at a limit has come since the last
+  // clear or reset. Otherwise it is left out unless the caller needs it.
+  function automatic int clip_known(input longint set_before);
+    if (set_before >= 0 && set_before >= clip_clear_ack) begin
+      return 1;
+    end
+    if (clip_any_cycle < clip_zero_from) begin
+      return 0;
+    end
+    return -1;
+  endfunction
+
+  task automatic expect_status(input logic [31:0] mask, input logic [31:0] value, input string what,
+                               input bit clip_needed = 1'b0);
+    logic [31:0] data;
+    logic [31:0] wanted_mask;
+    logic [31:0] wanted;
+    longint      set_before;
+    int          clip;
+    bit          matched;
+    set_before = clip_set_cycle;
+    reg_read(ADDR_STATUS, data);
+    wanted_mask = mask;
+    wanted = value;
+    if (REVISION >= 3 && mask[4]) begin
+      clip = clip_known(set_before);
+      if (clip < 0) begin
+        wanted_mask[4] = 1'b0;
+      end
+      else begin
+        wanted[4] = clip[0];
+      end
+      if (clip_needed && (clip < 0 || clip[0] != value[4])) begin
+        fail($sformatf("%s: the clip vectors give CLIP %0d here, the test wants %0d", what, clip, value[4]));
+      end
+    end
+    matched = register_matches(what, ADDR_STATUS, data, wanted_mask, wanted, 1'b0);
   endtask
 
   // ================================================================
@@ -1967,6 +2088,320 @@
     expect_status(32'hFFFF_FFFF, STATUS_STARTED | STATUS_MUTED, "half 0 has nothing enabled, muted");
     wait_block_done(7);
     end_segment("zero input through the register run");
+    if (REVISION >= 3) begin
+      run_clip();
+    end
+  endtask
+
+  // ================================================================
+  // Run: registers, revision 3 part (STATUS.CLIP)
+  // ================================================================
+
+  int     clip_read_at [int];
+  int     clip_keep_at [int];
+  longint trial_phase;
+  int     trial_latency;
+
+  function automatic longint output_cycle(input int sample);
+    return s0 + O_CYCLES + 2 * longint'(sample);
+  endfunction
+
+  // first and last saturated sample of one half of a case block, counted
+  // as output samples from block 0
+  function automatic bit clip_span(input int region, input int block, input int half,
+                                   output int first, output int last);
+    logic [2:0] flag;
+    first = -1;
+    last = -1;
+    for (int n = 256 * half; n < 256 * half + 256; n++) begin
+      flag = clip_mem[case_line(region, block) + n];
+      if (flag[1:0] != 2'b00) begin
+        if (first < 0) begin
+          first = 512 * block + n;
+        end
+        last = 512 * block + n;
+      end
+    end
+    return first >= 0;
+  endfunction
+
+  // last sample of a peak (second half of a case block) at a limit
+  function automatic int limit_last(input int region, input int block);
+    logic [24:0] word;
+    int          last;
+    last = 512 * block + 256;
+    for (int n = 256; n < 512; n++) begin
+      word = expect_mem[case_line(region, block) + n];
+      if (word[23:12] == 12'h7FF || word[23:12] == 12'h800 || word[11:0] == 12'h7FF || word[11:0] == 12'h800) begin
+        last = 512 * block + n;
+      end
+    end
+    return last;
+  endfunction
+
+  function automatic string clip_kind(input int region, input int block);
+    int          first;
+    int          last;
+    logic [2:0]  flag;
+    logic [24:0] word;
+    if (!clip_span(region, block, 1, first, last)) begin
+      return "no saturation";
+    end
+    flag = clip_mem[case_line(region, 0) + first];
+    word = expect_mem[case_line(region, 0) + first];
+    if (flag[1]) begin
+      return word[23:12] == 12'h7FF ? "I at the positive limit" : "I at the negative limit";
+    end
+    return word[11:0] == 12'h7FF ? "Q at the positive limit" : "Q at the negative limit";
+  endfunction
+
+  // $realtime is read into a variable first, because inside a product
+  // the Verilator build takes it in whole nanoseconds.
+  function automatic longint now_ticks();
+    real now;
+    now = $realtime;
+    return longint'(now * real'(TICKS_PER_NS));
+  endfunction
+
+  // A trial raises its access where the reg_clk edge that passes the
+  // request on, 15 ns after the raise, falls half a clk period after a clk
+  // edge. The next clk edge loads the request synchronizer and the decode
+  // cycle ends three edges later, so every trial of a run has the same
+  // latency from the raise to the decode cycle.
+  function automatic void plan_trials();
+    longint period_ticks;
+    period_ticks = period_ps * 10;
+    trial_phase = ((period_ticks / 2 - HANDOFF_TICKS) % period_ticks + period_ticks) % period_ticks;
+    trial_latency = int'((trial_phase + HANDOFF_TICKS - period_ticks / 2) / period_ticks) + 4;
+    trial_phase = trial_phase + OFF_GRID_TICKS;
+    note($sformatf("CLIP trials raised %0.1f ps after a clk edge, decode %0d cycles after the raise",
+                   real'(trial_phase) / 10.0, trial_latency));
+  endfunction
+
+  // One low phase of reg_clk is stretched, so that the next falling edge,
+  // where reg_access raises its request, comes trial_phase after clk edge
+  // number edge_number.
+  task automatic place_raise(input longint edge_number);
+    longint target;
+    longint fall;
+    @(negedge clk);
+    target = now_ticks() - period_ps * 5 + (edge_number - cycle) * period_ps * 10 + trial_phase;
+    @(negedge reg_clk);
+    fall = now_ticks();
+    while (target - fall >= 2 * REG_PERIOD_TICKS) begin
+      @(negedge reg_clk);
+      fall = now_ticks();
+    end
+    if (target - fall < REG_PERIOD_TICKS) begin
+      fail($sformatf("test flow late: no falling edge of reg_clk can be moved into cycle %0d", edge_number + 1));
+    end
+    else begin
+      reg_low_extra = target - fall - REG_PERIOD_TICKS;
+    end
+  endtask
+
+  // A read raised u cycles ahead of the first saturated sample of a
+  // plateau sees CLIP only if its decode cycle comes after that sample. A
+  // clear raised u cycles ahead of the last one leaves CLIP set only if
+  // its decode cycle is not after that sample. For every u exactly one of
+  // the two must see CLIP, so a clear that meets the set and wins shows
+  // as a u at which neither does.
+  task automatic clip_trial(input int region, input int block, input int u);
+    logic [31:0] data;
+    int          first;
+    int          last;
+    int          read_u;
+    int          keep_u;
+    if (!clip_span(region, block, 0, first, last)) begin
+      fail($sformatf("case block %0d has no saturated run", block));
+      return;
+    end
+    place_raise(output_cycle(first) - u);
+    reg_read(ADDR_STATUS, data);
+    read_u = int'(output_cycle(first) - last_raise_cycle);
+    clip_read_at[read_u] = int'(data[4]);
+
+    place_raise(output_cycle(last) - u);
+    reg_write(ADDR_STATUS, STATUS_CLIP);
+    keep_u = int'(output_cycle(last) - last_raise_cycle);
+    reg_read(ADDR_STATUS, data);
+    clip_keep_at[keep_u] = int'(data[4]);
+    reg_write(ADDR_STATUS, STATUS_CLIP);
+    if (read_u != u || keep_u != u) begin
+      fail($sformatf("CLIP trials of block %0d raised %0d and %0d cycles ahead, not %0d", block, read_u, keep_u, u));
+    end
+    note($sformatf("block %0d: read %0d cycles ahead saw CLIP %0d, clear %0d cycles ahead left CLIP %0d",
+                   block, read_u, clip_read_at[read_u], keep_u, clip_keep_at[keep_u]));
+  endtask
+
+  // The clear must meet the set where u equals the decode latency, since
+  // CLIP is set on the edge that ends the cycle of the sample. The window
+  // holds four values of u below it and five above.
+  function automatic void judge_clip_trials();
+    int lowest;
+    int highest;
+    int missing;
+    int wrong;
+    int met;
+    lowest = trial_latency - 4;
+    highest = trial_latency + 5;
+    missing = 0;
+    wrong = 0;
+    met = -1;
+    for (int u = lowest; u <= highest; u++) begin
+      if (!clip_read_at.exists(u) || !clip_keep_at.exists(u)) begin
+        missing = missing + 1;
+        continue;
+      end
+      if (clip_read_at[u] == clip_keep_at[u]) begin
+        wrong = wrong + 1;
+        fail($sformatf("CLIP trials %0d cycles ahead: read saw %0d, clear left %0d", u, clip_read_at[u], clip_keep_at[u]));
+      end
+      if (clip_keep_at[u] == 1 && met < 0) begin
+        met = u;
+      end
+    end
+    if (missing != 0) begin
+      fail($sformatf("CLIP trials cover %0d to %0d cycles ahead with %0d gaps", lowest, highest, missing));
+    end
+    else if (met <= lowest || clip_read_at[met - 1] != 1) begin
+      fail($sformatf("no decode cycle met a saturated sample in the CLIP trials (%0d to %0d cycles ahead)",
+                     lowest, highest));
+    end
+    else if (met != trial_latency) begin
+      fail($sformatf("CLIP trials: the clear %0d cycles ahead met the set, expected %0d with the set on the edge that ends the sample's cycle",
+                     met, trial_latency));
+    end
+    else if (wrong == 0) begin
+      pass($sformatf("CLIP trials %0d to %0d cycles ahead: the clear %0d cycles ahead met the set and lost",
+                     lowest, highest, met));
+    end
+  endfunction
+
+  task automatic restart_clip(input string what);
+    pulse_rst(10);
+    forget_schedule();
+    wait_reg_cycles(4);
+    expect_status(32'hFFFF_FFFF, STATUS_MUTED, what, 1'b1);
+  endtask
+
+  task automatic feed_clip(input int blocks);
+    load_table(1, 0, 1'b1);
+    commit(1);
+    clear_stream(0);
+    feed(0, 7, 1, 0);
+    expect_file(0, blocks, 1, 0, "clip");
+    expect_clips(0, blocks, 1, 0);
+  endtask
+
+  // Two schedules of opposite S0 parity hold the trials, the u of one
+  // schedule between those of the other.
+  task automatic clip_schedule(input int round);
+    int first;
+    int last;
+    int lead;
+    feed_clip(7);
+    add_fault(9, 100, FAULT_SKIP);
+    add_fault(9, 200, FAULT_EXTRA);
+    add_fault(9, 300, FAULT_SECOND);
+    lead = 20 + int'((cycle + 20 + longint'(round)) % 2);
+    start_schedule(lead);
+    schedule_strobe(s0 + 9 * BLOCK + 515);
+
+    wait_past(output_cycle(limit_last(1, 0)) + 1);
+    expect_status(STATUS_CLIP, 32'h0, "I at 2047 and Q at -2048 leave CLIP clear", 1'b1);
+    for (int block = 1; block <= 5; block++) begin
+      clip_trial(1, block, trial_latency - 4 + 2 * (block - 1) + round);
+      wait_past(output_cycle(limit_last(1, block)) + 1);
+      if (block == 1) begin
+        expect_status(STATUS_CLIP, 32'h0, "I at -2048 and Q at 2047 leave CLIP clear", 1'b1);
+      end
+      else begin
+        expect_status(STATUS_CLIP, STATUS_CLIP, $sformatf("CLIP set by %s", clip_kind(1, block)), 1'b1);
+        reg_write(ADDR_STATUS, STATUS_CLIP);
+        expect_status(STATUS_CLIP, 32'h0, "CLIP cleared by writing 1", 1'b1);
+      end
+    end
+
+    // I and Q saturated, every stream fault and an off-grid strobe
+    void'(clip_span(1, 6, 0, first, last));
+    wait_past(output_cycle(last) + 1);
+    expect_status(32'hFFFF_FFFF, STATUS_STARTED | STATUS_STICKY | STATUS_CLIP, "CLIP set with every other sticky bit", 1'b1);
+    if (round == 0) begin
+      reg_write(ADDR_STATUS, 32'h0);
+      expect_status(32'hFFFF_FFFF, STATUS_STARTED | STATUS_STICKY | STATUS_CLIP, "a write of 0 clears nothing", 1'b1);
+      reg_write(ADDR_STATUS, STATUS_CLIP);
+      expect_status(32'hFFFF_FFFF, STATUS_STARTED | STATUS_STICKY, "CLIP cleared alone", 1'b1);
+      reg_write(ADDR_STATUS, STATUS_STICKY);
+      expect_status(32'hFFFF_FFFF, STATUS_STARTED, "other sticky bits cleared", 1'b1);
+      wait_block_done(6);
+      end_segment("clip, first schedule");
+      restart_clip("STATUS after rst_n");
+    end
+    else begin
+      reg_write(ADDR_STATUS, STATUS_STICKY);
+      expect_status(32'hFFFF_FFFF, STATUS_STARTED | STATUS_CLIP, "writes of the other sticky bits leave CLIP set", 1'b1);
+      pulse_reg_rst(5);
+      wait_reg_cycles(4);
+      expect_status(32'hFFFF_FFFF, STATUS_STARTED | STATUS_CLIP, "reg_rst_n leaves CLIP set", 1'b1);
+      wait_block_done(6);
+      end_segment("clip, second schedule");
+      restart_clip("rst_n clears CLIP");
+    end
+  endtask
+
+  // rst_n comes in the plateau of block 1, with saturated samples on
+  // either side. Asserted in the cycle of sample 40, the internal reset
+  // meets out_clip high and the set by sample 41 on one edge. Asserted in
+  // the cycle before, it meets out_clip as it would load the flag of
+  // sample 41. The next schedule starts from this reset alone.
+  task automatic clip_reset(input bit early);
+    int         sample;
+    int         good;
+    logic [2:0] flag;
+    feed_clip(2);
+    start_schedule();
+    sample = 512 + 40;
+    good = 0;
+    for (int n = sample - 2; n <= sample + 2; n++) begin
+      flag = clip_mem[case_line(1, 0) + n];
+      good = good + int'(!flag[2] && flag[1:0] != 2'b00);
+    end
+    if (good != 5) begin
+      fail("case clip: block 1 is not saturated from sample 38 to 42");
+    end
+    wait_cycle(output_cycle(sample) - 1 - int'(early));
+    pulse_rst(10);
+    forget_schedule();
+    wait_reg_cycles(4);
+    expect_status(32'hFFFF_FFFF, STATUS_MUTED,
+                  early ? "rst_n in the cycle before a saturated sample clears CLIP" :
+                          "rst_n in the cycle of a saturated sample clears CLIP", 1'b1);
+    if (block_checked[1] == 40 && block_bad[1] == 0) begin
+      pass("output block 1: the 40 samples ahead of rst_n equal to clip block 1");
+    end
+    else begin
+      fail($sformatf("output block 1: %0d of %0d samples ahead of rst_n differ, 40 expected",
+                     block_bad[1], block_checked[1]));
+    end
+    expect_mode[1] = EXP_NONE;
+    end_segment(early ? "clip, rst_n ahead of a saturated sample" : "clip, rst_n on a saturated sample");
+  endtask
+
+  task automatic run_clip();
+    load_case(1, "clip", 7, 1);
+    load_clips(1, "clip", 7);
+    plan_trials();
+    restart_clip("STATUS after rst_n");
+    for (int step = 0; step < 4; step++) begin
+      if (step == 0 || step == 3) begin
+        clip_schedule(step / 3);
+      end
+      else begin
+        clip_reset(step == 2);
+      end
+    end
+    judge_clip_trials();
   endtask
 
   // ================================================================
@@ -1992,6 +2427,10 @@
     held_q = 12'h0;
     first_valid_cycle = -1;
     nonzero_outputs = 0;
+    clip_set_cycle = -1;
+    clip_any_cycle = -1;
+    clip_zero_from = 0;
+    clip_clear_ack = 0;
     rate_on = 1'b0;
     rate_start_ns = 0.0;
     rate_end_ns = 0.0;
@@ -2026,6 +2465,7 @@
       expect_label[k] = "";
       block_checked[k] = 0;
       block_bad[k] = 0;
+      clip_line[k] = -1;
     end
     rst_n = 1'b0;
     reg_rst_n = 1'b0;
@@ -2075,7 +2515,7 @@
       finish_run();
     end
     reg_offset_ns = (real'(longint'(reg_offset_ns * real'(period_ps))) + 0.2) / 1000.0;
-    watchdog_cycles = 40000;
+    watchdog_cycles = (REVISION >= 3 && test_name == "registers") ? 70000 : 40000;
     $display("run %s, clk period %0.3f ns, reg_clk offset %0.2f ns", test_name, period_ns, reg_offset_ns);
 
     case (test_name)
