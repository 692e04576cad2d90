// ------------------------------------------------------------------
// bhangra_css_tb.sv   self-checking testbench of the stacker
// ------------------------------------------------------------------
`timescale 1ns/100fs

module bhangra_css_tb;

  // ================================================================
  // Constants
  // ================================================================

  localparam int BLOCK    = 1024;
  localparam int O_CYCLES = 3645;
  localparam int L_CYCLES = 4156;
  localparam int D_SWITCH = 1597;
  localparam int K_RESET  = 3;
  localparam int GRACE    = 6;

  localparam int MAX_BLOCKS   = 64;
  localparam int REGION_LINES = 512 * 12;
  localparam int REGIONS      = 2;
  localparam int TABLE_SLOTS  = 4;

  localparam int SRC_ZERO  = -1;
  localparam int SRC_NOISE = -2;

  localparam int EXP_NONE = 0;
  localparam int EXP_FILE = 1;
  localparam int EXP_ZERO = 2;

  localparam int FAULT_FIRST  = 0;
  localparam int FAULT_SECOND = 1;
  localparam int FAULT_SKIP   = 2;
  localparam int FAULT_EXTRA  = 3;

  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_COMMIT       = 8'h01;
  localparam logic [7:0] ADDR_STATUS       = 8'h02;
  localparam logic [7:0] ADDR_SCRATCH      = 8'h03;
  localparam logic [7:0] ADDR_SLOT_START   = 8'h40;
  localparam logic [7:0] ADDR_SLOT_WORD    = 8'h60;
  localparam logic [7:0] ADDR_ACTIVE_START = 8'h80;
  localparam logic [7:0] ADDR_ACTIVE_WORD  = 8'hA0;

  localparam logic [31:0] ID_VALUE   = 32'h4353_010A;
  localparam logic [31:0] START_MASK = 32'h0000_03FF;
  localparam logic [31:0] WORD_MASK  = 32'h8FFF_FFFF;
  localparam logic [31:0] ALL_BITS   = 32'hFFFF_FFFF;

  localparam logic [31:0] COMMIT_ACTIVE  = 32'h1;
  localparam logic [31:0] COMMIT_ARMED   = 32'h2;
  localparam logic [31:0] COMMIT_PENDING = 32'h4;
  localparam logic [31:0] COMMIT_TARGET  = 32'h8;

  localparam logic [31:0] STATUS_OFFGRID = 32'h001;
  localparam logic [31:0] STATUS_SHORT   = 32'h002;
  localparam logic [31:0] STATUS_EXTRA   = 32'h004;
  localparam logic [31:0] STATUS_SLIP    = 32'h008;
  localparam logic [31:0] STATUS_STICKY  = 32'h00F;
  localparam logic [31:0] STATUS_STARTED = 32'h100;
  localparam logic [31:0] STATUS_MUTED   = 32'h200;

  // ================================================================
  // Ports and design
  // ================================================================

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic [11:0] in_i;
  logic [11:0] in_q;
  logic        blk_strobe;
  logic        out_valid;
  logic [11:0] out_i;
  logic [11:0] out_q;
  logic        reg_clk;
  logic        reg_rst_n;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  bhangra_css dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_i       (in_i),
    .in_q       (in_q),
    .blk_strobe (blk_strobe),
    .out_valid  (out_valid),
    .out_i      (out_i),
    .out_q      (out_q),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ================================================================
  // Run state
  // ================================================================

  string  test_name;
  string  corrupt;
  real    period_ns;
  longint period_ps;
  real    period_error;
  real    reg_offset_ns;
  longint watchdog_cycles;
  int     errors;
  int     checks;
  int     shown_output_errors;
  int     shown_errors;
  bit     corrupt_samples;
  bit     corrupt_registers;

  // case vectors, two regions of up to twelve blocks
  logic [24:0] input_mem  [0:REGIONS*REGION_LINES-1];
  logic [24:0] expect_mem [0:REGIONS*REGION_LINES-1];
  logic [32:0] table_mem  [0:REGIONS*TABLE_SLOTS*64-1];

  // schedule as the bench sees it
  longint cycle;
  longint s0;
  longint taken_from;
  longint grace_until;
  bit     rst_low_seen;
  bit     was_in_reset;
  bit     strobe_map [longint];

  // stream
  bit     stream_on;
  int     stream_phase;
  longint stream_from;
  longint pre_noise_until;
  int     input_line [0:MAX_BLOCKS-1];
  int     fault_block [$];
  int     fault_pair [$];
  int     fault_kind [$];

  // output expectation and results
  int          expect_mode [0:MAX_BLOCKS-1];
  int          expect_line [0:MAX_BLOCKS-1];
  string       expect_label [0:MAX_BLOCKS-1];
  int          block_checked [0:MAX_BLOCKS-1];
  int          block_bad [0:MAX_BLOCKS-1];
  logic [11:0] held_i;
  logic [11:0] held_q;
  longint      first_valid_cycle;
  int          nonzero_outputs;

  // throughput window, output blocks 1 to 9
  bit     rate_on;
  real    rate_start_ns;
  real    rate_end_ns;
  int     rate_samples;

  // peak search
  bit     peak_on;
  longint peak_from;
  longint peak_to;
  longint peak_cycle;
  int     peak_power;

  // register port
  longint reg_cycle;
  int     port_reset_edges = 0;
  bit     port_settled = 1'b0;
  bit     ack_before;
  bit     rdata_hold;
  logic [31:0] held_rdata;
  longint last_raise_cycle;
  longint last_ack_cycle;
  int     last_latency;
  int     completed_accesses;
  int     release_with_request;

  // background request
  bit          bg_done;
  bit          bg_we;
  logic [7:0]  bg_addr;
  logic [31:0] bg_wdata;
  logic [31:0] bg_rdata;
  int          bg_timeout;

  // ================================================================
  // Messages
  // ================================================================

  function automatic void fail(input string text);
    errors = errors + 1;
    shown_errors = shown_errors + 1;
    if (shown_errors <= 200) begin
      $display("[%0d] ERROR %s", cycle, text);
    end
  endfunction

  function automatic void pass(input string text);
    checks = checks + 1;
    $display("[%0d] ok    %s", cycle, text);
  endfunction

  function automatic void note(input string text);
    $display("[%0d] note  %s", cycle, text);
  endfunction

  function automatic void finish_run();
    if (!port_settled) begin
      fail("the register port was never seen in reset, so its monitor checked nothing");
    end
    if (errors == 0 && checks > 0) begin
      $display("%0d checks passed", checks);
      $display("BENCH PASS");
    end
    else begin
      $display("%0d checks passed, %0d errors", checks, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // ================================================================
  // Clocks
  // ================================================================

  // The period is a whole number of picoseconds, so on the 100 fs grid
  // both half periods of clk are exact (454.5 ps at 909 ps). Edges of
  // reg_clk lie 0.2 ps off the half-picosecond grid and never meet one
  // of clk.
  initial begin
    clk = 1'b0;
    #(0.01);
    forever begin
      #(real'(period_ps) / 2000.0);
      clk = ~clk;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #(0.01);
    #(reg_offset_ns);
    forever begin
      reg_clk = 1'b1;
      #5.0;
      reg_clk = 1'b0;
      #5.0;
    end
  end

  // ================================================================
  // Stimulus tasks
  // ================================================================

  function automatic logic [23:0] noise24(input longint seed);
    logic [63:0] x;
    logic [11:0] i;
    logic [11:0] q;
    x = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'h6A09_E667_F3BC_C909;
    x = x ^ (x >> 29);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 32);
    i = {{2{x[11]}}, x[11:2]};
    q = {{2{x[23]}}, x[23:14]};
    return {i, q};
  endfunction

  function automatic logic [23:0] input_sample(input int block, input int pair);
    int line;
    if (block < 0 || block >= MAX_BLOCKS) begin
      return 24'h0;
    end
    line = input_line[block];
    if (line == SRC_NOISE) begin
      return noise24(longint'(block) * 4096 + pair + 7);
    end
    if (line < 0) begin
      return 24'h0;
    end
    if (input_mem[line + pair][24]) begin
      fail($sformatf("input block %0d pair %0d has no vector line", block, pair));
      return 24'h0;
    end
    return input_mem[line + pair][23:0];
  endfunction

  function automatic int pair_phase(input int block, input int pair);
    int phase;
    phase = stream_phase;
    for (int k = 0; k < fault_kind.size(); k++) begin
      if (fault_kind[k] <= FAULT_SECOND) begin
        if (fault_block[k] < block || (fault_block[k] == block && fault_pair[k] <= pair)) begin
          phase = fault_kind[k];
        end
      end
    end
    return phase;
  endfunction

  function automatic bit pair_has(input int block, input int pair, input int kind);
    for (int k = 0; k < fault_kind.size(); k++) begin
      if (fault_kind[k] == kind && fault_block[k] == block && fault_pair[k] == pair) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Inputs for cycle c are driven at the falling edge inside it.
  always @(negedge clk) begin
    drive_inputs();
  end

  function automatic void drive_inputs();
    longint c;
    longint offset;
    int block;
    int pair;
    int second;
    logic [23:0] value;
    c = cycle + 1;
    blk_strobe = strobe_map.exists(c);
    in_valid = 1'b0;
    value = noise24(c * 3 + 1);
    if (stream_on && s0 >= 0 && c > s0 && c >= stream_from) begin
      offset = c - s0 - 1;
      block = int'(offset / BLOCK);
      pair = int'((offset % BLOCK) / 2);
      second = int'(offset % 2);
      if (pair_has(block, pair, FAULT_SKIP)) begin
        in_valid = 1'b0;
      end
      else if (pair_has(block, pair, FAULT_EXTRA)) begin
        in_valid = 1'b1;
        if (second == 0) begin
          value = input_sample(block, pair);
        end
      end
      else if (second == pair_phase(block, pair)) begin
        in_valid = 1'b1;
        value = input_sample(block, pair);
      end
    end
    else if (c < pre_noise_until && c[0]) begin
      in_valid = 1'b1;
    end
    in_i = value[23:12];
    in_q = value[11:0];
  endfunction

  // ================================================================
  // Schedule model and output checker
  // ================================================================

  always @(negedge rst_n) begin
    rst_low_seen = 1'b1;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    follow_schedule();
    check_output();
    // Register accesses take a fixed time on reg_clk, so a run needs more
    // cycles below 1 ns. The watchdog therefore also waits as many ns.
    if (cycle > watchdog_cycles && $realtime > real'(watchdog_cycles)) begin
      fail($sformatf("watchdog: run '%s' still going at cycle %0d, %0d ns", test_name, cycle, longint'($realtime)));
      finish_run();
    end
  end

  function automatic void follow_schedule();
    bit in_reset;
    in_reset = !rst_n || rst_low_seen;
    rst_low_seen = 1'b0;
    if (in_reset) begin
      s0 = -1;
      taken_from = rst_n ? cycle + K_RESET : -1;
      if (!was_in_reset) begin
        grace_until = cycle + GRACE;
      end
    end
    else if (taken_from < 0) begin
      taken_from = cycle + K_RESET;
    end
    was_in_reset = in_reset && !rst_n;
    if (blk_strobe && taken_from >= 0 && cycle >= taken_from) begin
      if (s0 < 0) begin
        s0 = cycle;
        if (corrupt == "timing") begin
          s0 = cycle + 1;
        end
        note($sformatf("first strobe taken, S0 = %0d", s0));
      end
      else if ((cycle - s0) % BLOCK == 0) begin
        note($sformatf("strobe on the grid at M = %0d", (cycle - s0) / BLOCK));
      end
      else begin
        note($sformatf("strobe off the grid at S0 + %0d", cycle - s0));
      end
    end
  endfunction

  function automatic void check_output();
    longint offset;
    int block;
    int position;
    if (cycle <= grace_until) begin
      held_i = 12'h0;
      held_q = 12'h0;
      return;
    end
    if (s0 < 0 || cycle < s0 + O_CYCLES) begin
      if (out_valid !== 1'b0) begin
        output_error($sformatf("out_valid high before the first output sample (S0 %0d)", s0));
      end
      if (out_i !== 12'h0 || out_q !== 12'h0) begin
        output_error($sformatf("out_i/out_q = %03h/%03h before the first output sample, expected 0", out_i, out_q));
      end
      return;
    end
    offset = cycle - s0 - O_CYCLES;
    block = int'(offset / BLOCK);
    position = int'(offset % BLOCK);
    if (position % 2 == 0) begin
      if (out_valid !== 1'b1) begin
        output_error($sformatf("out_valid low for block %0d sample %0d", block, position / 2));
      end
      else begin
        if (first_valid_cycle < 0) begin
          first_valid_cycle = cycle;
        end
        compare_sample(block, position / 2);
        follow_rate(block, position / 2);
        follow_peak();
      end
      held_i = out_i;
      held_q = out_q;
    end
    else begin
      if (out_valid !== 1'b0) begin
        output_error($sformatf("out_valid high between samples (block %0d, S0 + %0d)", block, cycle - s0));
      end
      if (out_i !== held_i || out_q !== held_q) begin
        output_error($sformatf("out_i/out_q changed without out_valid: %03h/%03h after %03h/%03h", out_i, out_q, held_i, held_q));
      end
    end
  endfunction

  // Only the first output errors are printed, the block summaries give the rest.
  function automatic void output_error(input string text);
    errors = errors + 1;
    shown_output_errors = shown_output_errors + 1;
    if (shown_output_errors <= 20) begin
      $display("[%0d] ERROR %s", cycle, text);
    end
  endfunction

  function automatic void compare_sample(input int block, input int sample);
    logic [24:0] wanted;
    logic [23:0] seen;
    seen = {out_i, out_q};
    if (seen != 24'h0) begin
      nonzero_outputs = nonzero_outputs + 1;
    end
    if (block >= MAX_BLOCKS) begin
      return;
    end
    if (expect_mode[block] == EXP_NONE) begin
      return;
    end
    wanted = 25'h0;
    if (expect_mode[block] == EXP_FILE) begin
      wanted = expect_mem[expect_line[block] + sample];
      if (wanted[24]) begin
        output_error($sformatf("block %0d sample %0d has no expected line", block, sample));
        return;
      end
    end
    if (corrupt_samples) begin
      wanted[0] = ~wanted[0];
    end
    block_checked[block] = block_checked[block] + 1;
    if (seen !== wanted[23:0]) begin
      block_bad[block] = block_bad[block] + 1;
      output_error($sformatf("block %0d sample %0d at S0 + %0d: out %03h/%03h, expected %03h/%03h (%s)",
                             block, sample, cycle - s0, out_i, out_q, wanted[23:12], wanted[11:0], expect_label[block]));
    end
    if (sample == 511) begin
      if (block_bad[block] == 0 && block_checked[block] == 512) begin
        pass($sformatf("output block %0d: 512 samples equal to %s", block, expect_label[block]));
      end
      else begin
        fail($sformatf("output block %0d: %0d of %0d samples differ from %s",
                       block, block_bad[block], block_checked[block], expect_label[block]));
      end
    end
  endfunction

  function automatic void follow_rate(input int block, input int sample);
    if (!rate_on) begin
      return;
    end
    if (block == 1 && sample == 0) begin
      rate_start_ns = $realtime;
      rate_samples = 0;
    end
    if (block >= 1 && block < 9) begin
      rate_samples = rate_samples + 1;
    end
    if (block == 9 && sample == 0) begin
      rate_end_ns = $realtime;
    end
  endfunction

  function automatic void follow_peak();
    int power;
    if (!peak_on || cycle < peak_from || cycle > peak_to) begin
      return;
    end
    power = $signed(out_i) * $signed(out_i) + $signed(out_q) * $signed(out_q);
    if (power > peak_power) begin
      peak_power = power;
      peak_cycle = cycle;
    end
  endfunction

  // ================================================================
  // Register port monitor
  // ================================================================

  always @(posedge reg_clk) begin
    reg_cycle = reg_cycle + 1;
    if (!rst_n || !reg_rst_n) begin
      port_reset_edges = port_reset_edges + 1;
      rdata_hold = 1'b0;
    end
    else begin
      port_reset_edges = 0;
    end
    // A netlist starts from a random state, so the port is judged only
    // once the power-up reset has reached its logic.
    if (port_reset_edges >= 4) begin
      port_settled = 1'b1;
    end
    if (!port_settled) begin
      ack_before = 1'b0;
    end
    else if (reg_ack === 1'b1 && ack_before) begin
      fail("reg_ack high in two consecutive reg_clk cycles");
    end
    if (port_settled && reg_ack === 1'b1 && reg_req !== 1'b1) begin
      fail("reg_ack high without a request");
    end
    // the reset reaches the port logic through two plain flops
    if (port_settled && reg_ack === 1'b1 && port_reset_edges >= 4) begin
      fail("reg_ack high while the port is held in reset");
    end
    if (port_settled && rdata_hold && reg_ack !== 1'b1 && reg_rdata !== held_rdata) begin
      fail($sformatf("reg_rdata moved from %08h to %08h between acknowledges", held_rdata, reg_rdata));
      rdata_hold = 1'b0;
    end
    ack_before = port_settled && (reg_ack === 1'b1);
  end

  // A reset pulse shorter than a reg_clk cycle may meet no edge of reg_clk
  // and still clears the port's read data, so its fall ends the hold.
  always @(negedge rst_n or negedge reg_rst_n) begin
    rdata_hold = 1'b0;
  end

  // ================================================================
  // Register access
  // ================================================================

  // The request is raised at a falling edge of reg_clk and reg_ack is
  // sampled at the rising edges. With chain set, reg_req stays high and
  // the caller must present the next request at the very next falling
  // edge, so nothing may pass between two chained calls.
  task automatic reg_access(input bit we, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, input bit chain = 1'b0, input int timeout = 400);
    int waited;
    bit acked;
    @(negedge reg_clk);
    if (release_with_request == 1) begin
      reg_rst_n = 1'b1;
      note("reg_rst_n released with a request raised");
    end
    if (release_with_request == 2) begin
      rst_n = 1'b1;
      note("rst_n released with a request raised");
    end
    release_with_request = 0;
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = we ? wdata : 32'(noise24(reg_cycle));
    last_raise_cycle = cycle;
    waited = 0;
    acked = 1'b0;
    rdata = 32'hDEAD_0BAD;
    while (!acked && waited < timeout) begin
      @(posedge reg_clk);
      waited = waited + 1;
      if (reg_ack === 1'b1) begin
        acked = 1'b1;
        rdata = reg_rdata;
      end
    end
    last_ack_cycle = cycle;
    last_latency = waited;
    if (acked) begin
      completed_accesses = completed_accesses + 1;
      rdata_hold = !we;
      held_rdata = rdata;
    end
    else begin
      fail($sformatf("no reg_ack for %s of 0x%02h within %0d reg_clk cycles", we ? "write" : "read", addr, timeout));
    end
    if (!chain || !acked) begin
      @(negedge reg_clk);
      reg_req = 1'b0;
    end
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data, input bit chain = 1'b0,
                           input int timeout = 400);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused, chain, timeout);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data, input int timeout = 400);
    reg_access(1'b0, addr, 32'h0, data, 1'b0, timeout);
  endtask

  function automatic bit register_matches(input string what, input logic [7:0] addr, input logic [31:0] data,
                                          input logic [31:0] mask, input logic [31:0] value, input bit quiet);
    logic [31:0] wanted;
    wanted = value;
    if (corrupt_registers) begin
      wanted = wanted ^ (mask & (~mask + 32'h1));
    end
    if ((data & mask) !== (wanted & mask)) begin
      fail($sformatf("%s: 0x%02h reads %08h, expected %08h under mask %08h", what, addr, data, wanted, mask));
      return 1'b0;
    end
    if (quiet) begin
      checks = checks + 1;
    end
    else begin
      pass($sformatf("%s: 0x%02h reads %08h", what, addr, data));
    end
    return 1'b1;
  endfunction

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] value,
                            input string what, input bit quiet = 1'b0);
    logic [31:0] data;
    bit matched;
    reg_read(addr, data);
    matched = register_matches(what, addr, data, mask, value, quiet);
  endtask

  task automatic start_background(input bit we, input logic [7:0] addr, input logic [31:0] data, input int timeout);
    bg_done = 1'b0;
    bg_we = we;
    bg_addr = addr;
    bg_wdata = data;
    bg_timeout = timeout;
    fork
      begin
        reg_access(bg_we, bg_addr, bg_wdata, bg_rdata, 1'b0, bg_timeout);
        bg_done = 1'b1;
      end
    join_none
    // Return before the falling edge that raises the request, whatever
    // the phase of reg_clk at the call, so that wait_reg_cycles(n) then
    // ends n - 1 cycles after the raise.
    if (reg_clk !== 1'b1) begin
      @(posedge reg_clk);
    end
  endtask

  task automatic wait_background();
    while (!bg_done) begin
      @(posedge reg_clk);
    end
    @(negedge reg_clk);
  endtask

  // ================================================================
  // Tables
  // ================================================================

  function automatic logic [31:0] table_start(input int region, input int index, input int entry);
    return table_mem[(region * TABLE_SLOTS + index) * 64 + 2 * entry][31:0];
  endfunction

  function automatic logic [31:0] table_word(input int region, input int index, input int entry);
    return table_mem[(region * TABLE_SLOTS + index) * 64 + 2 * entry + 1][31:0];
  endfunction

  function automatic int first_enabled(input int region, input int index);
    for (int j = 0; j < 32; j++) begin
      if (table_word(region, index, j)[31]) begin
        return j;
      end
    end
    return -1;
  endfunction

  function automatic int enabled_count(input int region, input int index);
    int count;
    count = 0;
    for (int j = 0; j < 32; j++) begin
      if (table_word(region, index, j)[31]) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  // Writes go to the staged half, chained back to back. With
  // enabled_only the entries without ENABLE are left out, which is
  // only right for a half whose enables were cleared and not set since.
  task automatic load_table(input int region, input int index, input bit enabled_only,
                            input int first = 0, input int last = 31, input bit words_only = 1'b0);
    logic [7:0]  addresses [$];
    logic [31:0] values [$];
    longint      started;
    started = cycle;
    for (int j = first; j <= last; j++) begin
      if (enabled_only && !table_word(region, index, j)[31]) begin
        continue;
      end
      if (!words_only) begin
        addresses.push_back(ADDR_SLOT_START + 8'(j));
        values.push_back(table_start(region, index, j));
      end
      addresses.push_back(ADDR_SLOT_WORD + 8'(j));
      values.push_back(table_word(region, index, j));
    end
    for (int k = 0; k < addresses.size(); k++) begin
      reg_write(addresses[k], values[k], k < addresses.size() - 1);
    end
    note($sformatf("table %0d of region %0d: %0d writes in %0d cycles", index, region, addresses.size(), cycle - started));
  endtask

  task automatic check_table(input int region, input int index, input bit active, input bit enabled_only,
                             input string what, input int first = 0, input int last = 31);
    logic [7:0]  start_base;
    logic [7:0]  word_base;
    logic [31:0] data;
    int          good;
    int          tried;
    bit          matched;
    start_base = active ? ADDR_ACTIVE_START : ADDR_SLOT_START;
    word_base = active ? ADDR_ACTIVE_WORD : ADDR_SLOT_WORD;
    good = 0;
    tried = 0;
    for (int j = first; j <= last; j++) begin
      if (enabled_only && !table_word(region, index, j)[31]) begin
        continue;
      end
      reg_read(start_base + 8'(j), data);
      matched = register_matches($sformatf("%s entry %0d start", what, j), start_base + 8'(j), data,
                                 ALL_BITS, table_start(region, index, j) & START_MASK, 1'b1);
      good = good + int'(matched);
      reg_read(word_base + 8'(j), data);
      matched = register_matches($sformatf("%s entry %0d word", what, j), word_base + 8'(j), data,
                                 ALL_BITS, table_word(region, index, j) & WORD_MASK, 1'b1);
      good = good + int'(matched);
      tried = tried + 2;
    end
    if (good == tried && tried > 0) begin
      pass($sformatf("%s: %0d table registers read back", what, tried));
    end
    else begin
      fail($sformatf("%s: %0d of %0d table registers read back", what, good, tried));
    end
  endtask

  // ================================================================
  // Cases
  // ================================================================

  task automatic load_case(input int region, input string name, input int blocks, input int tables);
    string dir;
    int    base;
    int    missing;
    dir = {"tests/cases/", name, "/"};
    base = region * REGION_LINES;
    for (int k = 0; k < REGION_LINES; k++) begin
      input_mem[base + k] = 25'h100_0000;
      expect_mem[base + k] = 25'h100_0000;
    end
    for (int k = 0; k < TABLE_SLOTS * 64; k++) begin
      table_mem[region * TABLE_SLOTS * 64 + k] = 33'h1_0000_0000;
    end
    $readmemh({dir, "input.hex"}, input_mem, base);
    $readmemh({dir, "expect.hex"}, expect_mem, base);
    for (int k = 0; k < tables; k++) begin
      $readmemh($sformatf("%stable%0d.hex", dir, k), table_mem, (region * TABLE_SLOTS + k) * 64);
    end
    missing = 0;
    for (int k = 0; k < blocks * 512; k++) begin
      missing = missing + int'(input_mem[base + k][24]) + int'(expect_mem[base + k][24]);
    end
    for (int k = 0; k < tables * 64; k++) begin
      missing = missing + int'(table_mem[region * TABLE_SLOTS * 64 + k][32]);
    end
    if (missing != 0) begin
      fail($sformatf("case %s: %0d vector lines missing for %0d blocks and %0d tables", name, missing, blocks, tables));
    end
    else if (blocks < 12 && (!input_mem[base + blocks * 512][24] || !expect_mem[base + blocks * 512][24])) begin
      fail($sformatf("case %s holds more than the %0d blocks this bench knows", name, blocks));
    end
    else begin
      pass($sformatf("case %s: %0d blocks and %0d tables loaded", name, blocks, tables));
    end
  endtask

  function automatic int case_line(input int region, input int block);
    return region * REGION_LINES + block * 512;
  endfunction

  // ================================================================
  // Schedule, stream and expectation set-up
  // ================================================================

  task automatic wait_cycle(input longint target);
    @(negedge clk);
    while (cycle + 1 < target) begin
      @(negedge clk);
    end
    if (cycle + 1 > target) begin
      fail($sformatf("test flow late: wanted cycle %0d", target));
    end
  endtask

  task automatic wait_past(input longint target);
    @(negedge clk);
    while (cycle + 1 < target) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_reg_cycles(input int count);
    repeat (count) begin
      @(negedge reg_clk);
    end
  endtask

  // Timeout of an access that may be held over a switch. The hold is
  // counted in clk cycles, so above 1 ns the timeout grows with the period.
  function automatic int held_timeout();
    return int'(600 * (period_ps > 1000 ? period_ps : 1000) / 1000);
  endfunction

  function automatic void schedule_strobe(input longint at, input int length = 1);
    if (at <= cycle + 1) begin
      fail($sformatf("strobe for cycle %0d scheduled too late", at));
    end
    for (int k = 0; k < length; k++) begin
      strobe_map[at + k] = 1'b1;
    end
  endfunction

  function automatic void strobe_on_grid(input int grid, input int length = 1);
    if (s0 < 0) begin
      fail("strobe on the grid asked for without a schedule");
      return;
    end
    schedule_strobe(s0 + longint'(grid) * BLOCK, length);
  endfunction

  task automatic start_schedule(input int lead = 20);
    longint at;
    at = cycle + lead;
    pre_noise_until = at;
    schedule_strobe(at);
    wait_cycle(at + 1);
    if (s0 == at) begin
      pass($sformatf("schedule started at S0 = %0d", at));
    end
    else begin
      fail($sformatf("strobe at %0d did not start the schedule (S0 %0d)", at, s0));
    end
  endtask

  // first output block of a table whose strobe came at S0 + 1,024 M
  function automatic int switch_block(input int grid);
    return (grid * BLOCK + D_SWITCH - O_CYCLES) / BLOCK;
  endfunction

  task automatic wait_grid(input int grid, input int after = 0);
    wait_cycle(s0 + longint'(grid) * BLOCK + after);
  endtask

  task automatic wait_block_done(input int block);
    wait_past(s0 + O_CYCLES + longint'(block) * BLOCK + 1024);
  endtask

  function automatic void feed(input int first_block, input int count, input int region, input int case_block);
    for (int k = 0; k < count; k++) begin
      input_line[first_block + k] = case_line(region, case_block + k);
    end
  endfunction

  function automatic void feed_fill(input int first_block, input int last_block, input int source);
    for (int k = first_block; k <= last_block; k++) begin
      input_line[k] = source;
    end
  endfunction

  function automatic void expect_file(input int first_block, input int count, input int region,
                                      input int case_block, input string name);
    for (int k = 0; k < count; k++) begin
      expect_mode[first_block + k] = EXP_FILE;
      expect_line[first_block + k] = case_line(region, case_block + k);
      expect_label[first_block + k] = $sformatf("%s block %0d", name, case_block + k);
    end
  endfunction

  function automatic void expect_zero(input int first_block, input int count);
    for (int k = 0; k < count; k++) begin
      expect_mode[first_block + k] = EXP_ZERO;
      expect_label[first_block + k] = "zero";
    end
  endfunction

  function automatic void add_fault(input int block, input int pair, input int kind);
    fault_block.push_back(block);
    fault_pair.push_back(pair);
    fault_kind.push_back(kind);
  endfunction

  function automatic void clear_stream(input int phase);
    stream_on = 1'b1;
    stream_phase = phase;
    stream_from = 0;
    pre_noise_until = 0;
    fault_block.delete();
    fault_pair.delete();
    fault_kind.delete();
    for (int k = 0; k < MAX_BLOCKS; k++) begin
      input_line[k] = SRC_ZERO;
    end
  endfunction

  // Every block that was given an expectation must have been seen whole.
  function automatic void end_segment(input string what);
    int expected;
    int seen;
    expected = 0;
    seen = 0;
    for (int k = 0; k < MAX_BLOCKS; k++) begin
      if (expect_mode[k] != EXP_NONE) begin
        expected = expected + 512;
        seen = seen + block_checked[k];
        if (block_checked[k] != 512) begin
          fail($sformatf("%s: output block %0d had %0d of 512 samples checked", what, k, block_checked[k]));
        end
      end
      expect_mode[k] = EXP_NONE;
      block_checked[k] = 0;
      block_bad[k] = 0;
      expect_label[k] = "";
    end
    if (expected == 0) begin
      fail($sformatf("%s: no output sample was given an expectation", what));
    end
    else if (seen == expected) begin
      pass($sformatf("%s: %0d output samples checked", what, seen));
    end
  endfunction

  // ================================================================
  // Resets
  // ================================================================

  // Both resets are held for 24 cycles of clk and for four rising edges
  // of reg_clk, which at 1 ns do not fit in the 24 cycles. The register
  // port monitor starts at the fourth.
  task automatic power_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_cycles(24);
    while (port_reset_edges < 4) begin
      @(negedge clk);
    end
    reg_rst_n = 1'b1;
    rst_n = 1'b1;
    wait_reg_cycles(4);
  endtask

  // rst_n alone, asserted and released at falling edges of clk
  task automatic pulse_rst(input int low_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    note("rst_n asserted");
    wait_cycles(low_cycles);
    rst_n = 1'b1;
    note("rst_n released");
  endtask

  task automatic pulse_reg_rst(input int low_cycles);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    note("reg_rst_n asserted");
    wait_reg_cycles(low_cycles);
    reg_rst_n = 1'b1;
    note("reg_rst_n released");
  endtask

  function automatic void forget_schedule();
    stream_on = 1'b0;
    first_valid_cycle = -1;
  endfunction

  // ================================================================
  // Commit tasks
  // ================================================================

  task automatic commit(input int half);
    reg_write(ADDR_COMMIT, 32'(half));
  endtask

  task automatic expect_commit(input logic [31:0] value, input string what, input bit with_target = 1'b1);
    reg_expect(ADDR_COMMIT, with_target ? 32'hFFFF_FFFF : 32'hFFFF_FFF7, value, what);
  endtask

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    reg_expect(ADDR_STATUS, mask, value, what);
  endtask

  // ================================================================
  // Run: workload
  // ================================================================

  task automatic run_workload();
    real msps;
    real wanted_msps;
    longint latency;
    load_case(0, "workload", 10, 1);
    power_up();
    load_table(0, 0, 1'b0);
    commit(1);
    expect_commit(COMMIT_ARMED | COMMIT_TARGET, "commit of half 1 armed");
    clear_stream(0);
    feed(0, 10, 0, 0);
    expect_file(0, 10, 0, 0, "workload");
    rate_on = 1'b1;
    start_schedule();
    wait_block_done(9);
    end_segment("workload");
    expect_status(32'hFFFF_FFFF, STATUS_STARTED, "status after the workload");

    latency = first_valid_cycle - s0 + 511;
    $display("FIGURE latency_cycles %0d", latency);
    if (latency == L_CYCLES) begin
      pass($sformatf("latency %0d cycles", latency));
    end
    else begin
      fail($sformatf("latency %0d cycles, expected %0d", latency, L_CYCLES));
    end
    wanted_msps = 1000.0 / (2.0 * period_ns);
    if (rate_end_ns > rate_start_ns) begin
      msps = real'(rate_samples) * 1000.0 / (rate_end_ns - rate_start_ns);
    end
    else begin
      msps = 0.0;
    end
    $display("FIGURE msps %0.1f", msps);
    if (rate_samples == 8 * 512 && msps > wanted_msps * 0.999 && msps < wanted_msps * 1.001) begin
      pass($sformatf("throughput %0.1f MS/s over %0d samples", msps, rate_samples));
    end
    else begin
      fail($sformatf("throughput %0.1f MS/s over %0d samples, expected %0.1f", msps, rate_samples, wanted_msps));
    end
  endtask

  // ================================================================
  // Run: r1_tone
  // ================================================================

  task automatic run_r1_tone();
    load_case(0, "r1_tone", 10, 1);
    load_case(1, "saturate", 6, 1);
    power_up();
    expect_status(32'hFFFF_FFFF, STATUS_MUTED, "status after reset");
    load_table(0, 0, 1'b1);
    commit(1);
    clear_stream(1);
    feed(0, 10, 0, 0);
    expect_file(0, 5, 0, 0, "r1_tone");
    start_schedule();
    wait_grid(0, 30);
    strobe_on_grid(2);
    wait_grid(2, 700);
    expect_commit(COMMIT_ACTIVE, "half 1 active, strobe with nothing armed", 1'b0);
    expect_status(32'hFFFF_FFFF, STATUS_STARTED, "started, not muted, no fault");
    wait_block_done(4);
    end_segment("r1_tone");

    // clipped tone at trim 255, saturating the weight, every IFFT stage and the output
    pulse_rst(10);
    forget_schedule();
    load_table(1, 0, 1'b1);
    commit(1);
    clear_stream(0);
    feed(0, 6, 1, 0);
    expect_file(0, 6, 1, 0, "saturate");
    start_schedule();
    wait_block_done(5);
    end_segment("saturate");
  endtask

  // ================================================================
  // Run: r2_slots
  // ================================================================

  task automatic run_r2_slots();
    load_case(0, "r2_gaps", 6, 1);
    load_case(1, "r2_wrap", 8, 1);
    power_up();
    load_table(0, 0, 1'b1);
    commit(1);
    clear_stream(0);
    feed(0, 6, 0, 0);
    expect_file(0, 3, 0, 0, "r2_gaps");
    start_schedule();
    wait_block_done(2);
    end_segment("r2_gaps");

    // the stream goes on while rst_n is low
    pulse_rst(12);
    forget_schedule();
    load_table(1, 0, 1'b1);
    commit(1);
    expect_commit(COMMIT_ARMED | COMMIT_TARGET, "commit of the wrap table armed");
    clear_stream(1);
    feed(0, 8, 1, 0);
    expect_file(0, 3, 1, 0, "r2_wrap");
    start_schedule();
    wait_block_done(2);
    end_segment("r2_wrap");
  endtask

  // ================================================================
  // Run: r3_switch
  // ================================================================

  task automatic run_r3_switch();
    logic [31:0] data;
    int          entry0;
    int          entry1;
    bit          matched;
    longint      strobe;
    load_case(0, "switch", 10, 2);
    power_up();
    entry0 = first_enabled(0, 0);
    entry1 = first_enabled(0, 1);

    // Table 1 is armed for the strobe at M = 5, so output block 3 is the
    // first of the new table. A first schedule puts the entries into
    // half 0, so that after rst_n only their words are written again.
    commit(1);
    clear_stream(0);
    feed_fill(0, MAX_BLOCKS - 1, SRC_NOISE);
    start_schedule();
    wait_grid(2, 560);
    expect_commit(COMMIT_ACTIVE, "empty half 1 active", 1'b0);
    load_table(0, 1, 1'b1);
    commit(0);

    // an off-grid strobe must not take the armed commit
    strobe = cycle + 20;
    if ((strobe - s0) % BLOCK == 0) begin
      strobe = strobe + 1;
    end
    schedule_strobe(strobe);
    wait_cycle(strobe + 30);
    expect_status(STATUS_STICKY, STATUS_OFFGRID, "off-grid strobe recorded");
    reg_write(ADDR_STATUS, STATUS_OFFGRID);
    expect_status(STATUS_STICKY, 32'h0, "OFFGRID cleared by writing 1");
    expect_commit(COMMIT_ACTIVE | COMMIT_ARMED, "commit still armed after the off-grid strobe");
    pulse_rst(10);
    forget_schedule();

    // table 0 from the first strobe
    load_table(0, 0, 1'b1);
    commit(1);
    expect_commit(COMMIT_ARMED | COMMIT_TARGET, "commit of table 0 armed");
    clear_stream(0);
    feed(0, 10, 0, 0);
    expect_file(0, 7, 0, 0, "switch");
    start_schedule();
    reg_read(ADDR_ACTIVE_WORD + 8'(entry0), data, held_timeout());
    check_held("read of the active table after the first strobe", s0, 2590);
    matched = register_matches("active word after the first switch", ADDR_ACTIVE_WORD + 8'(entry0), data,
                               ALL_BITS, table_word(0, 0, entry0) & WORD_MASK, 1'b0);

    // table 1 armed for the strobe at M = 5
    load_table(0, 1, 1'b1, 0, 31, 1'b1);
    commit(0);
    if (cycle > s0 + 5 * BLOCK - 200) begin
      fail($sformatf("table 1 written too late for the strobe at M = 5 (S0 + %0d)", cycle - s0));
    end
    reg_expect(ADDR_ACTIVE_WORD + 8'(entry1), ALL_BITS, table_word(0, 0, entry1) & WORD_MASK,
               "active table read before the switch strobe");

    // strobe held for two cycles at M = 5, then a write that must wait
    strobe_on_grid(5, 2);
    wait_grid(5, 4);
    expect_commit(COMMIT_ACTIVE | COMMIT_PENDING, "COMMIT pending for half 0 after the strobe at M = 5");
    reg_write(ADDR_SLOT_WORD + 8'(entry1), 32'h8123_4567, 1'b0, held_timeout());
    check_held("write to the staged table after the switch strobe", s0 + 5 * BLOCK, 542);
    expect_status(STATUS_STICKY, STATUS_OFFGRID, "second strobe cycle counted off the grid");
    expect_commit(32'h0, "table 1 active, nothing armed", 1'b0);
    reg_expect(ADDR_SLOT_WORD + 8'(entry1), ALL_BITS, 32'h8123_4567, "held write landed in the new staged half");
    reg_expect(ADDR_ACTIVE_WORD + 8'(entry1), ALL_BITS, table_word(0, 1, entry1) & WORD_MASK,
               "active word after the switch");
    reg_expect(ADDR_ACTIVE_START + 8'(entry1), ALL_BITS, table_start(0, 1, entry1) & START_MASK,
               "active start kept over rst_n");
    reg_write(ADDR_STATUS, STATUS_STICKY);

    // a grid strobe with nothing armed changes nothing
    strobe_on_grid(7);
    wait_grid(7, 600);
    expect_status(STATUS_STICKY | STATUS_STARTED, STATUS_STARTED, "grid strobe without commit left no fault");
    expect_commit(32'h0, "still table 1 after the idle strobe", 1'b0);
    wait_block_done(6);
    end_segment("switch");
  endtask

  // A COMMIT read is answered while the switch is pending, so it must
  // come back well before the earliest pass boundary.
  function automatic void check_prompt(input string what, input longint strobe, input int boundary);
    longint latest;
    latest = strobe + boundary - 64;
    if (corrupt == "held") begin
      latest = strobe;
    end
    if (last_ack_cycle < latest) begin
      pass($sformatf("%s: answered at strobe + %0d, before the pass boundary", what, last_ack_cycle - strobe));
    end
    else begin
      fail($sformatf("%s: answered only at strobe + %0d", what, last_ack_cycle - strobe));
    end
  endfunction

  // A held access must not be carried out before the pass boundary,
  // which lies P_SEARCH cycles before the bank read at 2,590. The
  // bound below allows a search pipeline of up to 64 cycles.
  function automatic void check_held(input string what, input longint strobe, input int boundary);
    longint earliest;
    longint latest;
    earliest = strobe + boundary - 64;
    latest = strobe + boundary + 150;
    if (corrupt == "held") begin
      earliest = earliest + 200;
    end
    if (last_ack_cycle < earliest) begin
      fail($sformatf("%s: acknowledged at strobe + %0d, before the pass boundary", what, last_ack_cycle - strobe));
    end
    else if (last_ack_cycle > latest) begin
      fail($sformatf("%s: acknowledged only at strobe + %0d", what, last_ack_cycle - strobe));
    end
    else begin
      pass($sformatf("%s: held, acknowledged at strobe + %0d", what, last_ack_cycle - strobe));
    end
  endfunction

  // ================================================================
  // Run: r3_grid
  // ================================================================

  task automatic run_r3_grid();
    longint release_cycle;
    load_case(0, "r1_tone", 10, 1);
    power_up();
    load_table(0, 0, 1'b1);

    // Half 1 holds the r1 table, nothing is armed at S0. The rotation
    // of a slot changes with offset times block, so a case may be
    // shifted by an odd number of blocks only because r1 has an even
    // offset.
    clear_stream(1);
    feed(0, 2, 0, 0);
    feed_fill(2, 2, SRC_NOISE);
    feed(3, 2, 0, 0);
    feed_fill(5, MAX_BLOCKS - 1, SRC_NOISE);
    expect_file(switch_block(2), 1, 0, 0, "r1_tone");
    expect_zero(switch_block(3) + 1, 1);
    expect_file(switch_block(5), 2, 0, 0, "r1_tone");
    start_schedule();
    commit(1);
    expect_commit(COMMIT_ARMED | COMMIT_TARGET, "commit armed after S0");
    strobe_on_grid(2);
    wait_grid(2, 560);
    commit(0);
    expect_commit(COMMIT_ACTIVE | COMMIT_ARMED, "mute commit armed for M = 3");
    strobe_on_grid(3);
    wait_grid(3, 560);
    commit(1);
    expect_commit(COMMIT_ARMED | COMMIT_TARGET, "r1 commit armed for M = 5");
    strobe_on_grid(5);
    wait_block_done(4);
    end_segment("strobes at M = 2, 3 and 5");

    // rst_n alone mid-traffic, then a strobe held from cycle K_RESET - 1
    wait_cycles(100);
    @(negedge clk);
    rst_n = 1'b0;
    note("rst_n asserted mid-traffic");
    forget_schedule();
    wait_cycles(16);
    rst_n = 1'b1;
    release_cycle = cycle + 1;
    schedule_strobe(release_cycle + K_RESET - 1, 2);
    clear_stream(0);
    wait_cycle(release_cycle + K_RESET + 1);
    if (s0 == release_cycle + K_RESET) begin
      pass($sformatf("strobe taken first at release + %0d", K_RESET));
    end
    else begin
      fail($sformatf("schedule after reset at %0d, release at %0d", s0, release_cycle));
    end
    stream_from = s0 + 300;
    feed_fill(0, 0, SRC_NOISE);
    feed(1, 2, 0, 0);
    feed_fill(3, MAX_BLOCKS - 1, SRC_NOISE);
    expect_zero(0, 1);
    expect_file(switch_block(3), 2, 0, 0, "r1_tone");

    // only the words are written again, the starts were kept
    load_table(0, 0, 1'b1, 0, 31, 1'b1);
    commit(1);
    expect_commit(COMMIT_ARMED | COMMIT_TARGET, "commit armed after rst_n");
    strobe_on_grid(3);
    wait_grid(3, 600);
    expect_status(32'hFFFF_FFFF, STATUS_STARTED | STATUS_SHORT, "late stream counted short, no off-grid strobe");
    wait_block_done(2);
    end_segment("strobe at M = 3 after rst_n");
  endtask

  // ================================================================
  // Run: r4_resets
  // ================================================================

  task automatic run_r4_resets();
    logic [31:0] data;
    longint      release_cycle;
    load_case(0, "workload", 10, 1);

    // a request raised while both resets are low is carried out once after
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_cycles(24);
    start_background(1'b1, ADDR_SCRATCH, 32'h1234_5678, 800);
    wait_reg_cycles(6);
    reg_rst_n = 1'b1;
    wait_reg_cycles(3);
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle + 1;
    wait_background();
    if (last_ack_cycle > release_cycle) begin
      pass($sformatf("request raised in reset acknowledged %0d cycles after the release", last_ack_cycle - release_cycle));
    end
    else begin
      fail("request raised in reset acknowledged before the release");
    end
    reg_expect(ADDR_SCRATCH, ALL_BITS, 32'h1234_5678, "write held through the reset");

    load_table(0, 0, 1'b0);
    commit(1);
    clear_stream(0);
    feed(0, 10, 0, 0);
    expect_file(0, 2, 0, 0, "workload");
    start_schedule();
    wait_grid(3, 100);
    schedule_strobe(cycle + 9);
    wait_cycles(12);

    // reg_rst_n alone after a completed write, request with its release
    reg_write(ADDR_SCRATCH, 32'hCAFE_0001);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    note("reg_rst_n asserted after a completed write");
    wait_reg_cycles(3);
    release_with_request = 1;
    reg_expect(ADDR_SCRATCH, ALL_BITS, 32'hCAFE_0001, "request raised with the release of reg_rst_n, SCRATCH kept");
    expect_commit(COMMIT_ACTIVE, "reg_rst_n left the commit state alone", 1'b0);
    expect_status(32'hFFFF_FFFF, STATUS_STARTED | STATUS_OFFGRID, "reg_rst_n left STATUS alone");

    // reg_rst_n alone with requests in flight, cut early and late
    start_background(1'b1, ADDR_SLOT_START + 8'd3, 32'h0000_0155, 800);
    pulse_reg_rst(5);
    wait_background();
    reg_expect(ADDR_SLOT_START + 8'd3, ALL_BITS, 32'h0000_0155, "write cut early by reg_rst_n carried out");
    start_background(1'b1, ADDR_SCRATCH, 32'hCAFE_0002, 800);
    wait_reg_cycles(3);
    pulse_reg_rst(5);
    wait_background();
    reg_expect(ADDR_SCRATCH, ALL_BITS, 32'hCAFE_0002, "write cut late by reg_rst_n carried out");
    wait_block_done(1);
    end_segment("output through reg_rst_n");

    // rst_n alone mid-traffic with a commit in flight
    start_background(1'b1, ADDR_COMMIT, 32'h1, 800);
    wait_reg_cycles(2);
    pulse_rst(40);
    forget_schedule();
    release_cycle = cycle + 1;
    wait_background();
    if (last_ack_cycle > release_cycle) begin
      pass("commit in flight acknowledged after rst_n");
    end
    else begin
      fail("commit in flight acknowledged during rst_n");
    end
    expect_commit(COMMIT_ARMED | COMMIT_TARGET, "commit in flight carried out after rst_n");
    reg_expect(ADDR_SCRATCH, ALL_BITS, 32'h0, "SCRATCH cleared by rst_n");
    expect_status(32'hFFFF_FFFF, STATUS_MUTED, "STATUS reset by rst_n");
    reg_expect(ADDR_SLOT_START + 8'd3, ALL_BITS, table_start(0, 0, 3) & START_MASK, "staged start kept over rst_n");
    reg_expect(ADDR_ACTIVE_START + 8'd3, ALL_BITS, 32'h0000_0155, "active start kept over rst_n");
    reg_expect(ADDR_ACTIVE_WORD + 8'd3, 32'hF000_0000, 32'h0, "active enable cleared by rst_n");
    reg_expect(ADDR_SLOT_WORD + 8'd3, ALL_BITS, table_word(0, 0, 3) & 32'h0FFF_FFFF, "staged word kept, enable cleared");

    // rst_n pulse, request raised with its release
    @(negedge reg_clk);
    rst_n = 1'b0;
    note("rst_n asserted");
    wait_reg_cycles(3);
    completed_accesses = 0;
    release_with_request = 2;
    expect_commit(32'h0, "request raised with the release of rst_n, commit disarmed");

    // odd number of accesses, the last one arming a commit that is taken
    if (completed_accesses % 2 == 1) begin
      reg_expect(ADDR_ID, ALL_BITS, ID_VALUE, "ID");
    end
    commit(1);
    note($sformatf("%0d accesses since the reset, the last one a commit", completed_accesses));
    clear_stream(0);
    feed_fill(0, MAX_BLOCKS - 1, SRC_NOISE);
    start_schedule();
    wait_grid(2, 800);

    // rst_n low for 4 ns between two edges of reg_clk
    @(posedge reg_clk);
    #(0.6);
    rst_n = 1'b0;
    #(4.0);
    rst_n = 1'b1;
    note("rst_n pulsed for 4 ns");
    forget_schedule();
    wait_reg_cycles(10);
    expect_commit(32'h0, "no commit armed after the short rst_n pulse", 1'b0);
    clear_stream(1);
    feed_fill(0, MAX_BLOCKS - 1, SRC_NOISE);
    expect_zero(0, 1);
    start_schedule();
    wait_block_done(0);
    end_segment("muted after the short pulse");
    expect_commit(32'h0, "half 0 still active after the strobe", 1'b0);
  endtask

  // ================================================================
  // Run: r4_replay
  // ================================================================

  task automatic run_r4_replay();
    int commit_latency;
    load_case(0, "workload", 10, 1);
    power_up();
    load_table(0, 0, 1'b0);
    commit(1);
    commit_latency = last_latency;
    clear_stream(1);
    feed(0, 10, 0, 0);
    expect_file(0, 2, 0, 0, "workload");
    expect_zero(3, 2);
    start_schedule();
    wait_grid(2, 600);

    // Half 0 has nothing enabled, so table B mutes. Its commit is cut by
    // reg_rst_n at the second falling edge of reg_clk after the request.
    // The clk side has carried it out by then at any period up to 2.5 ns,
    // and reg_ack could rise only three edges later.
    start_background(1'b1, ADDR_COMMIT, 32'h0, 1200);
    wait_reg_cycles(3);
    reg_rst_n = 1'b0;
    note($sformatf("reg_rst_n asserted 2 reg_clk cycles into a commit that takes %0d", commit_latency));
    strobe_on_grid(4);
    wait_grid(4, 700);
    if (bg_done) begin
      fail("the cut commit was acknowledged before the reset reached the port");
    end
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    note("reg_rst_n released with the commit request still raised");
    wait_background();
    expect_commit(32'h0, "repeated commit of the new active half had no effect", 1'b0);
    expect_status(32'hFFFF_FFFF, STATUS_STARTED | STATUS_MUTED, "table B active and muted");
    wait_block_done(4);
    end_segment("switch across the cut commit");
  endtask

  // ================================================================
  // Run: r5_cadence
  // ================================================================

  task automatic run_r5_cadence();
    load_case(0, "short", 6, 1);
    power_up();
    load_table(0, 0, 1'b0);
    commit(1);
    clear_stream(0);
    feed(0, 6, 0, 0);
    add_fault(1, 50, FAULT_SECOND);
    add_fault(2, 77, FAULT_SKIP);
    add_fault(3, 300, FAULT_SKIP);
    add_fault(3, 301, FAULT_FIRST);
    add_fault(4, 10, FAULT_EXTRA);
    expect_file(0, 6, 0, 0, "short");
    start_schedule();

    wait_grid(0, 600);
    expect_status(STATUS_STICKY, 32'h0, "no stream fault in block 0");
    wait_grid(1, 200);
    expect_status(STATUS_STICKY, STATUS_SLIP, "slip by one cycle sets SLIP alone");
    reg_write(ADDR_STATUS, STATUS_SLIP);
    expect_status(STATUS_STICKY, 32'h0, "SLIP cleared by writing 1");

    wait_grid(2, 260);
    expect_status(STATUS_STICKY, STATUS_SHORT, "stop of three cycles sets SHORT alone");
    reg_write(ADDR_STATUS, 32'h0);
    reg_write(ADDR_STATUS, STATUS_OFFGRID | STATUS_EXTRA | STATUS_SLIP);
    expect_status(STATUS_STICKY, STATUS_SHORT, "writes of 0 and of other bits leave SHORT set");
    reg_write(ADDR_STATUS, STATUS_SHORT);
    expect_status(STATUS_STICKY, 32'h0, "SHORT cleared by writing 1");

    wait_grid(3, 700);
    expect_status(STATUS_STICKY, STATUS_SHORT | STATUS_SLIP, "missing pair with a phase change sets SHORT and SLIP");
    reg_write(ADDR_STATUS, STATUS_SLIP);
    expect_status(STATUS_STICKY, STATUS_SHORT, "SLIP cleared alone");
    reg_write(ADDR_STATUS, STATUS_SHORT);

    wait_grid(4, 100);
    expect_status(STATUS_EXTRA | STATUS_SHORT | STATUS_OFFGRID, STATUS_EXTRA, "second valid in a pair sets EXTRA");
    reg_write(ADDR_STATUS, STATUS_STICKY);
    expect_status(STATUS_STICKY, 32'h0, "all sticky bits cleared");
    wait_block_done(5);
    end_segment("short");
  endtask

  // ================================================================
  // Run: r6_mute
  // ================================================================

  // Stale entry j moves the r1 tone at source bin 331 into bins 6 j to
  // 6 j + 5, so any of them left enabled shows in the output.
  function automatic logic [31:0] stale_word(input int entry);
    logic [9:0] offset;
    offset = 10'(331 - 6 * entry - 3);
    return {1'b1, 3'b000, 8'd128, offset, 10'(6 * entry + 5)};
  endfunction

  task automatic run_r6_mute();
    int loud;
    load_case(0, "r1_tone", 10, 1);
    power_up();

    // three commits: stale entries in half 1, r1 in half 0, half 1 again
    for (int j = 0; j < 16; j++) begin
      reg_write(ADDR_SLOT_START + 8'(j), 32'(6 * j), 1'b1);
      reg_write(ADDR_SLOT_WORD + 8'(j), stale_word(j), j < 15);
    end
    commit(1);
    clear_stream(0);
    feed(0, 10, 0, 0);
    start_schedule();
    wait_grid(2, 600);
    load_table(0, 0, 1'b1);
    commit(0);
    expect_commit(COMMIT_ACTIVE | COMMIT_ARMED, "second commit armed");
    strobe_on_grid(3);
    wait_grid(3, 560);
    commit(1);
    expect_commit(COMMIT_ARMED | COMMIT_TARGET, "third commit armed");
    strobe_on_grid(4);
    wait_past(s0 + O_CYCLES + 2 * BLOCK);
    nonzero_outputs = 0;
    wait_block_done(2);
    loud = nonzero_outputs;
    if (loud > 256) begin
      pass($sformatf("stale entries carry the tone while enabled (%0d samples not 0)", loud));
    end
    else begin
      fail($sformatf("stale entries gave only %0d samples not 0", loud));
    end
    expect_commit(COMMIT_ACTIVE, "half 1 active after three commits", 1'b0);

    // rst_n alone mid-traffic, muted until the next commit and strobe
    pulse_rst(20);
    forget_schedule();
    expect_commit(32'h0, "rst_n made half 0 active and disarmed");
    expect_status(32'hFFFF_FFFF, STATUS_MUTED, "STATUS after rst_n");
    clear_stream(0);
    feed_fill(0, 0, SRC_NOISE);
    feed(1, 9, 0, 0);
    expect_zero(0, 1);
    expect_file(1, 3, 0, 0, "r1_tone");
    start_schedule();

    // entries 16 to 31 written again, slot 16 takes the r1 entry
    for (int j = 16; j < 32; j++) begin
      reg_write(ADDR_SLOT_START + 8'(j), j == 16 ? table_start(0, 0, first_enabled(0, 0)) : 32'(j * 31), 1'b1);
      reg_write(ADDR_SLOT_WORD + 8'(j), j == 16 ? table_word(0, 0, first_enabled(0, 0)) : 32'h0000_0000, j < 31);
    end
    reg_expect(ADDR_SLOT_WORD + 8'd5, ALL_BITS, stale_word(5) & 32'h0FFF_FFFF, "stale entry 5 kept its word, enable cleared");
    commit(1);
    expect_commit(COMMIT_ARMED | COMMIT_TARGET, "partial table armed");
    strobe_on_grid(3);
    wait_grid(3, 600);
    expect_status(32'hFFFF_FFFF, STATUS_STARTED, "partial table active, not muted");
    reg_expect(ADDR_ACTIVE_WORD + 8'd5, 32'h8000_0000, 32'h0, "stale entry 5 not enabled in the active half");
    wait_block_done(3);
    end_segment("partial reload after rst_n");
  endtask

  // ================================================================
  // Run: r7_zero
  // ================================================================

  task automatic run_r7_zero();
    longint input_cycle;
    load_case(0, "zero", 6, 1);
    load_case(1, "impulse", 6, 1);
    power_up();
    load_table(0, 0, 1'b0);
    commit(1);
    clear_stream(0);
    feed(0, 6, 0, 0);
    expect_file(0, 3, 0, 0, "zero");
    start_schedule();
    wait_block_done(2);
    end_segment("zero input");

    // impulse at input sample 100 of block 1, taken in the second cycle of its pair
    pulse_rst(10);
    forget_schedule();
    load_table(1, 0, 1'b1);
    commit(1);
    clear_stream(1);
    feed(0, 6, 1, 0);
    expect_file(0, 3, 1, 0, "impulse");
    start_schedule();
    input_cycle = s0 + BLOCK + 2 * 100 + 2;
    peak_on = 1'b1;
    peak_from = s0 + O_CYCLES;
    peak_to = s0 + O_CYCLES + 3 * BLOCK;
    peak_power = -1;
    wait_block_done(2);
    end_segment("impulse");
    if (peak_cycle - input_cycle == L_CYCLES - 1) begin
      pass($sformatf("impulse peak %0d cycles after its input in the second cycle of its pair", L_CYCLES - 1));
    end
    else begin
      fail($sformatf("impulse peak %0d cycles after its input, expected %0d", peak_cycle - input_cycle, L_CYCLES - 1));
    end
    expect_status(32'hFFFF_FFFF, STATUS_STARTED, "no stream fault in the impulse schedule");
  endtask

  // ================================================================
  // Run: r8_oddslots
  // ================================================================

  task automatic run_r8_oddslots();
    logic [31:0] data;
    int          longest;
    int          good;
    load_case(0, "r8_oddslots", 6, 1);
    power_up();
    load_table(0, 0, 1'b0);
    commit(1);
    clear_stream(0);
    feed(0, 6, 0, 0);
    expect_file(0, 6, 0, 0, "r8_oddslots");
    start_schedule();
    wait_grid(2, 700);

    // table words share the slot macro with the remap
    longest = 0;
    good = 0;
    check_table(0, 0, 1'b1, 1'b0, "active r8 table");
    for (int j = 0; j < 32; j++) begin
      reg_write(ADDR_SLOT_WORD + 8'(j), 32'(j * 32'h0004_1041) & 32'h0FFF_FFFF);
      if (last_latency > longest) begin
        longest = last_latency;
      end
      reg_read(ADDR_SLOT_WORD + 8'(j), data);
      if (last_latency > longest) begin
        longest = last_latency;
      end
      good = good + int'(register_matches("staged word during r8 traffic", ADDR_SLOT_WORD + 8'(j), data,
                                          ALL_BITS, 32'(j * 32'h0004_1041) & 32'h0FFF_FFFF, 1'b1));
    end
    if (good == 32) begin
      pass($sformatf("64 staged word accesses during r8 traffic, longest %0d reg_clk cycles", longest));
    end
    wait_block_done(5);
    end_segment("r8_oddslots");
    switch_reads();
  endtask

  // Half 0 takes the r8 table with TRIM bit 0 inverted, and the halves
  // swap at eight strobes in a row. Reads of the active table run back to
  // back across each strobe and start 7 cycles later every time, so that
  // some of them meet the strobe cycle.
  task automatic switch_reads();
    logic [31:0] data;
    logic [31:0] old_word;
    logic [31:0] new_word;
    longint      strobe;
    int          grid;
    int          entry;
    int          good;
    int          tried;
    int          met;
    int          held;
    int          after;
    for (int j = 0; j < 32; j++) begin
      reg_write(ADDR_SLOT_START + 8'(j), table_start(0, 0, j), 1'b1);
      reg_write(ADDR_SLOT_WORD + 8'(j), table_word(0, 0, j) ^ 32'h0010_0000, j < 31);
    end
    good = 0;
    tried = 0;
    met = 0;
    held = 0;

    // A read raised this long after the strobe is taken after it, so it
    // must see the new table: 10 cycles, or 10 ns where that is fewer.
    after = (period_ps > 1000) ? int'((10000 + period_ps - 1) / period_ps) : 10;

    grid = int'((cycle - s0) / BLOCK) + 1;
    for (int k = 0; k < 8; k++) begin
      commit(k % 2 == 0 ? 0 : 1);
      grid = grid + 1;
      strobe = s0 + longint'(grid) * BLOCK;
      strobe_on_grid(grid);
      wait_past(strobe - 130 + 7 * k);
      while (cycle < strobe + 700) begin
        entry = (5 * tried + k) % 32;
        old_word = table_word(0, 0, entry) & WORD_MASK;
        new_word = old_word ^ 32'h0010_0000;
        if (k % 2 == 1) begin
          old_word = new_word;
          new_word = table_word(0, 0, entry) & WORD_MASK;
        end
        reg_read(ADDR_ACTIVE_WORD + 8'(entry), data, held_timeout());
        tried = tried + 1;
        if (last_ack_cycle < strobe) begin
          good = good + int'(register_matches("active word before the strobe", ADDR_ACTIVE_WORD + 8'(entry),
                                              data, ALL_BITS, old_word, 1'b1));
        end
        else if (last_raise_cycle > strobe + after) begin
          good = good + int'(register_matches("active word after the strobe", ADDR_ACTIVE_WORD + 8'(entry),
                                              data, ALL_BITS, new_word, 1'b1));
          if (last_raise_cycle < strobe + 542 - 64) begin
            held = held + 1;
            check_held($sformatf("active word read raised at strobe + %0d", last_raise_cycle - strobe), strobe, 542);
          end
        end
        else begin
          if (corrupt_registers) begin
            old_word = old_word ^ 32'h1;
            new_word = new_word ^ 32'h1;
          end
          if (data === old_word || data === new_word) begin
            met = met + 1;
            good = good + 1;
            checks = checks + 1;
          end
          else begin
            fail($sformatf("active word %0d read across the strobe: %08h, neither %08h nor %08h",
                           entry, data, old_word, new_word));
          end
        end
      end
    end
    if (good == tried && met > 0 && held > 0) begin
      pass($sformatf("%0d active word reads across 8 switches, %0d meeting a strobe, %0d held", tried, met, held));
    end
    else begin
      fail($sformatf("active word reads across 8 switches: %0d of %0d right, %0d meeting a strobe, %0d held",
                     good, tried, met, held));
    end
  endtask

  // ================================================================
  // Run: registers
  // ================================================================

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] patterns [4];
    logic [7:0]  unmapped [8];
    int          picked [8];
    int          good;
    int          next;
    longint      offgrid;
    load_case(0, "workload", 10, 1);
    power_up();

    // reset values
    reg_expect(ADDR_ID, ALL_BITS, ID_VALUE, "ID");
    expect_commit(32'h0, "COMMIT reset value");
    expect_status(32'hFFFF_FFFF, STATUS_MUTED, "STATUS reset value");
    reg_expect(ADDR_SCRATCH, ALL_BITS, 32'h0, "SCRATCH reset value");
    reg_write(ADDR_ID, 32'h0000_0000);
    reg_expect(ADDR_ID, ALL_BITS, ID_VALUE, "ID ignores writes");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_status(32'hFFFF_FFFF, STATUS_MUTED, "STATUS read-only bits ignore writes");

    // SCRATCH, every bit both ways
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'h0000_0000;
    patterns[2] = 32'hA5A5_5A5A;
    patterns[3] = 32'h5A5A_A5A5;
    for (int k = 0; k < 4; k++) begin
      reg_write(ADDR_SCRATCH, patterns[k]);
      reg_expect(ADDR_SCRATCH, ALL_BITS, patterns[k], $sformatf("SCRATCH pattern %0d", k));
    end

    // unmapped addresses
    unmapped[0] = 8'h04;
    unmapped[1] = 8'h05;
    unmapped[2] = 8'h20;
    unmapped[3] = 8'h3F;
    unmapped[4] = 8'hC0;
    unmapped[5] = 8'hC3;
    unmapped[6] = 8'hE1;
    unmapped[7] = 8'hFF;
    good = 0;
    for (int k = 0; k < 8; k++) begin
      reg_write(unmapped[k], 32'hFFFF_FFFF);
      reg_read(unmapped[k], data);
      good = good + int'(register_matches("unmapped address", unmapped[k], data, ALL_BITS, 32'h0, 1'b1));
    end
    if (good == 8) begin
      pass("eight unmapped addresses read 0 after writes");
    end
    reg_expect(ADDR_SCRATCH, ALL_BITS, 32'h5A5A_A5A5, "SCRATCH untouched by unmapped writes");
    reg_expect(ADDR_ID, ALL_BITS, ID_VALUE, "ID untouched by unmapped writes");

    // staged table, all 32 entries, with the unused bits set in the writes
    for (int j = 0; j < 32; j++) begin
      reg_write(ADDR_SLOT_START + 8'(j), table_start(0, 0, j) | 32'hFFFF_FC00, 1'b1);
      reg_write(ADDR_SLOT_WORD + 8'(j), table_word(0, 0, j) | 32'h7000_0000, j < 31);
    end
    check_table(0, 0, 1'b0, 1'b0, "staged table");

    // the active half is read-only
    picked[0] = 0;
    picked[1] = 1;
    picked[2] = 2;
    picked[3] = 3;
    picked[4] = 10;
    picked[5] = 17;
    picked[6] = 24;
    picked[7] = 31;
    good = 0;
    for (int k = 0; k < 8; k++) begin
      reg_write(ADDR_ACTIVE_WORD + 8'(picked[k]), 32'hFFFF_FFFF);
      reg_read(ADDR_ACTIVE_WORD + 8'(picked[k]), data);
      good = good + int'(register_matches("active word after a write", ADDR_ACTIVE_WORD + 8'(picked[k]), data,
                                          32'hF000_0000, 32'h0, 1'b1));
    end
    if (good == 8) begin
      pass("writes to the active half enable nothing");
    end

    // COMMIT outcomes before the first strobe
    commit(0);
    expect_commit(32'h0, "COMMIT naming the active half ignored");
    commit(1);
    expect_commit(COMMIT_ARMED | COMMIT_TARGET, "COMMIT naming half 1 armed");
    commit(1);
    expect_commit(COMMIT_ARMED | COMMIT_TARGET, "repeated COMMIT no further effect");
    commit(0);
    expect_commit(COMMIT_ARMED | COMMIT_TARGET, "COMMIT naming the active half while armed ignored");
    reg_write(ADDR_SLOT_WORD + 8'd7, table_word(0, 0, 7) ^ 32'h0010_0000);
    reg_expect(ADDR_SLOT_WORD + 8'd7, ALL_BITS, (table_word(0, 0, 7) ^ 32'h0010_0000) & WORD_MASK,
               "staged write while armed");

    // first strobe: COMMIT shows the pending switch, table reads wait for the boundary
    clear_stream(0);
    expect_zero(0, 8);
    start_schedule();
    reg_read(ADDR_COMMIT, data);
    check_prompt("COMMIT read after the first strobe", s0, 2590);
    good = int'(register_matches("COMMIT pending after the first strobe", ADDR_COMMIT, data, ALL_BITS,
                                 COMMIT_PENDING | COMMIT_TARGET, 1'b0));
    reg_read(ADDR_ACTIVE_START, data, held_timeout());
    check_held("read of the active table after the first strobe", s0, 2590);
    good = int'(register_matches("active start read after the first switch", ADDR_ACTIVE_START, data, ALL_BITS,
                                 table_start(0, 0, 0) & START_MASK, 1'b0));
    expect_commit(COMMIT_ACTIVE, "COMMIT after the first switch, nothing pending", 1'b0);
    expect_status(32'hFFFF_FFFF, STATUS_STARTED, "STATUS started and not muted");
    reg_expect(ADDR_ACTIVE_WORD + 8'd7, ALL_BITS, (table_word(0, 0, 7) ^ 32'h0010_0000) & WORD_MASK,
               "write while armed is in the active table");
    check_table(0, 0, 1'b1, 1'b0, "active table", 0, 6);
    check_table(0, 0, 1'b1, 1'b0, "active table", 8, 31);
    reg_write(ADDR_ACTIVE_START, ~table_start(0, 0, 0));
    reg_write(ADDR_ACTIVE_WORD, ~table_word(0, 0, 0));
    check_table(0, 0, 1'b1, 1'b0, "active entry 0 after writes to it", 0, 0);

    // sticky bits: off-grid strobe, missing pair, extra valid, slip
    next = int'((cycle - s0) / BLOCK) + 1;
    offgrid = s0 + longint'(next) * BLOCK + 515;
    schedule_strobe(offgrid);
    add_fault(next, 100, FAULT_SKIP);
    add_fault(next, 200, FAULT_EXTRA);
    add_fault(next, 300, FAULT_SECOND);
    wait_grid(next, 700);
    expect_status(32'hFFFF_FFFF, STATUS_STARTED | STATUS_STICKY, "every sticky bit set");
    for (int k = 0; k < 4; k++) begin
      reg_write(ADDR_STATUS, 32'h1 << k);
      expect_status(32'hFFFF_FFFF, STATUS_STARTED | (STATUS_STICKY & ~((32'h2 << k) - 32'h1)),
                    $sformatf("STATUS bit %0d cleared by writing 1", k));
    end

    // COMMIT sent while a switch is pending is carried out after the boundary
    commit(0);
    expect_commit(COMMIT_ACTIVE | COMMIT_ARMED, "COMMIT naming half 0 armed");
    next = int'((cycle - s0) / BLOCK) + 1;
    strobe_on_grid(next);
    wait_grid(next, 3);
    expect_commit(COMMIT_ACTIVE | COMMIT_PENDING, "COMMIT pending for half 0 after the switch strobe");
    check_prompt("COMMIT read after the switch strobe", s0 + longint'(next) * BLOCK, 542);
    commit(1);
    check_held("COMMIT write after the switch strobe", s0 + longint'(next) * BLOCK, 542);
    expect_commit(COMMIT_ARMED | COMMIT_TARGET, "COMMIT held over the switch, then armed half 1");
    expect_status(32'hFFFF_FFFF, STATUS_STARTED | STATUS_MUTED, "half 0 has nothing enabled, muted");
    wait_block_done(7);
    end_segment("zero input through the register run");
  endtask

  // ================================================================
  // Main
  // ================================================================

  function automatic void reset_bench();
    errors = 0;
    checks = 0;
    shown_output_errors = 0;
    shown_errors = 0;
    cycle = 0;
    s0 = -1;
    taken_from = -1;
    grace_until = 0;
    rst_low_seen = 1'b0;
    was_in_reset = 1'b0;
    stream_on = 1'b0;
    stream_phase = 0;
    stream_from = 0;
    pre_noise_until = 0;
    held_i = 12'h0;
    held_q = 12'h0;
    first_valid_cycle = -1;
    nonzero_outputs = 0;
    rate_on = 1'b0;
    rate_start_ns = 0.0;
    rate_end_ns = 0.0;
    rate_samples = 0;
    peak_on = 1'b0;
    peak_from = 0;
    peak_to = 0;
    peak_cycle = -1;
    peak_power = -1;
    reg_cycle = 0;
    port_reset_edges = 0;
    ack_before = 1'b0;
    rdata_hold = 1'b0;
    held_rdata = 32'h0;
    last_raise_cycle = 0;
    last_ack_cycle = 0;
    last_latency = 0;
    completed_accesses = 0;
    release_with_request = 0;
    bg_done = 1'b1;
    bg_we = 1'b0;
    bg_addr = 8'h0;
    bg_wdata = 32'h0;
    bg_rdata = 32'h0;
    bg_timeout = 0;
    corrupt_samples = 1'b0;
    corrupt_registers = 1'b0;
    for (int k = 0; k < MAX_BLOCKS; k++) begin
      input_line[k] = SRC_ZERO;
      expect_mode[k] = EXP_NONE;
      expect_line[k] = 0;
      expect_label[k] = "";
      block_checked[k] = 0;
      block_bad[k] = 0;
    end
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    in_valid = 1'b0;
    in_i = 12'h0;
    in_q = 12'h0;
    blk_strobe = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 8'h0;
    reg_wdata = 32'h0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;
  endfunction

  initial begin
    reset_bench();
    period_ns = 1.0;
    test_name = "workload";
    corrupt = "none";
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("corrupt=%s", corrupt));
    corrupt_samples = (corrupt == "sample");
    corrupt_registers = (corrupt == "register");

    // reg_clk phase differs per run and never meets an edge of clk
    case (test_name)
      "workload":    reg_offset_ns = 3.3;
      "r1_tone":     reg_offset_ns = 4.7;
      "r2_slots":    reg_offset_ns = 6.1;
      "r3_switch":   reg_offset_ns = 2.9;
      "r3_grid":     reg_offset_ns = 7.3;
      "r4_resets":   reg_offset_ns = 5.9;
      "r4_replay":   reg_offset_ns = 8.1;
      "r5_cadence":  reg_offset_ns = 1.7;
      "r6_mute":     reg_offset_ns = 9.3;
      "r7_zero":     reg_offset_ns = 3.9;
      "r8_oddslots": reg_offset_ns = 6.7;
      default:       reg_offset_ns = 2.3;
    endcase
    period_ps = longint'(period_ns * 1000.0);
    period_error = period_ns * 1000.0 - real'(period_ps);
    if (period_ps < 1 || period_error > 0.001 || period_error < -0.001) begin
      fail($sformatf("clk period %0.6f ns is not a whole number of picoseconds", period_ns));
      finish_run();
    end
    reg_offset_ns = (real'(longint'(reg_offset_ns * real'(period_ps))) + 0.2) / 1000.0;
    watchdog_cycles = 40000;
    $display("run %s, clk period %0.3f ns, reg_clk offset %0.2f ns", test_name, period_ns, reg_offset_ns);

    case (test_name)
      "workload":    run_workload();
      "r1_tone":     run_r1_tone();
      "r2_slots":    run_r2_slots();
      "r3_switch":   run_r3_switch();
      "r3_grid":     run_r3_grid();
      "r4_resets":   run_r4_resets();
      "r4_replay":   run_r4_replay();
      "r5_cadence":  run_r5_cadence();
      "r6_mute":     run_r6_mute();
      "r7_zero":     run_r7_zero();
      "r8_oddslots": run_r8_oddslots();
      "registers":   run_registers();
      default:       fail($sformatf("unknown run '%s'", test_name));
    endcase
    wait_reg_cycles(2);
    finish_run();
  end

endmodule
