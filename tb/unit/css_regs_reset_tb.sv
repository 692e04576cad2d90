// ------------------------------------------------------------------
// css_regs_reset_tb.sv   register port resets at the top
// ------------------------------------------------------------------

`timescale 1ns / 100fs

module css_regs_reset_tb;

    // ================================================================
    // Constants
    // ================================================================

    localparam int      BLOCK        = 1024;
    localparam int      POWER_UPS    = 200;
    localparam int      FIRST_LEAD   = 14;
    localparam int      LAST_LEAD    = 33;
    localparam int      STATUS_EDGES = 10;
    localparam int      PROMPT_EDGES = 12;
    localparam realtime WATCHDOG     = 20ms;

    localparam logic [7:0] ADDR_COMMIT      = 8'h01;
    localparam logic [7:0] ADDR_STATUS      = 8'h02;
    localparam logic [7:0] ADDR_SCRATCH     = 8'h03;
    localparam logic [7:0] ADDR_SLOT_START  = 8'h40;
    localparam logic [7:0] ADDR_SLOT_WORD   = 8'h60;
    localparam logic [7:0] ADDR_ACTIVE_WORD = 8'hA0;

    localparam logic [31:0] WORD_MASK      = 32'h8FFF_FFFF;
    localparam logic [31:0] FIELD_MASK     = 32'h0FFF_FFFF;
    localparam logic [31:0] ENABLE         = 32'h8000_0000;
    localparam logic [31:0] ALL_BITS       = 32'hFFFF_FFFF;
    localparam logic [31:0] COMMIT_ACTIVE  = 32'h1;
    localparam logic [31:0] COMMIT_ARMED   = 32'h2;
    localparam logic [31:0] COMMIT_TARGET  = 32'h8;
    localparam logic [31:0] COMMIT_STATE   = 32'h7;
    localparam logic [31:0] STATUS_OFFGRID = 32'h1;
    localparam logic [31:0] STATUS_STARTED = 32'h100;
    localparam logic [31:0] STATUS_UNUSED  = 32'hFFFF_FC00;

    // attempts around a table switch
    localparam int MODE_PROBE = 0;
    localparam int MODE_PULSE = 1;
    localparam int MODE_CUT   = 2;

    localparam int BEFORE = 0;
    localparam int AFTER  = 1;
    localparam int MIXED  = 2;

    // writes cut by rst_n
    localparam int KIND_SCRATCH = 0;
    localparam int KIND_SLOT    = 1;
    localparam int KIND_COMMIT  = 2;

    // W is raised at a falling edge r, taken at r + 15 ns and carried out
    // some 3 ns later. reg_rst_n falls 7 ns after the next edge, which has
    // sampled the acknowledge already, so reg_ack still rises at the
    // second edge after the fall, r + 45 ns. The master presents the next
    // request at r + 60 ns, and the port takes it at the fifth edge after
    // the rise, r + 85 ns.
    localparam realtime ACKED_FALL  = 32.0;
    localparam realtime ACKED_WIDTH = 5.5;
    localparam realtime NEXT_TAKE   = 85.0;
    localparam int      ACKED_EDGES = 6;

    // A table write raised at r is on the table bus by r + 19 ns. A reset
    // from r + 22 ns cuts its acknowledge, and the held write is taken
    // again at the fifth edge after the rise, r + 95 ns.
    localparam realtime TABLE_FALL  = 22.0;
    localparam realtime TABLE_WIDTH = 30.0;
    localparam realtime TABLE_TAKE  = 95.0;

    // sweeps, kept 0.25 ns off the reg_clk edges
    localparam int      SWEEP_POINTS  = 20;
    localparam int      REPEAT_POINTS = 82;
    localparam int      STATUS_POINTS = 8;
    localparam realtime SWEEP_STEP    = 0.5;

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
    // Results
    // ================================================================

    bit    verbose;
    string case_name;
    string case_context;
    string case_first;
    int    case_errors;
    int    cases_run;
    int    cases_failed;

    function automatic void fail(input string text);
        case_errors = case_errors + 1;
        if (case_first == "") begin
            case_first = (case_context == "") ? text : {case_context, ": ", text};
        end
        if (verbose) begin
            $display("  %0.3f ns  %s: %s", $realtime, case_context, text);
        end
    endfunction

    function automatic void begin_case(input string name);
        case_name    = name;
        case_context = "";
        case_first   = "";
        case_errors  = 0;
    endfunction

    function automatic void end_case(input string summary);
        string name;
        name = case_name;
        while (name.len() < 18) begin
            name = {name, " "};
        end
        cases_run = cases_run + 1;
        if (case_errors == 0) begin
            $display("%s PASS  %s", name, summary);
        end else begin
            cases_failed = cases_failed + 1;
            $display("%s FAIL  %s; %0d failed checks, first at %s", name, summary, case_errors, case_first);
        end
    endfunction

    // ================================================================
    // Clocks and strobes
    // ================================================================

    longint cycle;

    initial begin
        clk = 1'b0;
        forever #0.5 clk = ~clk;
    end

    // edge c of clk, which ends cycle c, lies at c - 0.5 ns
    always @(posedge clk) begin
        cycle = cycle + 1;
    end

    function automatic realtime edge_time(input longint at);
        return real'(at) - 0.5;
    endfunction

    task automatic wait_cycle(input longint at);
        while (cycle < at) begin
            @(negedge clk);
        end
    endtask

    // reg_clk can stop, and starts again on a chosen phase
    bit      reg_clk_on;
    bit      reg_clk_running;
    realtime reg_clk_first;

    initial begin
        reg_clk = 1'b0;
        forever begin
            wait (reg_clk_on);
            reg_clk_running = 1'b1;
            if (reg_clk_first > $realtime) begin
                #(reg_clk_first - $realtime);
            end
            while (reg_clk_on) begin
                reg_clk = 1'b1;
                #5.0;
                reg_clk = 1'b0;
                #5.0;
            end
            reg_clk_running = 1'b0;
        end
    end

    task automatic stop_reg_clock();
        reg_clk_on = 1'b0;
        wait (!reg_clk_running);
    endtask

    // first rising edge 2 ns from now or later, a whole number of
    // periods from the reference
    task automatic start_reg_clock(input realtime reference);
        realtime earliest;
        earliest = $realtime + 2.0;
        reg_clk_first = reference + 10.0 * $ceil((earliest - reference) / 10.0);
        reg_clk_on = 1'b1;
    endtask

    task automatic wait_reg_edges(input int count);
        repeat (count) begin
            @(posedge reg_clk);
        end
    endtask

    bit strobe_at [longint];

    always @(negedge clk) begin
        blk_strobe = strobe_at.exists(cycle + 1);
    end

    function automatic void schedule_strobe(input longint at);
        if (at <= cycle + 2) begin
            fail($sformatf("strobe for cycle %0d scheduled late, at cycle %0d", at, cycle));
        end
        strobe_at[at] = 1'b1;
    endfunction

    // ================================================================
    // Register port monitor
    // ================================================================

    // raised counts the requests of the master, acked the last one that
    // was acknowledged
    bit monitor_on;
    int raised;
    int acked;
    int since_fall = 1000;
    int since_rise = 1000;
    bit ack_held_low;

    always @(negedge rst_n or negedge reg_rst_n) begin
        since_fall = 0;
        since_rise = 0;
    end

    // Sampled here, reg_ack shows what the previous edge set. The
    // monitor is switched on between edges, from the fourth on.
    always @(posedge reg_clk) begin
        if (monitor_on && reg_ack === 1'b1) begin
            if (ack_held_low) begin
                fail("reg_ack high while the handshake is held in reset");
            end
            if (reg_req !== 1'b1) begin
                fail("reg_ack without a request");
            end else if (acked == raised) begin
                fail($sformatf("second reg_ack for the request of 0x%02h", reg_addr));
            end else begin
                acked = raised;
            end
        end
        since_fall = since_fall + 1;
        if (rst_n === 1'b1 && reg_rst_n === 1'b1) begin
            since_rise = since_rise + 1;
        end else begin
            since_rise = 0;
        end
        ack_held_low = (since_fall >= 3) && (since_rise <= 3);
    end

    // ================================================================
    // Master
    // ================================================================

    int          last_edges;
    logic [31:0] last_data;

    // requests are raised at a falling edge of reg_clk
    task automatic raise_request(input bit we, input logic [7:0] addr, input logic [31:0] wdata);
        reg_req   = 1'b1;
        reg_we    = we;
        reg_addr  = addr;
        reg_wdata = we ? wdata : $urandom;
        raised    = raised + 1;
    endtask

    // edges counts the rising edges from the raise to the one that
    // samples reg_ack
    task automatic wait_ack(input int limit, output bit seen, output int edges, output logic [31:0] data);
        seen  = 1'b0;
        edges = 0;
        data  = 'x;
        while (!seen && edges < limit) begin
            @(posedge reg_clk);
            edges = edges + 1;
            if (reg_ack === 1'b1) begin
                seen = 1'b1;
                data = reg_rdata;
            end
        end
    endtask

    task automatic access(input bit we, input logic [7:0] addr, input logic [31:0] wdata,
                          input int limit = 400);
        bit seen;
        @(negedge reg_clk);
        raise_request(we, addr, wdata);
        wait_ack(limit, seen, last_edges, last_data);
        if (!seen) begin
            fail($sformatf("no reg_ack for the %s of 0x%02h within %0d reg_clk cycles",
                           we ? "write" : "read", addr, limit));
        end
        @(negedge reg_clk);
        reg_req = 1'b0;
    endtask

    task automatic write_register(input logic [7:0] addr, input logic [31:0] data, input int limit = 400);
        access(1'b1, addr, data, limit);
    endtask

    task automatic read_register(input logic [7:0] addr, output logic [31:0] data, input int limit = 400);
        access(1'b0, addr, 32'h0, limit);
        data = last_data;
    endtask

    task automatic expect_register(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] value,
                                   input string what);
        logic [31:0] data;
        read_register(addr, data);
        if ((data & mask) !== (value & mask)) begin
            fail($sformatf("%s: 0x%02h reads %08h, expected %08h under %08h", what, addr, data, value, mask));
        end
    endtask

    task automatic pulse_reg_rst(input realtime at, input realtime width);
        #(at - $realtime);
        reg_rst_n = 1'b0;
        #(width);
        reg_rst_n = 1'b1;
    endtask

    task automatic pulse_rst(input realtime at, input realtime width);
        #(at - $realtime);
        rst_n = 1'b0;
        #(width);
        rst_n = 1'b1;
    endtask

    // ================================================================
    // Power-up and table words
    // ================================================================

    // both pins low over six edges of reg_clk on the given phase
    task automatic power_up(input realtime phase_reference);
        monitor_on = 1'b0;
        stop_reg_clock();
        reg_req   = 1'b0;
        rst_n     = 1'b0;
        reg_rst_n = 1'b0;
        strobe_at.delete();
        start_reg_clock(phase_reference);
        wait_reg_edges(3);
        @(negedge reg_clk);
        monitor_on = 1'b1;
        wait_reg_edges(3);
        @(negedge reg_clk);
        rst_n     = 1'b1;
        reg_rst_n = 1'b1;
        wait_reg_edges(6);
    endtask

    function automatic logic [31:0] random_word();
        return ENABLE | (FIELD_MASK & $urandom);
    endfunction

    // Every flip-flop of the register port on reg_clk takes a random
    // value. The list follows css_regs_host, the reset synchronizer
    // u_rst_hs_reg and the acknowledge synchronizer u_sync_ack, and must
    // be kept in step with them.
    logic [31:0] draw;

    task automatic scramble_port();
        draw = $urandom;
        force dut.u_regs.u_host.req_pin = draw[0];
        force dut.u_regs.u_host.we_pin = draw[1];
        force dut.u_regs.u_host.busy = draw[2];
        force dut.u_regs.u_host.cross_req = draw[3];
        force dut.u_regs.u_host.reg_ack = draw[4];
        force dut.u_regs.u_host.cross_we = draw[5];
        force dut.u_rst_hs_reg.meta = draw[6];
        force dut.u_rst_hs_reg.synced = draw[7];
        force dut.u_rst_hs_reg.aligned = draw[8];
        force dut.u_rst_hs_reg.retimed = draw[9];
        force dut.u_regs.u_sync_ack.meta = draw[10];
        force dut.u_regs.u_sync_ack.q = draw[11];
        force dut.u_rst_hs_reg.released = draw[12];
        force dut.u_regs.u_host.unanswered = draw[13];
        force dut.u_regs.u_host.cross_repeat = draw[14];
        force dut.u_regs.u_host.addr_pin = draw[23:16];
        force dut.u_regs.u_host.cross_addr = draw[31:24];
        release dut.u_regs.u_host.req_pin;
        release dut.u_regs.u_host.we_pin;
        release dut.u_regs.u_host.busy;
        release dut.u_regs.u_host.cross_req;
        release dut.u_regs.u_host.reg_ack;
        release dut.u_regs.u_host.cross_we;
        release dut.u_rst_hs_reg.meta;
        release dut.u_rst_hs_reg.synced;
        release dut.u_rst_hs_reg.aligned;
        release dut.u_rst_hs_reg.retimed;
        release dut.u_regs.u_sync_ack.meta;
        release dut.u_regs.u_sync_ack.q;
        release dut.u_rst_hs_reg.released;
        release dut.u_regs.u_host.unanswered;
        release dut.u_regs.u_host.cross_repeat;
        release dut.u_regs.u_host.addr_pin;
        release dut.u_regs.u_host.cross_addr;
        draw = $urandom;
        force dut.u_regs.u_host.wdata_pin = draw;
        release dut.u_regs.u_host.wdata_pin;
        draw = $urandom;
        force dut.u_regs.u_host.cross_wdata = draw;
        release dut.u_regs.u_host.cross_wdata;
        draw = $urandom;
        force dut.u_regs.u_host.reg_rdata = draw;
        release dut.u_regs.u_host.reg_rdata;
    endtask

    // ================================================================
    // Table switch attempt
    // ================================================================

    // Half 1 is made active by the first strobe with the old word in
    // entry j, and half 0 is staged and armed for the grid strobe of cycle
    // S = S0 + 3 * 1024. reg_clk has a falling edge lead ns before the
    // edge that ends cycle S.
    task automatic arm_switch(input int entry, input logic [31:0] old_word, input logic [31:0] staged_word,
                              input realtime lead, output longint strobe, output realtime raise_time);
        longint s0;

        s0 = cycle + 1000;
        strobe = s0 + 3 * BLOCK;
        raise_time = edge_time(strobe) - lead;
        power_up(raise_time + 5.0);

        // Old table into half 1, taken by the first strobe. An enabled
        // entry needs its start, or the search runs on an unknown value.
        write_register(ADDR_SLOT_START + 8'(entry), 32'($urandom_range(1023)));
        write_register(ADDR_SLOT_WORD + 8'(entry), old_word);
        write_register(ADDR_COMMIT, 32'h1);
        expect_register(ADDR_COMMIT, COMMIT_STATE | COMMIT_TARGET, COMMIT_ARMED | COMMIT_TARGET,
                        "commit of half 1 armed");
        schedule_strobe(s0);
        wait_cycle(s0 + 10);

        // staged half 0, armed for the grid strobe
        write_register(ADDR_SLOT_START + 8'(entry), 32'($urandom_range(1023)), 600);
        write_register(ADDR_SLOT_WORD + 8'(entry), staged_word);
        write_register(ADDR_COMMIT, 32'h0);
        expect_register(ADDR_COMMIT, COMMIT_STATE | COMMIT_TARGET, COMMIT_ACTIVE | COMMIT_ARMED,
                        "commit of half 0 armed");
        schedule_strobe(strobe);
    endtask

    // stops at the falling edge of reg_clk at raise_time
    task automatic reach_raise(input realtime raise_time, output bit ready);
        ready = 1'b0;
        if ($realtime > raise_time - 1.0) begin
            fail($sformatf("set-up ended %0.1f ns after the raise was due", $realtime - raise_time));
            return;
        end
        #(raise_time - 1.0 - $realtime);
        @(negedge reg_clk);
        if ($realtime - raise_time > 0.01 || raise_time - $realtime > 0.01) begin
            fail($sformatf("access raised at %0.3f ns in place of %0.3f ns", $realtime, raise_time));
        end
        ready = 1'b1;
    endtask

    // The master raises an access of SLOT_WORD[j] lead ns before the edge
    // that ends cycle S. A probe runs without a reset and tells from the
    // ports whether the access was carried out before S.
    task automatic switch_attempt(input bit we, input int mode, input realtime lead,
                                  input realtime cut_at, input realtime cut_length,
                                  output int outcome, output int ack_edges, output bit cut_first);
        int          entry;
        logic [31:0] old_word;
        logic [31:0] staged_word;
        logic [31:0] new_word;
        logic [31:0] data;
        logic [31:0] active_now;
        logic [31:0] staged_now;
        logic [31:0] status;
        longint      strobe;
        realtime     strobe_time;
        realtime     raise_time;
        realtime     pulse_time;
        realtime     ack_rise;
        bit          seen;
        int          edges;
        int          after_pulse;
        bit          ready;

        entry = $urandom_range(31);
        old_word = random_word();
        staged_word = random_word() ^ 32'h0555_5555;
        new_word = random_word() ^ 32'h0AAA_AAAA;
        outcome = MIXED;
        ack_edges = 0;
        cut_first = 1'b0;

        arm_switch(entry, old_word, staged_word, lead, strobe, raise_time);
        strobe_time = edge_time(strobe);
        reach_raise(raise_time, ready);
        if (!ready) begin
            return;
        end
        raise_request(we, ADDR_SLOT_WORD + 8'(entry), new_word);

        case (mode)
            MODE_PROBE: begin
                wait_ack(300, seen, ack_edges, data);
                if (!seen) begin
                    fail("no reg_ack for the access");
                end
                @(negedge reg_clk);
                reg_req = 1'b0;
            end

            // The master holds the request up to the third rising edge
            // after the pulse, which samples an acknowledge set at the
            // second, and then presents the STATUS read.
            MODE_PULSE: begin
                pulse_time = strobe_time + 9.0;
                fork
                    pulse_reg_rst(pulse_time, 0.16);
                join_none
                seen = 1'b0;
                edges = 0;
                after_pulse = 0;
                while (after_pulse < 3) begin
                    @(posedge reg_clk);
                    edges = edges + 1;
                    if ($realtime > pulse_time) begin
                        after_pulse = after_pulse + 1;
                    end
                    if (reg_req === 1'b1 && reg_ack === 1'b1) begin
                        seen = 1'b1;
                        ack_edges = edges;
                        if (!we && (reg_rdata & WORD_MASK) !== (staged_word & WORD_MASK)) begin
                            fail($sformatf("read before the strobe returned %08h, staged word %08h",
                                           reg_rdata, staged_word));
                        end
                        if (after_pulse < 3) begin
                            @(negedge reg_clk);
                            reg_req = 1'b0;
                        end
                    end
                end
                @(negedge reg_clk);
                raise_request(1'b0, ADDR_STATUS, 32'h0);
                wait_ack(80, seen, edges, status);
                if (!seen) begin
                    fail("no reg_ack for the STATUS read after the pulse");
                end else if (edges > STATUS_EDGES) begin
                    fail($sformatf("STATUS read after the pulse acknowledged after %0d reg_clk cycles, limit %0d",
                                   edges, STATUS_EDGES));
                end else if ((status & (STATUS_UNUSED | STATUS_STARTED)) !== STATUS_STARTED) begin
                    fail($sformatf("STATUS read after the pulse returned %08h", status));
                end
                @(negedge reg_clk);
                reg_req = 1'b0;
            end

            // the master holds the request until it samples reg_ack
            default: begin
                fork
                    pulse_reg_rst(raise_time + cut_at, cut_length);
                join_none
                wait_ack(300, seen, ack_edges, data);
                ack_rise = $realtime - 10.0;
                if (!seen) begin
                    fail("no reg_ack for the cut write");
                end
                cut_first = ack_rise > raise_time + cut_at;
                @(negedge reg_clk);
                reg_req = 1'b0;
            end
        endcase

        // after the pass boundary of the switch
        wait_cycle(strobe + 1200);
        expect_register(ADDR_COMMIT, COMMIT_STATE, 32'h0, "half 0 active after the switch");
        read_register(ADDR_ACTIVE_WORD + 8'(entry), active_now);
        read_register(ADDR_SLOT_WORD + 8'(entry), staged_now);
        active_now = active_now & WORD_MASK;
        staged_now = staged_now & WORD_MASK;

        if (we) begin
            if (active_now === (new_word & WORD_MASK) && staged_now === (old_word & WORD_MASK)) begin
                outcome = BEFORE;
            end else if (mode == MODE_PROBE && active_now === (staged_word & WORD_MASK)
                         && staged_now === (new_word & WORD_MASK)) begin
                outcome = AFTER;
            end else begin
                fail($sformatf("entry %0d after the switch: active %08h, staged %08h; written %08h, old active %08h, staged before %08h",
                               entry, active_now, staged_now, new_word & WORD_MASK, old_word & WORD_MASK,
                               staged_word & WORD_MASK));
            end
        end else begin
            if (active_now !== (staged_word & WORD_MASK) || staged_now !== (old_word & WORD_MASK)) begin
                fail($sformatf("entry %0d after the switch: active %08h, staged %08h; expected %08h and %08h",
                               entry, active_now, staged_now, staged_word & WORD_MASK, old_word & WORD_MASK));
            end
            if (mode == MODE_PROBE) begin
                if ((data & WORD_MASK) === (staged_word & WORD_MASK)) begin
                    outcome = BEFORE;
                end else if ((data & WORD_MASK) === (old_word & WORD_MASK)) begin
                    outcome = AFTER;
                end else begin
                    fail($sformatf("read of entry %0d returned %08h", entry, data));
                end
            end else begin
                outcome = BEFORE;
            end
        end
    endtask

    // Leads from FIRST_LEAD to LAST_LEAD ns in steps of 1 ns cover a whole
    // reg_clk period. Each lead is probed first, and the reset runs only
    // where the access was carried out before the strobe.
    task automatic run_switch_case(input string name, input bit we, input int mode, input real fraction);
        int      outcome;
        int      ack_edges;
        int      probe_edges;
        bit      cut_first;
        int      leads_before;
        int      held;
        int      attempts;
        int      cuts_first;
        realtime lead;
        realtime cut_at [3];
        realtime cut_length [3];

        cut_at = '{46.1, 52.7, 58.3};
        cut_length = '{20.0, 40.0, 60.0};
        begin_case(name);
        leads_before = 0;
        held = 0;
        attempts = 0;
        cuts_first = 0;
        for (int step = FIRST_LEAD; step <= LAST_LEAD; step++) begin
            lead = real'(step) + fraction;
            case_context = $sformatf("lead %0.2f ns, probe", lead);
            switch_attempt(we, MODE_PROBE, lead, 0.0, 0.0, outcome, probe_edges, cut_first);
            if (outcome != BEFORE) begin
                continue;
            end
            leads_before = leads_before + 1;
            if (probe_edges > PROMPT_EDGES) begin
                held = held + 1;
            end
            if (mode == MODE_PULSE) begin
                case_context = $sformatf("lead %0.2f ns, reg_rst_n pulse", lead);
                switch_attempt(we, MODE_PULSE, lead, 0.0, 0.0, outcome, ack_edges, cut_first);
                attempts = attempts + 1;
            end else begin
                for (int k = 0; k < 3; k++) begin
                    case_context = $sformatf("lead %0.2f ns, reg_rst_n from %0.1f ns for %0.0f ns",
                                             lead, cut_at[k], cut_length[k]);
                    switch_attempt(we, MODE_CUT, lead, cut_at[k], cut_length[k], outcome, ack_edges, cut_first);
                    attempts = attempts + 1;
                    if (cut_first) begin
                        cuts_first = cuts_first + 1;
                    end
                end
            end
        end
        if (leads_before == 0) begin
            fail("no lead put the access before the strobe");
        end
        if (mode == MODE_CUT) begin
            if (cuts_first == 0) begin
                fail("no reset fell before reg_ack");
            end
            end_case($sformatf("%0d of %0d leads before the strobe, %0d with reg_ack held to the switch, %0d cuts, %0d before reg_ack",
                               leads_before, LAST_LEAD - FIRST_LEAD + 1, held, attempts, cuts_first));
        end else begin
            end_case($sformatf("%0d of %0d leads before the strobe, %0d with reg_ack held to the switch, %0d pulses",
                               leads_before, LAST_LEAD - FIRST_LEAD + 1, held, attempts));
        end
    endtask

    // ================================================================
    // Writes cut by a short rst_n
    // ================================================================

    // A same-path write first gives the edge at which reg_ack rises. The
    // pulse then falls so that this edge is the first or the second after
    // the fall. An acknowledge that rises there is for a write carried
    // out before the reset, which rst_n then clears. An acknowledge that
    // comes later is for the write carried out again after the reset.
    task automatic run_cut_case(input string name, input int kind);
        realtime     fall_offset [4];
        realtime     width [4];
        realtime     raise_time;
        realtime     set_time;
        realtime     fall_time;
        realtime     ack_set_time;
        logic [7:0]  addr;
        logic [31:0] value;
        logic [31:0] cleared;
        logic [31:0] repeated;
        logic [31:0] mask;
        logic [31:0] data;
        int          entry;
        int          set_edges;
        int          edges;
        int          ack_edge;
        int          pulses;
        int          early [2];
        bit          seen;

        fall_offset = '{0.4, 3.7, 7.1, 9.6};
        width = '{0.15, 1.2, 4.5, 9.0};
        early = '{0, 0};
        pulses = 0;
        begin_case(name);
        for (int edge_number = 1; edge_number <= 2; edge_number++) begin
            for (int f = 0; f < 4; f++) begin
                for (int w = 0; w < 4; w++) begin
                    case_context = $sformatf("edge %0d, fall %0.1f ns into its cycle, %0.2f ns",
                                             edge_number, fall_offset[f], width[w]);
                    power_up(real'($urandom_range(9999)) / 1000.0 + 0.0002);
                    entry = $urandom_range(31);

                    // same path, no lasting effect
                    case (kind)
                        KIND_SCRATCH: begin
                            addr = ADDR_SCRATCH;
                            value = $urandom | 32'h1;
                            cleared = 32'h0;
                            repeated = value;
                            mask = ALL_BITS;
                            write_register(addr, ~value);
                        end
                        KIND_SLOT: begin
                            addr = ADDR_SLOT_WORD + 8'(entry);
                            value = random_word();
                            cleared = value & FIELD_MASK;
                            repeated = value;
                            mask = WORD_MASK;
                            write_register(ADDR_SLOT_WORD + 8'((entry + 1) % 32), value & FIELD_MASK);
                        end
                        default: begin
                            addr = ADDR_COMMIT;
                            value = 32'h1;
                            cleared = 32'h0;
                            repeated = COMMIT_ARMED | COMMIT_TARGET;
                            mask = COMMIT_STATE | COMMIT_TARGET;
                            write_register(ADDR_COMMIT, 32'h0);
                        end
                    endcase
                    set_edges = last_edges - 1;

                    @(negedge reg_clk);
                    raise_time = $realtime;
                    raise_request(1'b1, addr, value);
                    set_time = raise_time + 5.0 + 10.0 * real'(set_edges - 1);
                    fall_time = set_time - 10.0 * real'(edge_number) + fall_offset[f];
                    fork
                        pulse_rst(fall_time, width[w]);
                    join_none
                    wait_ack(200, seen, edges, data);
                    @(negedge reg_clk);
                    reg_req = 1'b0;
                    pulses = pulses + 1;
                    if (!seen) begin
                        fail("no reg_ack for the cut write");
                        continue;
                    end

                    // rising edges after the fall up to the one that set reg_ack
                    ack_set_time = raise_time + 5.0 + 10.0 * real'(edges - 2);
                    ack_edge = int'($ceil((ack_set_time - fall_time) / 10.0));
                    wait_reg_edges(12);
                    if (ack_set_time < fall_time) begin
                        fail($sformatf("reg_ack rose %0.1f ns before rst_n fell", fall_time - ack_set_time));
                    end else if (ack_edge <= 2) begin
                        early[ack_edge - 1] = early[ack_edge - 1] + 1;
                        expect_register(addr, mask, cleared, "write acknowledged in the reset, then cleared by rst_n");
                    end else begin
                        expect_register(addr, mask, repeated, "write carried out again after rst_n");
                    end
                end
            end
        end
        end_case($sformatf("%0d pulses, reg_ack at the first edge %0d times, at the second %0d times",
                           pulses, early[0], early[1]));
    endtask

    // ================================================================
    // Release with reg_clk idle
    // ================================================================

    // Each power-up scrambles the reg_clk side while reg_clk stands, and
    // the pins fall in the same time step, so that the asynchronous
    // stages are cleared as they are at a real power-up.
    task automatic run_idle_release();
        logic [31:0] data;
        int          enabled;
        int          armed;
        int          scratched;
        realtime     start_delay;

        begin_case("idle_release");
        enabled = 0;
        armed = 0;
        scratched = 0;
        for (int trial = 0; trial < POWER_UPS; trial++) begin
            case_context = $sformatf("power-up %0d", trial);
            monitor_on = 1'b0;
            stop_reg_clock();
            reg_req = 1'b0;
            strobe_at.delete();
            rst_n = 1'b1;
            reg_rst_n = 1'b1;
            scramble_port();
            rst_n = 1'b0;
            reg_rst_n = 1'b0;
            #60.0;
            rst_n = 1'b1;
            reg_rst_n = 1'b1;

            start_delay = 100.0 + real'($urandom_range(300000)) / 1000.0 + 0.0002;
            start_reg_clock($realtime + start_delay);
            wait_reg_edges(3);
            @(negedge reg_clk);
            monitor_on = 1'b1;
            wait_reg_edges(8);

            for (int entry = 0; entry < 32; entry++) begin
                read_register(ADDR_SLOT_WORD + 8'(entry), data);
                if (data[31] !== 1'b0) begin
                    enabled = enabled + 1;
                    fail($sformatf("SLOT_WORD[%0d] reads %08h, ENABLE set with no request", entry, data));
                end
            end
            read_register(ADDR_COMMIT, data);
            if (data !== 32'h0) begin
                armed = armed + 1;
                fail($sformatf("COMMIT reads %08h with no request", data));
            end
            read_register(ADDR_SCRATCH, data);
            if (data !== 32'h0) begin
                scratched = scratched + 1;
                fail($sformatf("SCRATCH reads %08h with no request", data));
            end
        end
        end_case($sformatf("%0d power-ups, %0d enables, %0d COMMIT and %0d SCRATCH not 0",
                           POWER_UPS, enabled, armed, scratched));
    endtask

    // ================================================================
    // Two reg_rst_n pulses in a row
    // ================================================================

    // The second pulse falls while the reg_clk side is still leaving the
    // first reset. The clk side must stay in reset until the reg_clk side
    // has been through the second. Both handshake resets are read at
    // every clk edge; nothing inside is driven.
    bit order_watch;
    int order_faults;

    always @(posedge clk) begin
        if (order_watch && dut.hs_clk_rst_n === 1'b1 && dut.hs_reg_rst_n !== 1'b1) begin
            order_faults = order_faults + 1;
        end
    end

    task automatic run_double_pulse();
        realtime     first;
        realtime     gap;
        logic [31:0] value;
        logic [31:0] data;
        bit          seen;
        int          edges;
        int          bad_gaps;

        bad_gaps = 0;
        begin_case("double_pulse");
        for (int step = 0; step < 40; step++) begin
            gap = 2.5 * step + 0.3;
            case_context = $sformatf("second pulse %0.1f ns after the first", gap);
            power_up(real'($urandom_range(9999)) / 1000.0 + 0.0002);
            order_faults = 0;
            order_watch = 1'b1;

            // a SCRATCH write held across both pulses
            value = $urandom;
            @(negedge reg_clk);
            first = $realtime + 2.0;
            raise_request(1'b1, ADDR_SCRATCH, value);
            fork
                begin
                    pulse_reg_rst(first, 0.16);
                    pulse_reg_rst(first + 0.16 + gap, 0.16);
                end
            join_none
            wait_ack(80, seen, edges, data);
            if (!seen) begin
                fail("no reg_ack for the held SCRATCH write");
            end
            @(negedge reg_clk);
            reg_req = 1'b0;
            if ($realtime < first + gap + 1.0) begin
                #(first + gap + 1.0 - $realtime);
            end
            wait_reg_edges(8);
            order_watch = 1'b0;
            if (order_faults > 0) begin
                bad_gaps = bad_gaps + 1;
                fail($sformatf("clk side out of reset in %0d clk cycles while the reg_clk side was in it",
                               order_faults));
            end
            expect_register(ADDR_SCRATCH, ALL_BITS, value, "SCRATCH after the held write");
        end
        end_case($sformatf("40 gaps of 0.3 to 97.8 ns, %0d with the clk side out of reset too early", bad_gaps));
    endtask

    // ================================================================
    // Sweep bookkeeping
    // ================================================================

    bit point_failed [];

    function automatic void clear_points(input int count);
        point_failed = new[count];
    endfunction

    // offsets of the failed points, with neighbours joined into ranges
    function automatic string failed_points(input realtime first);
        string text;
        int    start;
        text = "";
        start = -1;
        for (int k = 0; k <= point_failed.size(); k++) begin
            if (k < point_failed.size() && point_failed[k]) begin
                if (start < 0) begin
                    start = k;
                end
            end else if (start >= 0) begin
                if (text != "") begin
                    text = {text, ", "};
                end
                if (k - 1 == start) begin
                    text = {text, $sformatf("%0.2f", first + SWEEP_STEP * start)};
                end else begin
                    text = {text, $sformatf("%0.2f to %0.2f", first + SWEEP_STEP * start,
                                            first + SWEEP_STEP * (k - 1))};
                end
                start = -1;
            end
        end
        return (text == "") ? "no point failed" : {"failed at ", text, " ns"};
    endfunction

    // rising edges of reg_clk after a fall, up to the one at set_time
    function automatic int edges_after(input realtime set_time, input realtime fall_time);
        return int'($ceil((set_time - fall_time) / 10.0));
    endfunction

    // ================================================================
    // Write acknowledged inside a reset
    // ================================================================

    // The first pulse lets reg_ack for the write rise at the second edge
    // after its fall. The second pulse falls offset ns after the edge that
    // takes the next request and is forked here, because it can fall
    // before this write is acknowledged.
    task automatic write_acked_in_reset(input logic [7:0] addr, input logic [31:0] data,
                                        input realtime offset, input realtime width,
                                        output realtime raise_time, output bit ready);
        bit          seen;
        int          edges;
        logic [31:0] unused;

        @(negedge reg_clk);
        raise_time = $realtime;
        raise_request(1'b1, addr, data);
        fork
            begin
                pulse_reg_rst(raise_time + ACKED_FALL, ACKED_WIDTH);
                pulse_reg_rst(raise_time + NEXT_TAKE + offset, width);
            end
        join_none
        wait_ack(40, seen, edges, unused);
        ready = seen && edges == ACKED_EDGES;
        if (!seen) begin
            fail($sformatf("no reg_ack for the write of %08h to 0x%02h", data, addr));
        end else if (!ready) begin
            fail($sformatf("reg_ack for the write of %08h to 0x%02h at edge %0d after the fall, not the second",
                           data, addr, edges - 4));
        end
    endtask

    task automatic wait_pulses_over(input realtime raise_time, input realtime offset, input realtime width);
        realtime over;
        over = raise_time + NEXT_TAKE + offset + width + 1.0;
        if ($realtime < over) begin
            #(over - $realtime);
        end
        wait_reg_edges(6);
    endtask

    // ================================================================
    // Next write after an acknowledge inside a reset
    // ================================================================

    task automatic run_lost_next_write();
        realtime     phase [2];
        realtime     raise_time;
        realtime     offset;
        logic [31:0] first_value;
        logic [31:0] next_value;
        logic [31:0] data;
        bit          ready;
        bit          seen;
        int          edges;
        int          attempts;
        int          errors_before;

        phase = '{0.2002, 0.7002};
        first_value = 32'hC797_24FD;
        next_value = 32'hE550_BB4C;
        attempts = 0;
        clear_points(SWEEP_POINTS);
        begin_case("lost_next_write");
        for (int p = 0; p < 2; p++) begin
            for (int k = 0; k < SWEEP_POINTS; k++) begin
                offset = 0.25 + SWEEP_STEP * k;
                case_context = $sformatf("phase %0.1f ns, second fall %0.2f ns after the edge that takes A",
                                         phase[p], offset);
                errors_before = case_errors;
                power_up(phase[p]);
                attempts = attempts + 1;
                write_acked_in_reset(ADDR_SCRATCH, first_value, offset, 29.0, raise_time, ready);
                @(negedge reg_clk);
                if (!ready) begin
                    reg_req = 1'b0;
                    point_failed[k] = 1'b1;
                    wait_pulses_over(raise_time, offset, 29.0);
                    continue;
                end

                // A in the cycle after reg_ack
                raise_request(1'b1, ADDR_SCRATCH, next_value);
                wait_ack(200, seen, edges, data);
                @(negedge reg_clk);
                reg_req = 1'b0;
                wait_pulses_over(raise_time, offset, 29.0);
                if (!seen) begin
                    fail("no reg_ack for A");
                end else begin
                    expect_register(ADDR_SCRATCH, ALL_BITS, next_value, "SCRATCH after A was acknowledged");
                end
                if (case_errors != errors_before) begin
                    point_failed[k] = 1'b1;
                end
            end
        end
        end_case($sformatf("%0d attempts on 2 phases, second fall 0.25 to 9.75 ns after the edge that takes A, %s",
                           attempts, failed_points(0.25)));
    endtask

    // ================================================================
    // Table write cut twice around a switch
    // ================================================================

    // The write of X is on the table bus before the grid strobe, so X
    // belongs to half 0, which the strobe activates. The first pulse cuts
    // its acknowledge, and the second falls offset ns after the edge that
    // takes the held write again.
    task automatic table_twice_attempt(input realtime lead, input realtime offset, input realtime width,
                                       output bit cut_second);
        int          entry;
        logic [31:0] old_word;
        logic [31:0] staged_word;
        logic [31:0] new_word;
        logic [31:0] data;
        logic [31:0] active_now;
        logic [31:0] staged_now;
        longint      strobe;
        realtime     raise_time;
        realtime     second_fall;
        realtime     ack_set;
        bit          ready;
        bit          seen;
        int          edges;

        entry = $urandom_range(31);
        old_word = random_word();
        staged_word = random_word() ^ 32'h0555_5555;
        new_word = random_word() ^ 32'h0AAA_AAAA;
        if ((new_word & WORD_MASK) === (old_word & WORD_MASK)) begin
            new_word = new_word ^ 32'h1;
        end
        cut_second = 1'b0;

        arm_switch(entry, old_word, staged_word, lead, strobe, raise_time);
        reach_raise(raise_time, ready);
        if (!ready) begin
            return;
        end
        raise_request(1'b1, ADDR_SLOT_WORD + 8'(entry), new_word);
        second_fall = raise_time + TABLE_TAKE + offset;
        fork
            begin
                pulse_reg_rst(raise_time + TABLE_FALL, TABLE_WIDTH);
                pulse_reg_rst(second_fall, width);
            end
        join_none
        wait_ack(300, seen, edges, data);
        @(negedge reg_clk);
        reg_req = 1'b0;
        if (!seen) begin
            fail("no reg_ack for the write of X");
            return;
        end
        ack_set = raise_time + 5.0 + 10.0 * real'(edges - 2);
        if (ack_set < second_fall) begin
            fail($sformatf("reg_ack for X rose %0.1f ns after the raise, before the second pulse", ack_set - raise_time));
        end
        cut_second = edges_after(ack_set, second_fall) > 2;

        // after the pass boundary of the switch
        wait_cycle(strobe + 1200);
        expect_register(ADDR_COMMIT, COMMIT_STATE, 32'h0, "half 0 active after the switch");
        read_register(ADDR_ACTIVE_WORD + 8'(entry), active_now);
        read_register(ADDR_SLOT_WORD + 8'(entry), staged_now);
        if ((active_now & WORD_MASK) !== (new_word & WORD_MASK) || (staged_now & WORD_MASK) !== (old_word & WORD_MASK)) begin
            fail($sformatf("entry %0d after the switch: active %08h, staged %08h; X %08h, old active %08h",
                           entry, active_now & WORD_MASK, staged_now & WORD_MASK, new_word & WORD_MASK,
                           old_word & WORD_MASK));
        end
    endtask

    task automatic run_table_write_twice();
        realtime lead [2];
        realtime width [2];
        realtime offset;
        int      outcome;
        int      edges;
        bit      cut_first;
        bit      cut_second;
        int      attempts;
        int      cuts;
        int      errors_before;

        lead = '{34.3, 37.8};
        width = '{20.0, 40.0};
        attempts = 0;
        cuts = 0;
        clear_points(SWEEP_POINTS);
        begin_case("table_write_twice");
        for (int p = 0; p < 2; p++) begin
            case_context = $sformatf("lead %0.1f ns, probe", lead[p]);
            switch_attempt(1'b1, MODE_PROBE, lead[p], 0.0, 0.0, outcome, edges, cut_first);
            if (outcome != BEFORE) begin
                fail("the write of X was not carried out before the strobe");
            end
            for (int k = 0; k < SWEEP_POINTS; k++) begin
                offset = 0.25 + SWEEP_STEP * k;
                case_context = $sformatf("lead %0.1f ns, second pulse %0.2f ns after the edge that takes X again, %0.0f ns",
                                         lead[p], offset, width[p]);
                errors_before = case_errors;
                table_twice_attempt(lead[p], offset, width[p], cut_second);
                attempts = attempts + 1;
                cuts = cuts + cut_second;
                if (case_errors != errors_before) begin
                    point_failed[k] = 1'b1;
                end
            end
        end
        if (cuts == 0) begin
            fail("no second pulse cut reg_ack");
        end
        end_case($sformatf("%0d attempts, second pulse 0.25 to 9.75 ns after the edge that takes X again, %0d cut reg_ack, %s",
                           attempts, cuts, failed_points(0.25)));
    endtask

    // ================================================================
    // STATUS write repeated beside a held table access
    // ================================================================

    // A commit armed before the first strobe S0 keeps the switch pending
    // to S0 + 2,584, and a table write raised in that time is held at the
    // table bus. A reset cuts it, and the master presents a STATUS write
    // that clears OFFGRID in its place. The second pulse falls offset ns
    // after the edge that takes the STATUS write, which is carried out by
    // then. A strobe off the grid sets OFFGRID again inside that reset.
    task automatic status_attempt(input realtime phase, input realtime offset);
        int          entry;
        longint      s0;
        longint      offgrid;
        realtime     first_fall;
        realtime     status_raise;
        realtime     take;
        realtime     second_fall;
        realtime     repeat_take;
        realtime     set_time;
        realtime     ack_set;
        logic [31:0] data;
        bit          seen;
        int          edges;

        entry = $urandom_range(31);
        power_up(phase);
        write_register(ADDR_COMMIT, 32'h1);
        expect_register(ADDR_COMMIT, COMMIT_STATE | COMMIT_TARGET, COMMIT_ARMED | COMMIT_TARGET,
                        "commit of half 1 armed");
        s0 = cycle + 30;
        schedule_strobe(s0);
        schedule_strobe(s0 + 9);
        wait_cycle(s0 + 20);

        // table write held by the pending switch
        @(negedge reg_clk);
        raise_request(1'b1, ADDR_SLOT_WORD + 8'(entry), FIELD_MASK & $urandom);
        wait_ack(8, seen, edges, data);
        if (seen) begin
            fail("the table write was acknowledged while the switch was pending");
        end

        // STATUS write raised at the fourth falling edge from here, in the reset
        first_fall = $realtime + 2.0;
        status_raise = $realtime + 35.0;
        take = status_raise + 45.0;
        second_fall = take + offset;
        repeat_take = take + 80.0;
        fork
            begin
                pulse_reg_rst(first_fall, 30.0);
                pulse_reg_rst(second_fall, 30.0);
            end
        join_none
        wait_reg_edges(3);
        @(negedge reg_clk);
        raise_request(1'b1, ADDR_STATUS, STATUS_OFFGRID);

        offgrid = cycle + longint'($ceil(second_fall + 12.0 - $realtime));
        if ((offgrid - s0) % BLOCK == 0) begin
            offgrid = offgrid + 1;
        end
        schedule_strobe(offgrid);
        set_time = edge_time(offgrid + 2);
        if (set_time < second_fall + 4.0 || set_time > repeat_take - 10.0) begin
            fail($sformatf("OFFGRID set %0.1f ns after the second fall, outside the second reset", set_time - second_fall));
        end
        if (repeat_take > edge_time(s0 + 2584) - 100.0) begin
            fail("the pass boundary comes before the repeat of the STATUS write");
        end

        wait_ack(200, seen, edges, data);
        @(negedge reg_clk);
        reg_req = 1'b0;
        if (!seen) begin
            fail("no reg_ack for the STATUS write");
            return;
        end
        ack_set = status_raise + 5.0 + 10.0 * real'(edges - 2);
        if (ack_set < second_fall || edges_after(ack_set, second_fall) <= 2) begin
            fail($sformatf("reg_ack for the STATUS write rose %0.1f ns after the second fall, not cut off",
                           ack_set - second_fall));
            return;
        end
        if (ack_set < repeat_take) begin
            fail($sformatf("reg_ack for the STATUS write rose %0.1f ns before its repeat was taken",
                           repeat_take - ack_set));
        end
        if ($realtime < second_fall + 31.0) begin
            #(second_fall + 31.0 - $realtime);
        end
        wait_reg_edges(4);
        expect_register(ADDR_STATUS, STATUS_OFFGRID, STATUS_OFFGRID,
                        "OFFGRID set again after the STATUS write, once the repeat is acknowledged");
    endtask

    // After a handshake reset the clk side carries a write out 5 to 6 ns
    // after the edge that takes it, so the second fall starts at 6.25 ns.
    task automatic run_status_repeat();
        realtime phase [3];
        realtime offset;
        int      attempts;
        int      errors_before;

        phase = '{0.2002, 0.5502, 0.7002};
        attempts = 0;
        clear_points(STATUS_POINTS);
        begin_case("status_repeat");
        for (int p = 0; p < 3; p++) begin
            for (int k = 0; k < STATUS_POINTS; k++) begin
                offset = 6.25 + SWEEP_STEP * k;
                case_context = $sformatf("phase %0.1f ns, second fall %0.2f ns after the edge that takes the STATUS write",
                                         phase[p], offset);
                errors_before = case_errors;
                status_attempt(phase[p], offset);
                attempts = attempts + 1;
                if (case_errors != errors_before) begin
                    point_failed[k] = 1'b1;
                end
            end
        end
        end_case($sformatf("%0d attempts on 3 phases, second fall 6.25 to 9.75 ns after the edge that takes the STATUS write, %s",
                           attempts, failed_points(6.25)));
    endtask

    // ================================================================
    // Same STATUS write presented again
    // ================================================================

    // The first write of V is acknowledged inside its reset. A strobe off
    // the grid sets OFFGRID while the clk side is still held in that
    // reset, and the master presents V again in the cycle after reg_ack.
    // The second pulse falls offset ns from the edge at which the port
    // takes the second V when no second pulse comes.
    task automatic run_same_write_again();
        realtime     phase [2];
        realtime     raise_time;
        realtime     offset;
        longint      s0;
        logic [31:0] data;
        bit          ready;
        bit          seen;
        int          edges;
        int          attempts;
        int          errors_before;

        phase = '{0.2002, 0.7002};
        attempts = 0;
        clear_points(REPEAT_POINTS);
        begin_case("same_write_again");
        for (int p = 0; p < 2; p++) begin
            for (int k = 0; k < REPEAT_POINTS; k++) begin
                offset = -30.25 + SWEEP_STEP * k;
                case_context = $sformatf("phase %0.1f ns, second fall %0.2f ns from the edge that takes the second V",
                                         phase[p], offset);
                errors_before = case_errors;
                power_up(phase[p]);
                attempts = attempts + 1;
                s0 = cycle + 20;
                schedule_strobe(s0);
                schedule_strobe(s0 + 7);
                wait_cycle(s0 + 20);
                expect_register(ADDR_STATUS, STATUS_OFFGRID, STATUS_OFFGRID, "OFFGRID after a strobe off the grid");

                // OFFGRID set again some 45 ns after the raise of the first V
                @(negedge reg_clk);
                schedule_strobe(cycle + 55);
                write_acked_in_reset(ADDR_STATUS, STATUS_OFFGRID, offset, 29.0, raise_time, ready);
                @(negedge reg_clk);
                if (!ready) begin
                    reg_req = 1'b0;
                    point_failed[k] = 1'b1;
                    wait_pulses_over(raise_time, offset, 29.0);
                    continue;
                end

                // the same write as a new request
                raise_request(1'b1, ADDR_STATUS, STATUS_OFFGRID);
                wait_ack(200, seen, edges, data);
                @(negedge reg_clk);
                reg_req = 1'b0;
                wait_pulses_over(raise_time, offset, 29.0);
                if (!seen) begin
                    fail("no reg_ack for the second V");
                end else begin
                    expect_register(ADDR_STATUS, STATUS_OFFGRID, 32'h0, "OFFGRID after the second V was acknowledged");
                end
                if (case_errors != errors_before) begin
                    point_failed[k] = 1'b1;
                end
            end
        end
        end_case($sformatf("%0d attempts on 2 phases, second fall -30.25 to 10.25 ns from the edge that takes the second V, %s",
                           attempts, failed_points(-30.25)));
    endtask

    // ================================================================
    // Run
    // ================================================================

    initial begin
        verbose = $test$plusargs("verbose");
        cycle = 0;
        raised = 0;
        acked = 0;
        monitor_on = 1'b0;
        reg_clk_on = 1'b0;
        reg_clk_running = 1'b0;
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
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

        fork
            begin
                run_idle_release();
                run_switch_case("pulse_read", 1'b0, MODE_PULSE, 0.3002);
                run_switch_case("pulse_write", 1'b1, MODE_PULSE, 0.6502);
                run_cut_case("rst_cut_scratch", KIND_SCRATCH);
                run_cut_case("rst_cut_slot", KIND_SLOT);
                run_cut_case("rst_cut_commit", KIND_COMMIT);
                run_switch_case("cut_write", 1'b1, MODE_CUT, 0.4502);
                run_double_pulse();
                run_lost_next_write();
                run_table_write_twice();
                run_status_repeat();
                run_same_write_again();
            end
            begin
                #(WATCHDOG);
                $display("UNIT FAIL watchdog at %0.1f ns in %s", $realtime, case_name);
                $fatal(1, "watchdog");
            end
        join_any

        if (cases_run == 12 && cases_failed == 0) begin
            $display("UNIT PASS");
            $finish;
        end
        $display("UNIT FAIL: %0d of %0d cases failed", cases_failed, cases_run);
        $fatal(1, "register port reset checks failed");
    end

endmodule
