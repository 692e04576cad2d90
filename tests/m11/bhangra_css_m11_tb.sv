// ------------------------------------------------------------------
// bhangra_css_m11_tb.sv   shared register files through block starts
// ------------------------------------------------------------------

module bhangra_css_m11_tb;

  // ================================================================
  // Constants
  // ================================================================

  localparam longint BLOCK         = 1024;
  localparam longint O_CYCLES      = 3645;
  localparam int     CASE_BLOCKS   = 10;
  localparam string  CASE_NAME     = "workload";
  localparam longint STROBE_LEAD   = 20;
  localparam longint GRACE         = 8;
  localparam real    REG_HALF_NS   = 5.0;
  localparam real    REG_OFFSET_NS = 3.3;
  localparam longint WATCHDOG_NS   = 60000;
  localparam int     SHOWN         = 20;

  // rst_n falls in this output block, at this cycle of it, for a few cycles
  localparam int     RESET_BLOCK  = 4;
  localparam longint RESET_OFFSET = 301;
  localparam int     RESET_CYCLES = 5;

  // The IFFT's position counter is 0 in cycle R + 4, where R is the cycle
  // in which rst_n is first sampled high. At its first in_first, in cycle
  // S0 + 2,595, it holds S0 - R + 2,591 modulo 1,024, which is even when
  // S0 - R is odd.
  localparam int EVEN_JUMP_START = 1;

  // sample flipped by +corrupt=1
  localparam int CORRUPT_BLOCK  = 3;
  localparam int CORRUPT_SAMPLE = 100;

  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_COMMIT     = 8'h01;
  localparam logic [7:0] ADDR_STATUS     = 8'h02;
  localparam logic [7:0] ADDR_SLOT_START = 8'h40;
  localparam logic [7:0] ADDR_SLOT_WORD  = 8'h60;

  localparam logic [31:0] ID_VALUE       = 32'h4353_020A;
  localparam logic [31:0] ALL_BITS       = 32'hFFFF_FFFF;
  localparam logic [31:0] COMMIT_ARMED   = 32'h2;
  localparam logic [31:0] COMMIT_TARGET  = 32'h8;
  localparam logic [31:0] STATUS_STARTED = 32'h100;
  localparam logic [31:0] STATUS_MUTED   = 32'h200;
  localparam logic [31:0] WORD_FIELDS    = 32'h0FFF_FFFF;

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
  int     corrupt = 0;
  int     corrupt_segment = 0;
  longint cycle = 0;
  longint release_cycle = -1;
  longint s0 = -1;
  longint strobe_at = -1;
  longint judge_from = -1;
  bit     judging = 1'b0;
  int     segment = 0;
  int     errors = 0;
  int     checks = 0;
  int     output_errors = 0;
  logic [31:0] lfsr = 32'h5B1C_93E7;

  // case vectors, bit 24 marks a line that the file did not fill
  logic [24:0] input_mem  [0:CASE_BLOCKS*512-1];
  logic [24:0] expect_mem [0:CASE_BLOCKS*512-1];
  logic [32:0] table_mem  [0:63];

  int          block_checked [0:CASE_BLOCKS-1];
  int          block_bad [0:CASE_BLOCKS-1];
  logic [11:0] held_i;
  logic [11:0] held_q;

  // IFFT jump parity at the first in_first of each segment, -1 unseen
  int ifft_parity [0:1] = '{-1, -1};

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

  function automatic string parity_name(input bit odd);
    if (odd) begin
      return "odd";
    end
    return "even";
  endfunction

  function automatic string unit_name(input int unit);
    if (unit == 0) begin
      return "u_fft";
    end
    return "u_ifft";
  endfunction

  function automatic void output_error(input string text);
    errors = errors + 1;
    output_errors = output_errors + 1;
    if (output_errors <= SHOWN) begin
      $display("[%0d] ERROR %s", cycle, text);
    end
  endfunction

  // ================================================================
  // Clocks and watchdog
  // ================================================================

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
    finish_run();
  end

  // cycle holds the number of the last rising edge of clk
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ================================================================
  // Stream
  // ================================================================

  // Inputs for the running cycle are driven at its falling edge. Pair j
  // of block m takes its sample in the first cycle of the pair. Without
  // a schedule, and through every reset, noise goes on in every second
  // cycle, which the block must ignore.
  always @(negedge clk) begin
    longint now;
    longint offset;
    int     line;
    now = cycle + 1;
    blk_strobe = (now == strobe_at);
    if (s0 >= 0 && now > s0) begin
      offset = now - s0 - 1;
      in_valid = (offset % 2 == 0);
      if (offset % 2 == 0) begin
        line = int'(offset / BLOCK) * 512 + int'((offset % BLOCK) / 2);
        if (line < CASE_BLOCKS * 512) begin
          {in_i, in_q} = input_mem[line][23:0];
        end
        else begin
          {in_i, in_q} = 24'h0;
        end
      end
    end
    else begin
      in_valid = cycle[0];
      if (cycle[0]) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        {in_i, in_q} = lfsr[23:0];
      end
    end
  end

  // ================================================================
  // Output monitor
  // ================================================================

  function automatic void compare_sample(input int block, input int sample);
    logic [23:0] wanted;
    if (block >= CASE_BLOCKS) begin
      return;
    end
    wanted = expect_mem[block * 512 + sample][23:0];
    if (corrupt != 0 && segment == corrupt_segment && block == CORRUPT_BLOCK && sample == CORRUPT_SAMPLE) begin
      wanted[0] = ~wanted[0];
    end
    block_checked[block] = block_checked[block] + 1;
    if ({out_i, out_q} !== wanted) begin
      block_bad[block] = block_bad[block] + 1;
      output_error($sformatf("block %0d sample %0d at S0 + %0d: out %03h/%03h, expected %03h/%03h",
                             block, sample, cycle + 1 - s0, out_i, out_q, wanted[23:12], wanted[11:0]));
    end
    if (sample == 511) begin
      if (block_bad[block] == 0) begin
        pass($sformatf("output block %0d: 512 samples equal to %s block %0d", block, CASE_NAME, block));
      end
      else begin
        fail($sformatf("output block %0d: %0d of 512 samples differ from %s block %0d",
                       block, block_bad[block], CASE_NAME, block));
      end
    end
  endfunction

  // Outputs are judged at falling edges, in the cycle that is running.
  // out_valid is high in the cycles S0 + 3,645 + 1,024 m + 2 n only, and
  // out_i and out_q are 0 from reset until the first valid sample and
  // hold their value between valid samples.
  always @(negedge clk) begin
    longint now;
    longint offset;
    int     position;
    now = cycle + 1;
    if (judging && now >= judge_from) begin
      if (s0 < 0 || now < s0 + O_CYCLES) begin
        if (out_valid !== 1'b0) begin
          output_error($sformatf("out_valid %b in cycle %0d, before the first output sample", out_valid, now));
        end
        if (out_i !== 12'h0 || out_q !== 12'h0) begin
          output_error($sformatf("out %03h/%03h in cycle %0d, expected 0 before the first output sample",
                                 out_i, out_q, now));
        end
        held_i = 12'h0;
        held_q = 12'h0;
      end
      else begin
        offset = now - s0 - O_CYCLES;
        position = int'(offset % BLOCK);
        if (position % 2 == 0) begin
          if (out_valid !== 1'b1) begin
            output_error($sformatf("out_valid %b for block %0d sample %0d", out_valid, offset / BLOCK, position / 2));
          end
          compare_sample(int'(offset / BLOCK), position / 2);
          held_i = out_i;
          held_q = out_q;
        end
        else begin
          if (out_valid !== 1'b0) begin
            output_error($sformatf("out_valid %b between samples at S0 + %0d", out_valid, now - s0));
          end
          if (out_i !== held_i || out_q !== held_q) begin
            output_error($sformatf("out %03h/%03h changed without out_valid, was %03h/%03h", out_i, out_q, held_i, held_q));
          end
        end
      end
    end
  end

  // Every block from first to last must have been seen whole.
  function automatic void end_segment(input string what, input int first, input int last);
    int seen;
    seen = 0;
    for (int k = first; k <= last; k++) begin
      seen = seen + block_checked[k];
      if (block_checked[k] != 512) begin
        fail($sformatf("%s: output block %0d had %0d of 512 samples checked", what, k, block_checked[k]));
      end
    end
    if (seen == (last - first + 1) * 512) begin
      pass($sformatf("%s: %0d output samples checked", what, seen));
    end
    for (int k = 0; k < CASE_BLOCKS; k++) begin
      block_checked[k] = 0;
      block_bad[k] = 0;
    end
    segment = segment + 1;
  endfunction

`ifdef PARITY_PROBE
  // ================================================================
  // Jump parity at the first block start after each reset
  // ================================================================

  // Only for the log, never in sign-off, which keeps the bench at the
  // ports. The FFT's 128 line loads its count at in_first, so its jump
  // is read from the counts on both sides of that edge.
  bit         fft_seen = 1'b0;
  bit         fft_pending = 1'b0;
  bit         ifft_seen = 1'b0;
  logic [9:0] fft_before;

  always @(negedge clk) begin
    logic [9:0] jump;
    if (dut.srst_n !== 1'b1) begin
      fft_seen = 1'b0;
      fft_pending = 1'b0;
      ifft_seen = 1'b0;
    end
    else begin
      if (fft_pending) begin
        jump = dut.u_fft.g_stage[2].u_stage.count - fft_before - 10'd1;
        note($sformatf("FFT first in_first: 128 line count %0d, loaded %0d, jump of %0d positions, %s",
                       fft_before, dut.u_fft.g_stage[2].u_stage.count, jump, parity_name(jump[0])));
        fft_pending = 1'b0;
      end
      if (!fft_seen && dut.u_fft.in_first === 1'b1) begin
        fft_before = dut.u_fft.g_stage[2].u_stage.count;
        fft_seen = 1'b1;
        fft_pending = 1'b1;
      end
      if (!ifft_seen && dut.u_ifft.in_first === 1'b1) begin
        jump = 10'd0 - dut.u_ifft.count;
        note($sformatf("IFFT first in_first at S0 + %0d, %0d cycles after R: count %0d, jump of %0d positions, %s",
                       cycle + 1 - s0, cycle + 1 - release_cycle, dut.u_ifft.count, jump, parity_name(jump[0])));
        if (segment <= 1) begin
          ifft_parity[segment] = int'(jump[0]);
        end
        ifft_seen = 1'b1;
      end
    end
  end
`endif

`ifdef SHARED_PROBE
  // ================================================================
  // Shared register files
  // ================================================================

  // The wrappers' own assertions stop the run in a simulator that runs
  // them. This copy also counts what it saw, and adds that the owner
  // selects every line that asks for a port. An owner of 1 gives the
  // next edge to the 64 line.
  longint file_cycles [0:1] = '{0, 0};
  longint file_writes [0:1] = '{0, 0};
  longint file_reads [0:1] = '{0, 0};
  longint file_faults [0:1] = '{0, 0};

  function automatic void watch_file(input int unit, input logic srst_n,
                                     input logic write_128, input logic write_64, input logic write_owner,
                                     input logic read_128, input logic read_64, input logic read_owner);
    string fault;
    if (srst_n !== 1'b1) begin
      return;
    end
    file_cycles[unit] = file_cycles[unit] + 1;
    file_writes[unit] = file_writes[unit] + longint'(write_128 === 1'b1) + longint'(write_64 === 1'b1);
    file_reads[unit] = file_reads[unit] + longint'(read_128 === 1'b1) + longint'(read_64 === 1'b1);
    fault = "";
    if ($isunknown({write_128, write_64, write_owner, read_128, read_64, read_owner})) begin
      fault = "unknown request or owner";
    end
    else if (write_128 && write_64) begin
      fault = "write port asked for by both lines";
    end
    else if (read_128 && read_64) begin
      fault = "read port asked for by both lines";
    end
    else if ((write_64 && !write_owner) || (write_128 && write_owner)) begin
      fault = "write request not selected by the owner";
    end
    else if ((read_64 && !read_owner) || (read_128 && read_owner)) begin
      fault = "read request not selected by the owner";
    end
    if (fault != "") begin
      file_faults[unit] = file_faults[unit] + 1;
      if (file_faults[unit] <= longint'(SHOWN)) begin
        fail($sformatf("%s shared file: %s in cycle %0d", unit_name(unit), fault, cycle + 1));
      end
    end
  endfunction

  always @(negedge clk) begin
    watch_file(0, dut.u_fft.u_d128_64.srst_n,
               dut.u_fft.u_d128_64.d128_write, dut.u_fft.u_d128_64.d64_write, dut.u_fft.u_d128_64.write_owner,
               dut.u_fft.u_d128_64.d128_read, dut.u_fft.u_d128_64.d64_read, dut.u_fft.u_d128_64.read_owner);
    watch_file(1, dut.u_ifft.u_d128_64.srst_n,
               dut.u_ifft.u_d128_64.d128_write, dut.u_ifft.u_d128_64.d64_write, dut.u_ifft.u_d128_64.write_owner,
               dut.u_ifft.u_d128_64.d128_read, dut.u_ifft.u_d128_64.d64_read, dut.u_ifft.u_d128_64.read_owner);
  end

  function automatic void report_files();
    for (int unit = 0; unit < 2; unit++) begin
      if (file_cycles[unit] == 0 || file_writes[unit] == 0 || file_reads[unit] == 0) begin
        fail($sformatf("%s shared file: nothing seen out of reset", unit_name(unit)));
      end
      else if (file_faults[unit] == 0) begin
        pass($sformatf("%s shared file: %0d cycles, %0d writes and %0d reads, one line a port, each owned",
                       unit_name(unit), file_cycles[unit], file_writes[unit], file_reads[unit]));
      end
      else begin
        fail($sformatf("%s shared file: %0d faulty cycles of %0d", unit_name(unit), file_faults[unit],
                       file_cycles[unit]));
      end
    end
  endfunction
`endif

  // ================================================================
  // End of run
  // ================================================================

  function automatic void finish_run();
`ifdef SHARED_PROBE
    report_files();
`endif
    if (errors == 0 && checks > 0) begin
      $display("%0d checks passed", checks);
      $display("run %s passed", test_name);
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("%0d checks passed, %0d errors", checks, errors);
      $display("run %s failed", test_name);
      $display("BENCH FAIL");
      $fatal(1, "run %s: %0d errors", test_name, errors);
    end
  endfunction

  // ================================================================
  // Waits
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

  // ================================================================
  // Register port
  // ================================================================

  // Requests are raised at falling edges of reg_clk and reg_ack is
  // sampled at rising edges.
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, input int timeout = 400);
    int waited;
    bit acked;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    acked = 1'b0;
    read_data = 32'hDEAD_0BAD;
    while (!acked && waited < timeout) begin
      @(posedge reg_clk);
      waited = waited + 1;
      if (reg_ack === 1'b1) begin
        acked = 1'b1;
        read_data = reg_rdata;
      end
    end
    if (!acked) begin
      fail($sformatf("no reg_ack for an access of 0x%02h within %0d reg_clk cycles (reg_we %b)", address, timeout, write));
    end
    @(negedge reg_clk);
    reg_req = 1'b0;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string what);
    logic [31:0] data;
    access(1'b0, address, ~value, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: 0x%02h reads %08h, expected %08h under mask %08h", what, address, data, value, mask));
    end
    else begin
      pass($sformatf("%s: 0x%02h reads %08h", what, address, data));
    end
  endtask

  // ================================================================
  // Case, table and schedule
  // ================================================================

  task automatic load_case();
    string directory;
    int    missing;
    directory = {"tests/cases/", CASE_NAME, "/"};
    for (int k = 0; k < CASE_BLOCKS * 512; k++) begin
      input_mem[k] = 25'h100_0000;
      expect_mem[k] = 25'h100_0000;
    end
    for (int k = 0; k < 64; k++) begin
      table_mem[k] = 33'h1_0000_0000;
    end
    $readmemh({directory, "input.hex"}, input_mem);
    $readmemh({directory, "expect.hex"}, expect_mem);
    $readmemh({directory, "table0.hex"}, table_mem);
    missing = 0;
    for (int k = 0; k < CASE_BLOCKS * 512; k++) begin
      missing = missing + int'(input_mem[k][24]) + int'(expect_mem[k][24]);
    end
    for (int k = 0; k < 64; k++) begin
      missing = missing + int'(table_mem[k][32]);
    end
    if (missing != 0) begin
      fail($sformatf("case %s: %0d vector lines missing", CASE_NAME, missing));
    end
    else begin
      pass($sformatf("case %s: %0d blocks and one table loaded", CASE_NAME, CASE_BLOCKS));
    end
  endtask

  function automatic int first_enabled();
    for (int j = 0; j < 32; j++) begin
      if (table_mem[2 * j + 1][31]) begin
        return j;
      end
    end
    return 0;
  endfunction

  // Every entry is written to the staged half 1, which the first strobe
  // then makes active.
  task automatic load_table();
    longint started;
    started = cycle;
    for (int j = 0; j < 32; j++) begin
      write_register(ADDR_SLOT_START + 8'(j), table_mem[2 * j][31:0]);
      write_register(ADDR_SLOT_WORD + 8'(j), table_mem[2 * j + 1][31:0]);
    end
    write_register(ADDR_COMMIT, 32'h1);
    expect_register(ADDR_COMMIT, ALL_BITS, COMMIT_ARMED | COMMIT_TARGET, "commit of half 1 armed");
    note($sformatf("table written and committed in %0d cycles", cycle - started));
  endtask

  // The first strobe is placed so that S0 - R has the parity asked for.
  task automatic start_schedule(input bit even_jump);
    longint at;
    int     wanted;
    at = cycle + STROBE_LEAD;
    wanted = even_jump ? EVEN_JUMP_START : 1 - EVEN_JUMP_START;
    if (int'((at - release_cycle) % 2) != wanted) begin
      at = at + 1;
    end
    s0 = at;
    strobe_at = at;
    wait_cycle(at + 1);
    note($sformatf("first strobe at S0 = %0d, R + %0d, for an %s IFFT jump", at, at - release_cycle,
                   parity_name(!even_jump)));
  endtask

  task automatic wait_block_done(input int block);
    wait_cycle(s0 + O_CYCLES + longint'(block) * BLOCK + BLOCK + 1);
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
    release_cycle = cycle + 1;
    wait_reg_cycles(8);
    judging = 1'b1;
    judge_from = cycle + 1;
    expect_register(ADDR_ID, ALL_BITS, ID_VALUE, "ID");
    expect_register(ADDR_STATUS, ALL_BITS, STATUS_MUTED, "STATUS after the power-up reset");
  endtask

  // rst_n alone, asserted and released at falling edges of clk. The old
  // schedule runs on until the reset has passed its synchronizer, so the
  // output is not judged for a few cycles.
  task automatic pulse_rst();
    @(negedge clk);
    rst_n = 1'b0;
    s0 = -1;
    strobe_at = -1;
    judge_from = cycle + 1 + GRACE;
    note($sformatf("rst_n asserted for %0d cycles, reg_rst_n high", RESET_CYCLES));
    repeat (RESET_CYCLES) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    release_cycle = cycle + 1;
    note("rst_n released");
  endtask

  // ================================================================
  // Runs
  // ================================================================

  // A clk-domain reset in steady traffic, then a restart as after any
  // rst_n: the enables are written again with the table, the commit is
  // armed and a new first strobe restarts the schedule.
  task automatic run_clk_reset();
    int entry;
    corrupt_segment = 1;
    power_up();
    load_table();
    start_schedule(1'b1);
    wait_cycle(s0 + O_CYCLES + RESET_BLOCK * BLOCK + RESET_OFFSET);
    note($sformatf("output block %0d cut by rst_n after %0d samples, %0d of them wrong", RESET_BLOCK,
                   block_checked[RESET_BLOCK], block_bad[RESET_BLOCK]));
    end_segment("before rst_n", 0, RESET_BLOCK - 1);
    pulse_rst();

    wait_reg_cycles(8);
    entry = first_enabled();
    expect_register(ADDR_COMMIT, ALL_BITS, 32'h0, "rst_n made half 0 active, nothing armed");
    expect_register(ADDR_STATUS, ALL_BITS, STATUS_MUTED, "STATUS after rst_n");
    expect_register(ADDR_SLOT_WORD + 8'(entry), ALL_BITS, table_mem[2 * entry + 1][31:0] & WORD_FIELDS,
                    $sformatf("staged word of entry %0d kept, ENABLE cleared", entry));
    load_table();
    start_schedule(1'b0);
    wait_block_done(CASE_BLOCKS - 1);
    end_segment("after the restart", 0, CASE_BLOCKS - 1);
    expect_register(ADDR_STATUS, ALL_BITS, STATUS_STARTED, "STATUS after the restarted stream");
`ifdef PARITY_PROBE
    if (ifft_parity[0] == 0 && ifft_parity[1] == 1) begin
      pass("IFFT jumps: even after the power-up reset, odd after rst_n");
    end
    else begin
      fail($sformatf("IFFT jump parities %0d and %0d, expected even then odd", ifft_parity[0], ifft_parity[1]));
    end
`endif
  endtask

  // One schedule from power-up, with the first strobe placed for an even
  // or an odd jump of the IFFT position at its first in_first.
  task automatic run_first(input bit even_jump);
    corrupt_segment = 0;
    power_up();
    load_table();
    start_schedule(even_jump);
    wait_block_done(CASE_BLOCKS - 1);
    end_segment({parity_name(!even_jump), " first jump"}, 0, CASE_BLOCKS - 1);
    expect_register(ADDR_STATUS, ALL_BITS, STATUS_STARTED, "STATUS after the stream");
`ifdef PARITY_PROBE
    if (ifft_parity[0] == (even_jump ? 0 : 1)) begin
      pass($sformatf("IFFT jump %s at the first in_first", parity_name(!even_jump)));
    end
    else begin
      fail($sformatf("IFFT jump parity %0d, expected %s", ifft_parity[0], parity_name(!even_jump)));
    end
`endif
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
    for (int k = 0; k < CASE_BLOCKS; k++) begin
      block_checked[k] = 0;
      block_bad[k] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "clk_reset";
    end
    void'($value$plusargs("corrupt=%d", corrupt));
    #(0.1);
    note($sformatf("run %s, clk period %0.3f ns, corrupt %0d", test_name, period_ns, corrupt));

    load_case();
    case (test_name)
      "clk_reset":  run_clk_reset();
      "first_even": run_first(1'b1);
      "first_odd":  run_first(1'b0);
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
