// ------------------------------------------------------------------
// bhangra_css_clip_probe.sv   CLIP edges seen inside the testbench
// ------------------------------------------------------------------
`timescale 1ns/100fs

module bhangra_css_clip_probe;

  localparam int         O_CYCLES    = 3645;
  localparam int         BLOCK       = 1024;
  localparam int         MAX_BLOCKS  = 64;
  localparam logic [7:0] ADDR_STATUS = 8'h02;

  // code of DECODE in the state_t of css_regs_core
  localparam logic [2:0] DECODE      = 3'd1;

  bhangra_css_tb bench ();

  // ================================================================
  // State
  // ================================================================

  // The testbench forgets S0 at rst_n, but the samples that still leave
  // in the first cycles of the reset are counted from the old one.
  longint s0 = -1;
  bit     seen = 1'b0;
  int     errors = 0;

  // the cycle before, as seen at its falling edge of clk
  int     flag_before;
  bit     clip_before;
  bit     sticky_before;
  bit     reset_before;
  bit     reset_earlier;
  bit     clear_before;

  // what was met
  int     edges = 0;
  int     clip_highs = 0;
  int     sets = 0;
  int     clears = 0;
  int     meets = 0;
  int     resets_on_clip = 0;
  int     resets_on_load = 0;

  // ================================================================
  // Samples
  // ================================================================

  function automatic bit at_limit(input logic [11:0] value);
    return value == 12'h7FF || value == 12'h800;
  endfunction

  // 1 for a saturated sample, 0 for none, -1 where the clip vectors do
  // not say. With on_outputs, the sample is the one on out_i and out_q
  // in cycle c; without, the one the schedule puts into cycle c.
  function automatic int sample_flag(input longint c, input bit on_outputs);
    longint     offset;
    int         block;
    int         line;
    logic [2:0] flag;
    if (on_outputs && !at_limit(bench.out_i) && !at_limit(bench.out_q)) begin
      return 0;
    end
    if (s0 < 0) begin
      return -1;
    end
    offset = c - s0 - O_CYCLES;
    if (offset < 0 || offset % 2 != 0) begin
      return on_outputs ? -1 : 0;
    end
    block = int'(offset / BLOCK);
    if (block >= MAX_BLOCKS) begin
      return -1;
    end
    line = bench.clip_line[block];
    if (line < 0) begin
      return -1;
    end
    flag = bench.clip_mem[line + int'(offset % BLOCK) / 2];
    if (flag[2]) begin
      return -1;
    end
    return int'(flag[1:0] != 2'b00);
  endfunction

  function automatic void error(input longint c, input string text);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("[%0d] PROBE ERROR %s", c, text);
    end
  endfunction

  // ================================================================
  // Edges
  // ================================================================

  // Every register here changes only on a rising edge of clk, so the
  // falling edge sees the value held through the cycle.
  always @(negedge bench.clk) begin
    longint c;
    int     flag;
    int     wanted;
    bit     clip;
    bit     sticky;
    bit     reset;
    bit     clear;
    c = bench.cycle + 1;
    if (bench.s0 >= 0) begin
      s0 = bench.s0;
    end
    clip = bench.dut.u_ola.out_clip;
    sticky = bench.dut.u_regs.u_core.sticky[4];
    reset = !bench.dut.srst_n;
    clear = bench.dut.u_regs.u_core.state == DECODE && bench.dut.u_regs.u_core.access_we
            && bench.dut.u_regs.u_core.access_addr == ADDR_STATUS && bench.dut.u_regs.u_core.access_wdata[4]
            && bench.dut.hs_clk_rst_n;
    flag = bench.out_valid ? sample_flag(c, 1'b1) : 0;

    // sticky[4] across the edge that ended cycle c - 1
    if (seen) begin
      if (reset_before) begin
        wanted = 0;
      end
      else if (flag_before == 1) begin
        wanted = 1;
      end
      else if (flag_before < 0) begin
        wanted = -1;
      end
      else if (clear_before) begin
        wanted = 0;
      end
      else begin
        wanted = int'(sticky_before);
      end
      if (wanted >= 0) begin
        edges = edges + 1;
        if (int'(sticky) != wanted) begin
          error(c, $sformatf("sticky[4] went from %0d to %0d on the edge that ended cycle %0d, expected %0d",
                             sticky_before, sticky, c - 1, wanted));
        end
      end
      if (!reset_before && flag_before == 1) begin
        sets = sets + int'(!sticky_before);
        meets = meets + int'(clear_before);
      end
      if (!reset_before && flag_before == 0 && clear_before && sticky_before) begin
        clears = clears + 1;
      end
      if (reset_before && !reset_earlier) begin
        resets_on_clip = resets_on_clip + int'(clip_before);
        resets_on_load = resets_on_load + int'(sample_flag(c, 1'b0) == 1);
      end
    end

    // out_clip beside the sample it was loaded with
    if (flag >= 0) begin
      if (clip != flag[0]) begin
        error(c, $sformatf("out_clip %0d in cycle %0d, out_valid %0b and out %03h/%03h, expected %0d",
                           clip, c, bench.out_valid, bench.out_i, bench.out_q, flag));
      end
      clip_highs = clip_highs + int'(clip && flag == 1);
    end

    reset_earlier = seen && reset_before;
    flag_before = flag;
    clip_before = clip;
    sticky_before = sticky;
    reset_before = reset;
    clear_before = clear;
    seen = 1'b1;
  end

  // ================================================================
  // Verdict
  // ================================================================

  final begin
    $display("probe: %0d edges of sticky[4] checked, %0d samples with out_clip high, %0d sets, %0d clears, %0d sets meeting a clear",
             edges, clip_highs, sets, clears, meets);
    $display("probe: internal reset met out_clip high %0d times and a saturated load %0d times",
             resets_on_clip, resets_on_load);
    if (errors == 0 && clip_highs > 0 && sets > 0 && clears > 0 && meets > 0 && resets_on_clip > 0
        && resets_on_load > 0) begin
      $display("PROBE PASS");
    end
    else begin
      $display("probe: %0d errors", errors);
      $display("PROBE FAIL");
    end
  end

endmodule
