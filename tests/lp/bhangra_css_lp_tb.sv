// ------------------------------------------------------------------
// bhangra_css_lp_tb.sv   table reads dropped in a port reset
// ------------------------------------------------------------------

module bhangra_css_lp_tb;

  // ================================================================
  // Constants
  // ================================================================

  localparam int     BLOCK         = 1024;
  localparam int     O_CYCLES      = 3645;
  localparam int     D_SWITCH      = 1597;
  localparam int     FIRST_PENDING = 2600;
  localparam int     GRID_PENDING  = 540;
  localparam real    REG_HALF_NS   = 5.0;
  localparam real    REG_OFFSET_NS = 3.3;
  localparam longint WATCHDOG_NS   = 120000;
  localparam int     SHOWN         = 20;

  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_COMMIT       = 8'h01;
  localparam logic [7:0] ADDR_STATUS       = 8'h02;
  localparam logic [7:0] ADDR_SCRATCH      = 8'h03;
  localparam logic [7:0] ADDR_SLOT_START   = 8'h40;
  localparam logic [7:0] ADDR_SLOT_WORD    = 8'h60;
  localparam logic [7:0] ADDR_ACTIVE_START = 8'h80;
  localparam logic [7:0] ADDR_ACTIVE_WORD  = 8'hA0;

  localparam logic [31:0] ID_VALUE       = 32'h4353_020A;
  localparam logic [31:0] ALL_BITS       = 32'hFFFF_FFFF;
  localparam logic [31:0] COMMIT_ACTIVE  = 32'h1;
  localparam logic [31:0] COMMIT_ARMED   = 32'h2;
  localparam logic [31:0] COMMIT_PENDING = 32'h4;
  localparam logic [31:0] COMMIT_TARGET  = 32'h8;
  localparam logic [31:0] STATUS_STARTED = 32'h100;
  localparam logic [31:0] STATUS_MUTED   = 32'h200;
  localparam logic [31:0] STATUS_LIVE    = 32'h300;

  // Entry under test and its fields. Every word is written with ENABLE
  // low, so both halves stay muted and the output must be exactly zero.
  localparam int          ENTRY       = 5;
  localparam int          OTHER_ENTRY = 9;
  localparam logic [31:0] START_HALF1 = 32'h0000_0000;
  localparam logic [31:0] START_HALF0 = 32'h0000_0133;
  localparam logic [31:0] WORD_HALF1  = {1'b0, 3'b0, 8'd96, 10'd40, 10'd700};
  localparam logic [31:0] WORD_HALF0  = {1'b0, 3'b0, 8'd200, 10'd900, 10'd420};
  localparam logic [31:0] WORD_OTHER  = {1'b0, 3'b0, 8'd17, 10'd3, 10'd1000};

  // Write data driven with the dropped reads. A read ignores it, so it
  // must never reach the table. The word would enable a slot over every
  // bin at unity level.
  localparam logic [31:0] DROPPED_WORD  = {1'b1, 3'b0, 8'd128, 10'd0, 10'd1023};
  localparam logic [31:0] DROPPED_START = 32'h0000_02A5;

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
  real    period_ns;
  longint cycle = 0;
  longint s0 = -1;
  longint valid_from = -1;
  longint judge_valid_from = -1;
  bit     judge_outputs = 1'b0;
  int     errors = 0;
  int     checks = 0;
  int     output_errors = 0;
  longint valid_seen = 0;
  logic [31:0] lfsr = 32'h1D87_2B41;

  // ================================================================
  // Messages
  // ================================================================

  function automatic void fail(input string text);
    errors = errors + 1;
    $display("[%0d] ERROR %s", cycle, text);
  endfunction

  function automatic void pass(input string text);
    checks = checks + 1;
    $display("[%0d] ok    %s", cycle, text);
  endfunction

  function automatic void note(input string text);
    $display("[%0d] note  %s", cycle, text);
  endfunction

  function automatic void judge_stream();
    if (output_errors > 0) begin
      fail($sformatf("%0d output cycles differ from a muted stream", output_errors));
    end
    else if (valid_seen == 0) begin
      fail("no output sample was seen, so the output monitor checked nothing");
    end
    else begin
      pass($sformatf("%0d output samples all zero, out_valid on its grid", valid_seen));
    end
  endfunction

  function automatic void finish_run();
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
  // Clocks and watchdog
  // ================================================================

  // Both half periods are whole picoseconds, so an odd period stays exact.
  initial begin
    longint period_ps;
    longint low_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    period_ps = longint'(period_ns * 1000.0);
    low_ps = period_ps / 2;
    clk = 1'b0;
    forever begin
      #(real'(low_ps) / 1000.0);
      clk = 1'b1;
      #(real'(period_ps - low_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // reg_clk at 100 MHz, its edges clear of those of clk at 1 ns
  initial begin
    reg_clk = 1'b0;
    #(REG_OFFSET_NS);
    forever begin
      reg_clk = 1'b1;
      #(REG_HALF_NS);
      reg_clk = 1'b0;
      #(REG_HALF_NS);
    end
  end

  initial begin
    #(real'(WATCHDOG_NS));
    fail($sformatf("watchdog: run %s still going after %0d ns", test_name, WATCHDOG_NS));
    judge_stream();
    finish_run();
  end

  // ================================================================
  // Stream and output monitor
  // ================================================================

  // cycle holds the number of the last rising edge of clk
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // noise samples in every second cycle, which the muted table must remove
  always @(negedge clk) begin
    in_valid <= cycle[0];
    if (cycle[0]) begin
      lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      in_i <= lfsr[11:0];
      in_q <= lfsr[23:12];
    end
  end

  // Outputs are judged at falling edges, in the cycle that is running.
  always @(negedge clk) begin
    longint now;
    bit     expected;
    now = cycle + 1;
    if (judge_outputs) begin
      expected = (valid_from >= 0) && (now >= valid_from) && ((now - valid_from) % 2 == 0);
      if (now >= judge_valid_from && out_valid !== expected) begin
        output_errors = output_errors + 1;
        if (output_errors <= SHOWN) begin
          $display("[%0d] ERROR out_valid %b in cycle %0d, expected %b", cycle, out_valid, now, expected);
        end
      end
      if (out_i !== 12'd0 || out_q !== 12'd0) begin
        output_errors = output_errors + 1;
        if (output_errors <= SHOWN) begin
          $display("[%0d] ERROR out %03h/%03h in cycle %0d, expected 000/000 with every bin muted",
                   cycle, out_i, out_q, now);
        end
      end
      if (out_valid === 1'b1) begin
        valid_seen = valid_seen + 1;
      end
    end
  end

  // ================================================================
  // Waits and strobes
  // ================================================================

  task automatic wait_cycle(input longint target);
    @(negedge clk);
    while (cycle + 1 < target) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_reg_cycles(input int count);
    repeat (count) begin
      @(negedge reg_clk);
    end
  endtask

  // blk_strobe high for the single cycle at
  task automatic strobe(input longint at);
    if (at <= cycle + 1) begin
      fail($sformatf("strobe for cycle %0d asked for too late", at));
    end
    wait_cycle(at);
    blk_strobe = 1'b1;
    @(negedge clk);
    blk_strobe = 1'b0;
    if (s0 < 0) begin
      s0 = at;
      valid_from = at + O_CYCLES;
      note($sformatf("first strobe at S0 = %0d", at));
    end
    else begin
      note($sformatf("strobe on the grid at S0 + %0d", at - s0));
    end
  endtask

  function automatic longint next_grid(input int lead);
    return s0 + ((cycle + lead - s0 + BLOCK - 1) / BLOCK) * BLOCK;
  endfunction

  // ================================================================
  // Register port
  // ================================================================

  // Requests are raised at falling edges of reg_clk and reg_ack is
  // sampled at rising edges.
  task automatic access(input bit we, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, input int timeout = 400);
    int waited;
    bit acked;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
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
    if (!acked) begin
      fail($sformatf("no reg_ack for %s of 0x%02h within %0d reg_clk cycles", we ? "write" : "read", addr, timeout));
    end
    @(negedge reg_clk);
    reg_req = 1'b0;
  endtask

  task automatic write(input logic [7:0] addr, input logic [31:0] data, input int timeout = 400);
    logic [31:0] unused;
    access(1'b1, addr, data, unused, timeout);
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] value,
                             input string what);
    logic [31:0] data;
    access(1'b0, addr, ~value, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: 0x%02h reads %08h, expected %08h under mask %08h", what, addr, data, value, mask));
    end
    else begin
      pass($sformatf("%s: 0x%02h reads %08h", what, addr, data));
    end
  endtask

  // COMMIT is answered at once, even while a switch is pending.
  task automatic wait_switch(input int half, input int timeout_cycles);
    logic [31:0] data;
    longint      limit;
    limit = cycle + timeout_cycles;
    do begin
      access(1'b0, ADDR_COMMIT, 32'h0, data);
    end while ((data & (COMMIT_ARMED | COMMIT_PENDING)) != 0 && cycle < limit);
    if ((data & (COMMIT_ACTIVE | COMMIT_ARMED | COMMIT_PENDING)) !== 32'(half)) begin
      fail($sformatf("switch to half %0d not done: COMMIT reads %08h", half, data));
    end
    else begin
      pass($sformatf("switch to half %0d done: COMMIT reads %08h", half, data));
    end
  endtask

  task automatic commit(input int half);
    write(ADDR_COMMIT, 32'(half));
    expect_read(ADDR_COMMIT, COMMIT_ARMED | COMMIT_PENDING | COMMIT_TARGET,
                COMMIT_ARMED | (half == 1 ? COMMIT_TARGET : 32'h0), $sformatf("commit of half %0d armed", half));
  endtask

  task automatic write_entry(input int entry, input logic [31:0] start, input logic [31:0] word,
                             input string half);
    write(ADDR_SLOT_START + 8'(entry), start);
    write(ADDR_SLOT_WORD + 8'(entry), word);
    expect_read(ADDR_SLOT_START + 8'(entry), ALL_BITS, start, $sformatf("start of entry %0d in %s", entry, half));
    expect_read(ADDR_SLOT_WORD + 8'(entry), ALL_BITS, word, $sformatf("word of entry %0d in %s", entry, half));
  endtask

  // A table read raised while a switch is pending is held. It is dropped
  // in a port reset, as a master reset with the port drops its request,
  // and the master then rests with reg_we high. The clk side keeps the
  // dropped access until the boundary, and it must stay a read.
  task automatic drop_read(input logic [7:0] addr, input logic [31:0] wdata);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = addr;
    reg_wdata = wdata;
    repeat (8) begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1) begin
        fail($sformatf("read of 0x%02h acknowledged while the switch is pending", addr));
      end
    end
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b1;
    reg_addr = ADDR_ID;
    reg_wdata = 32'h0;
    note($sformatf("reg_rst_n asserted, held read of 0x%02h dropped", addr));
    wait_reg_cycles(4);
    reg_rst_n = 1'b1;
    note("reg_rst_n released");
    wait_reg_cycles(8);
  endtask

  // ================================================================
  // Resets
  // ================================================================

  task automatic power_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_reg_cycles(4);
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_reg_cycles(8);
    judge_outputs = 1'b1;
    judge_valid_from = cycle + 1;
    expect_read(ADDR_ID, ALL_BITS, ID_VALUE, "ID");
    expect_read(ADDR_STATUS, ALL_BITS, STATUS_MUTED, "STATUS after reset");
  endtask

  // The schedule stops within a few cycles of rst_n, so out_valid is not
  // judged until the reset has acted.
  task automatic pulse_rst();
    @(negedge clk);
    rst_n = 1'b0;
    s0 = -1;
    valid_from = -1;
    judge_valid_from = cycle + 12;
    note("rst_n asserted");
    wait_reg_cycles(4);
    @(negedge clk);
    rst_n = 1'b1;
    note("rst_n released");
    wait_reg_cycles(8);
    expect_read(ADDR_COMMIT, ALL_BITS, 32'h0, "rst_n made half 0 active");
  endtask

  // ================================================================
  // Common steps
  // ================================================================

  // half 1 loaded and switched in by the first strobe, then half 0
  task automatic load_both_halves();
    write_entry(ENTRY, START_HALF1, WORD_HALF1, "half 1");
    commit(1);
    strobe(cycle + 40);
    wait_switch(1, FIRST_PENDING + 400);
    write_entry(ENTRY, START_HALF0, WORD_HALF0, "half 0");
  endtask

  // The half that a dropped access could have reached is made active.
  // It has nothing enabled, so STATUS.MUTED stays set and the output
  // stays zero through the first block of the new table.
  task automatic switch_and_listen(input int half);
    longint at;
    commit(half);
    at = next_grid(80);
    strobe(at);
    wait_switch(half, GRID_PENDING + 400);
    expect_read(ADDR_STATUS, STATUS_LIVE, STATUS_STARTED | STATUS_MUTED,
                $sformatf("half %0d active and muted", half));
    wait_cycle(at + D_SWITCH + BLOCK + 8);
    expect_read(ADDR_STATUS, STATUS_LIVE, STATUS_STARTED | STATUS_MUTED, "still muted a block later");
  endtask

  // ================================================================
  // Run: word_grid
  // ================================================================

  // A read of SLOT_WORD held by a switch on the grid is dropped, and the
  // master then writes SCRATCH, which waits for the dropped read.
  task automatic run_word_grid();
    longint at;
    power_up();
    load_both_halves();
    commit(0);
    at = next_grid(80);
    strobe(at);
    drop_read(ADDR_SLOT_WORD + 8'(ENTRY), DROPPED_WORD);
    write(ADDR_SCRATCH, 32'h5A5A_0F0F, 800);
    if (cycle >= at + GRID_PENDING + 200) begin
      fail("SCRATCH write acknowledged too late after the switch");
    end
    wait_switch(0, GRID_PENDING + 400);
    expect_read(ADDR_SCRATCH, ALL_BITS, 32'h5A5A_0F0F, "SCRATCH written after the dropped read");
    expect_read(ADDR_SLOT_START + 8'(ENTRY), ALL_BITS, START_HALF1, "staged start untouched by the dropped read");
    expect_read(ADDR_SLOT_WORD + 8'(ENTRY), ALL_BITS, WORD_HALF1, "staged word untouched by the dropped read");
    expect_read(ADDR_ACTIVE_WORD + 8'(ENTRY), ALL_BITS, WORD_HALF0, "active word");
    switch_and_listen(1);
    expect_read(ADDR_ACTIVE_WORD + 8'(ENTRY), ALL_BITS, WORD_HALF1, "active word after the last switch");
  endtask

  // ================================================================
  // Run: word_chain
  // ================================================================

  // As word_grid, but the next request writes another staged entry, so
  // that both accesses wait for the boundary.
  task automatic run_word_chain();
    longint at;
    power_up();
    write_entry(OTHER_ENTRY, START_HALF1, WORD_HALF1, "half 1");
    load_both_halves();
    commit(0);
    at = next_grid(80);
    strobe(at);
    drop_read(ADDR_SLOT_WORD + 8'(ENTRY), DROPPED_WORD);
    write(ADDR_SLOT_WORD + 8'(OTHER_ENTRY), WORD_OTHER, 800);
    wait_switch(0, GRID_PENDING + 400);
    expect_read(ADDR_SLOT_WORD + 8'(OTHER_ENTRY), ALL_BITS, WORD_OTHER, "staged word written after the dropped read");
    expect_read(ADDR_SLOT_WORD + 8'(ENTRY), ALL_BITS, WORD_HALF1, "staged word untouched by the dropped read");
    expect_read(ADDR_ACTIVE_WORD + 8'(ENTRY), ALL_BITS, WORD_HALF0, "active word");
    switch_and_listen(1);
  endtask

  // ================================================================
  // Run: start_first
  // ================================================================

  // rst_n keeps both halves' fields, and the first strobe after it takes
  // the commit along. A SLOT_START read held by that switch is dropped,
  // and the master rests without a request until the boundary.
  task automatic run_start_first();
    power_up();
    load_both_halves();
    pulse_rst();
    expect_read(ADDR_ACTIVE_START + 8'(ENTRY), ALL_BITS, START_HALF0, "active start kept over rst_n");
    commit(1);
    strobe(cycle + 40);
    drop_read(ADDR_SLOT_START + 8'(ENTRY), DROPPED_START);
    wait_cycle(s0 + FIRST_PENDING + 100);
    wait_switch(1, 400);
    expect_read(ADDR_SLOT_START + 8'(ENTRY), ALL_BITS, START_HALF0, "staged start untouched by the dropped read");
    expect_read(ADDR_SLOT_WORD + 8'(ENTRY), ALL_BITS, WORD_HALF0, "staged word");
    expect_read(ADDR_ACTIVE_START + 8'(ENTRY), ALL_BITS, START_HALF1, "active start");
    switch_and_listen(0);
  endtask

  // ================================================================
  // Run: word_held
  // ================================================================

  // A held read that the master keeps raised through reg_rst_n is carried
  // out once after the reset and returns the new staged half.
  task automatic run_word_held();
    logic [31:0] data;
    longint      at;
    power_up();
    load_both_halves();
    commit(0);
    at = next_grid(80);
    strobe(at);
    fork
      access(1'b0, ADDR_SLOT_WORD + 8'(ENTRY), DROPPED_WORD, data, 800);
      begin
        wait_reg_cycles(8);
        reg_rst_n = 1'b0;
        note("reg_rst_n asserted with the held read raised");
        wait_reg_cycles(4);
        reg_rst_n = 1'b1;
        note("reg_rst_n released");
      end
    join
    if (data !== WORD_HALF1) begin
      fail($sformatf("read held through reg_rst_n returned %08h, expected %08h", data, WORD_HALF1));
    end
    else begin
      pass($sformatf("read held through reg_rst_n returned the new staged word %08h", data));
    end
    wait_switch(0, GRID_PENDING + 400);
    expect_read(ADDR_SLOT_WORD + 8'(ENTRY), ALL_BITS, WORD_HALF1, "staged word after the held read");
    switch_and_listen(1);
  endtask

  // ================================================================
  // Main
  // ================================================================

  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    in_valid = 1'b0;
    in_i = 12'd0;
    in_q = 12'd0;
    blk_strobe = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 8'd0;
    reg_wdata = 32'd0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'd0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "word_grid";
    end
    #(0.1);
    note($sformatf("run %s, clk period %0.3f ns", test_name, period_ns));

    case (test_name)
      "word_grid":   run_word_grid();
      "word_chain":  run_word_chain();
      "start_first": run_start_first();
      "word_held":   run_word_held();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    judge_stream();
    finish_run();
  end

endmodule
