// ------------------------------------------------------------------
// css_ctrl_regs_bench.sv   register port unit checks
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module css_ctrl_regs_bench (
    input  logic clk,
    input  logic reg_clk,
    output int   errors,
    output logic done,
    output int   latency_read
);

    localparam logic [31:0] ID_VALUE = 32'h4353_010a;
    localparam int          TIMEOUT  = 3000;

    // resets as in the top
    logic        rst_n;
    logic        reg_rst_n;
    logic        port_rst_n;
    logic        srst_n;
    logic        hs_reg_rst_n;
    logic        hs_reg_seen_n;
    logic        hs_reg_released;
    logic        hs_clk_rst_n;

    // register port
    logic        reg_req;
    logic        reg_we;
    logic [7:0]  reg_addr;
    logic [31:0] reg_wdata;
    logic        reg_ack;
    logic [31:0] reg_rdata;

    // clk side inputs
    logic        status_offgrid;
    logic        status_short;
    logic        status_extra;
    logic        status_slip;
    logic        started;
    logic        muted;

    // table bus
    logic        tbl_req;
    logic        tbl_we;
    logic [7:0]  tbl_addr;
    logic [31:0] tbl_wdata;
    logic        tbl_ack;
    logic [31:0] tbl_rdata;
    int          delay_min;
    int          delay_max;
    int          executed;
    int          violations;
    int          violations_seen;

    // bench state
    int          acks_seen;
    int          acks_taken;
    logic        ack_before;
    logic [31:0] rdata_held;
    bit          reset_flag;
    int          reset_edges;
    int          late_acks;
    bit          pulse_seen;
    logic [31:0] scratch_model;
    logic [3:0]  sticky_model;
    logic [31:0] table_model [256];
    realtime     ack_time;

    assign port_rst_n = rst_n & reg_rst_n;

    css_rst_sync u_rst_clk (
        .clk       (clk),
        .arst_n    (rst_n),
        .hold_n    (1'b1),
        .scan_mode (1'b0),
        .srst_n    (srst_n),
        .released  ()
    );

    css_rst_sync u_rst_hs_reg (
        .clk       (reg_clk),
        .arst_n    (port_rst_n),
        .hold_n    (1'b1),
        .scan_mode (1'b0),
        .srst_n    (hs_reg_rst_n),
        .released  (hs_reg_released)
    );

    css_sync u_sync_hold (
        .clk (clk),
        .d   (hs_reg_released),
        .q   (hs_reg_seen_n)
    );

    css_rst_sync #(
        .PEER (1'b1)
    ) u_rst_hs_clk (
        .clk       (clk),
        .arst_n    (port_rst_n),
        .hold_n    (hs_reg_seen_n),
        .scan_mode (1'b0),
        .srst_n    (hs_clk_rst_n),
        .released  ()
    );

    css_regs #(
        .N_LOG2 (10)
    ) u_regs (
        .clk            (clk),
        .srst_n         (srst_n),
        .hs_clk_rst_n   (hs_clk_rst_n),
        .reg_clk        (reg_clk),
        .hs_reg_rst_n   (hs_reg_rst_n),
        .reg_req        (reg_req),
        .reg_we         (reg_we),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .status_offgrid (status_offgrid),
        .status_short   (status_short),
        .status_extra   (status_extra),
        .status_slip    (status_slip),
        .started        (started),
        .muted          (muted),
        .tbl_req        (tbl_req),
        .tbl_we         (tbl_we),
        .tbl_addr       (tbl_addr),
        .tbl_wdata      (tbl_wdata),
        .tbl_ack        (tbl_ack),
        .tbl_rdata      (tbl_rdata)
    );

    css_ctrl_table_slave u_slave (
        .clk        (clk),
        .srst_n     (srst_n),
        .tbl_req    (tbl_req),
        .tbl_we     (tbl_we),
        .tbl_addr   (tbl_addr),
        .tbl_wdata  (tbl_wdata),
        .tbl_ack    (tbl_ack),
        .tbl_rdata  (tbl_rdata),
        .delay_min  (delay_min),
        .delay_max  (delay_max),
        .executed   (executed),
        .violations (violations)
    );

    task automatic fail(input string what);
        errors++;
        if (errors < 30) begin
            $display("REGS FAIL %0t: %s", $time, what);
        end
    endtask

    // ------------------------------------------------------------------
    // Monitors
    // ------------------------------------------------------------------

    always @(negedge port_rst_n) begin
        pulse_seen = 1'b1;
    end

    // Sampled at reg_clk edges: reg_ack lasts one cycle, reg_rdata holds
    // between acknowledges, and no acknowledge is seen from the fourth
    // edge of a handshake reset on. Edges one to three cover the two
    // cycles that the reset synchronizer needs to align the assertion.
    always @(posedge reg_clk) begin
        if (pulse_seen || !port_rst_n || !hs_reg_rst_n || !hs_clk_rst_n) begin
            reset_edges++;
        end else begin
            reset_edges = 0;
        end
        pulse_seen = 1'b0;
        if (reg_ack === 1'b1) begin
            acks_seen++;
            if (ack_before === 1'b1) begin
                fail("reg_ack high for two cycles");
            end
            if (reset_edges >= 4) begin
                fail($sformatf("reg_ack during a handshake reset (edge %0d of it)", reset_edges));
            end else if (reset_edges >= 2) begin
                late_acks++;
            end
            rdata_held = reg_rdata;
        end else if (reg_rdata !== rdata_held) begin
            if (!reset_flag) begin
                fail($sformatf("reg_rdata changed without reg_ack: %h to %h", rdata_held, reg_rdata));
            end
            rdata_held = reg_rdata;
        end
        reset_flag = !hs_reg_rst_n;
        ack_before = reg_ack;
        if (violations != violations_seen) begin
            fail("table bus protocol broken");
            violations_seen = violations;
        end
    end

    // ------------------------------------------------------------------
    // Master
    // ------------------------------------------------------------------

    // the drive point is 2 ns after a reg_clk edge
    task automatic next_cycle(input int count = 1);
        repeat (count) @(posedge reg_clk);
        #2;
    endtask

    task automatic release_inputs();
        reg_req   = 1'b0;
        reg_we    = 1'($urandom);
        reg_addr  = 8'($urandom);
        reg_wdata = $urandom;
    endtask

    // Starts at a drive point and returns at the drive point after the
    // edge that sampled reg_ack. With keep set the request stays up, so
    // the caller presents the next one in that cycle.
    task automatic access(input bit we, input logic [7:0] addr, input logic [31:0] wdata, output logic [31:0] rdata, output int cycles, input bit keep = 1'b0);
        reg_req   = 1'b1;
        reg_we    = we;
        reg_addr  = addr;
        reg_wdata = wdata;
        cycles = 0;
        do begin
            @(posedge reg_clk);
            cycles++;
        end while (reg_ack !== 1'b1 && cycles < TIMEOUT);
        if (cycles >= TIMEOUT) begin
            fail($sformatf("no reg_ack for %s of %h", we ? "write" : "read", addr));
        end
        rdata = reg_rdata;
        ack_time = $realtime;
        acks_taken++;
        #2;
        if (!keep) begin
            release_inputs();
        end
    endtask

    task automatic write_reg(input logic [7:0] addr, input logic [31:0] wdata, input bit keep = 1'b0);
        logic [31:0] rdata;
        int cycles;
        access(1'b1, addr, wdata, rdata, cycles, keep);
    endtask

    task automatic read_check(input logic [7:0] addr, input logic [31:0] expected, input string what, input bit keep = 1'b0);
        logic [31:0] rdata;
        int cycles;
        access(1'b0, addr, 32'hdead_beef, rdata, cycles, keep);
        if (rdata !== expected) begin
            fail($sformatf("%s: read %h at %h, expected %h", what, rdata, addr, expected));
        end
    endtask

    task automatic acks_agree(input string where);
        next_cycle(12);
        if (acks_seen != acks_taken) begin
            fail($sformatf("%s: %0d acknowledges on the port, %0d taken by the master", where, acks_seen, acks_taken));
            acks_seen = acks_taken;
        end
    endtask

    task automatic pulse_status(input int which);
        @(negedge clk);
        case (which)
            0: status_offgrid = 1'b1;
            1: status_short   = 1'b1;
            2: status_extra   = 1'b1;
            default: status_slip = 1'b1;
        endcase
        @(negedge clk);
        status_offgrid = 1'b0;
        status_short   = 1'b0;
        status_extra   = 1'b0;
        status_slip    = 1'b0;
    endtask

    function automatic logic [31:0] status_value();
        return {22'd0, muted, started, 4'd0, sticky_model};
    endfunction

    function automatic bit table_address(input logic [7:0] addr);
        return addr == 8'h01 || (addr >= 8'h40 && addr <= 8'hbf);
    endfunction

    // ------------------------------------------------------------------
    // Steps
    // ------------------------------------------------------------------

    task automatic step_every_register();
        logic [31:0] rdata;
        int cycles;
        int earlier;
        logic [31:0] patterns [] = '{32'hffff_ffff, 32'h0000_0000, 32'ha5a5_5a5a, 32'h5a5a_a5a5, 32'h8000_0001};

        access(1'b0, 8'h00, 32'h0, rdata, cycles);
        latency_read = cycles;
        if (rdata !== ID_VALUE) begin
            fail($sformatf("ID %h, expected %h", rdata, ID_VALUE));
        end
        write_reg(8'h00, 32'h1234_5678);
        read_check(8'h00, ID_VALUE, "ID after a write");

        read_check(8'h03, 32'h0, "SCRATCH reset value");
        foreach (patterns[k]) begin
            write_reg(8'h03, patterns[k]);
            read_check(8'h03, patterns[k], "SCRATCH pattern");
        end
        for (int b = 0; b < 32; b++) begin
            write_reg(8'h03, 32'h1 << b);
            read_check(8'h03, 32'h1 << b, "SCRATCH walking one");
        end
        scratch_model = 32'h1 << 31;

        // STATUS reset value and live bits
        read_check(8'h02, status_value(), "STATUS reset value");
        started = 1'b1;
        muted = 1'b0;
        read_check(8'h02, status_value(), "STATUS live bits");
        write_reg(8'h02, 32'hffff_ffff);
        read_check(8'h02, status_value(), "STATUS live bits ignore writes");

        // sticky bits, each set and cleared alone
        for (int b = 0; b < 4; b++) begin
            pulse_status(b);
            sticky_model[b] = 1'b1;
            read_check(8'h02, status_value(), $sformatf("STATUS bit %0d set", b));
        end
        write_reg(8'h02, 32'h0);
        read_check(8'h02, status_value(), "STATUS write of 0 clears nothing");
        for (int b = 0; b < 4; b++) begin
            write_reg(8'h02, 32'h1 << b);
            sticky_model[b] = 1'b0;
            read_check(8'h02, status_value(), $sformatf("STATUS bit %0d cleared", b));
        end

        // unmapped addresses read 0, ignore writes and stay off the table bus
        earlier = executed;
        foreach (patterns[k]) begin
            automatic logic [7:0] addresses [] = '{8'h04, 8'h05, 8'h3f, 8'hc0, 8'hfe, 8'hff};
            foreach (addresses[a]) begin
                write_reg(addresses[a], patterns[k]);
                read_check(addresses[a], 32'h0, "unmapped address");
            end
        end
        if (executed != earlier) begin
            fail("an unmapped address reached the table bus");
        end
        read_check(8'h03, scratch_model, "SCRATCH after unmapped writes");
        read_check(8'h02, status_value(), "STATUS after unmapped writes");
        acks_agree("registers");
    endtask

    task automatic step_set_wins();
        bit fired;
        sticky_model = 4'b1111;
        for (int b = 0; b < 4; b++) begin
            pulse_status(b);
        end
        read_check(8'h02, status_value(), "STATUS all set");

        // SHORT rises in the very cycle that the write of 1s clears
        fired = 1'b0;
        fork
            write_reg(8'h02, 32'hf);
            begin
                do begin
                    @(posedge clk);
                    #0.1;
                end while (u_regs.u_core.sticky_clear == 4'd0);
                status_short = 1'b1;
                fired = 1'b1;
                @(posedge clk);
                #0.1;
                status_short = 1'b0;
            end
        join
        if (!fired) begin
            fail("set-wins case did not run");
        end
        sticky_model = 4'b0010;
        read_check(8'h02, status_value(), "STATUS set wins over clear");
        write_reg(8'h02, 32'h2);
        sticky_model = 4'b0000;
        read_check(8'h02, status_value(), "STATUS cleared after set wins");
        acks_agree("set wins");
    endtask

    task automatic step_table(input bit slow);
        logic [7:0] addr;
        logic [31:0] value;
        int earlier;
        logic [7:0] addresses [] = '{8'h01, 8'h40, 8'h5f, 8'h60, 8'h7f, 8'h80, 8'h9f, 8'ha0, 8'hbf};
        delay_min = slow ? 250 : 0;
        delay_max = slow ? 350 : 6;
        foreach (addresses[k]) begin
            addr = addresses[k];
            value = $urandom;
            earlier = executed;
            write_reg(addr, value);
            table_model[addr] = value;
            read_check(addr, value, "table read back");
            if (executed != earlier + 2) begin
                fail($sformatf("table address %h took %0d bus accesses for 2", addr, executed - earlier));
            end
        end
        acks_agree("table");
    endtask

    // random accesses presented back to back, each in the cycle after
    // the previous acknowledge
    task automatic step_back_to_back(input int count);
        logic [7:0] addr;
        logic [31:0] value;
        logic [31:0] rdata;
        logic [31:0] expected;
        bit we;
        int cycles;
        int earlier;
        int table_count;
        delay_min = 0;
        delay_max = 8;
        earlier = executed;
        table_count = 0;
        for (int k = 0; k < count; k++) begin
            case ($urandom_range(0, 5))
                0:       addr = 8'h00;
                1:       addr = 8'h03;
                2:       addr = 8'h02;
                3:       addr = 8'h01;
                4:       addr = 8'($urandom_range(8'h40, 8'hbf));
                default: addr = 8'($urandom);
            endcase
            we = 1'($urandom);
            value = $urandom;
            if (addr == 8'h02) begin
                value = 32'h0;
            end
            if (table_address(addr)) begin
                expected = table_model[addr];
                table_count++;
            end else if (addr == 8'h00) begin
                expected = ID_VALUE;
            end else if (addr == 8'h02) begin
                expected = status_value();
            end else if (addr == 8'h03) begin
                expected = scratch_model;
            end else begin
                expected = 32'h0;
            end
            access(we, addr, value, rdata, cycles, k != count - 1);
            if (we) begin
                if (table_address(addr)) begin
                    table_model[addr] = value;
                end else if (addr == 8'h03) begin
                    scratch_model = value;
                end
            end else if (rdata !== expected) begin
                fail($sformatf("back to back read %h gave %h, expected %h", addr, rdata, expected));
            end
        end
        if (executed != earlier + table_count) begin
            fail($sformatf("back to back: %0d table accesses executed for %0d", executed - earlier, table_count));
        end
        read_check(8'h03, scratch_model, "SCRATCH after back to back");
        acks_agree("back to back");
    endtask

    // reg_rst_n alone, asserted at every point of a SCRATCH write
    task automatic step_port_reset_alone();
        logic [31:0] value;
        for (int point = 0; point < 24; point++) begin
            value = $urandom;
            fork
                write_reg(8'h03, value);
                begin
                    #(real'(point) * 2.5 + 0.7);
                    reg_rst_n = 1'b0;
                    next_cycle(3);
                    reg_rst_n = 1'b1;
                end
            join
            scratch_model = value;
            next_cycle(2);
            read_check(8'h03, scratch_model, $sformatf("SCRATCH after reg_rst_n at point %0d", point));
            read_check(8'h02, status_value(), "STATUS untouched by reg_rst_n");
        end
        acks_agree("reg_rst_n alone");
    endtask

    // rst_n alone at every point of a SCRATCH write: the write lands
    // after the reset when its acknowledge came after the reset
    task automatic step_clk_reset_alone();
        logic [31:0] value;
        realtime release_time;
        for (int point = 0; point < 24; point++) begin
            value = $urandom | 32'h1;
            pulse_status(point % 4);
            sticky_model[point % 4] = 1'b1;
            fork
                write_reg(8'h03, value);
                begin
                    #(real'(point) * 2.5 + 0.7);
                    rst_n = 1'b0;
                    next_cycle(3);
                    rst_n = 1'b1;
                    release_time = $realtime;
                end
            join
            scratch_model = (ack_time > release_time) ? value : 32'h0;
            sticky_model = 4'd0;
            next_cycle(2);
            read_check(8'h03, scratch_model, $sformatf("SCRATCH after rst_n at point %0d", point));
            read_check(8'h02, status_value(), "STATUS cleared by rst_n");
        end
        acks_agree("rst_n alone");
    endtask

    // the request rises in the first cycle in which the pin is high again
    task automatic step_first_cycle_after_reset();
        for (int which = 0; which < 2; which++) begin
            for (int late = 0; late < 2; late++) begin
                next_cycle(1);
                if (which == 0) begin
                    reg_rst_n = 1'b0;
                end else begin
                    rst_n = 1'b0;
                end
                next_cycle(4);
                reg_rst_n = 1'b1;
                rst_n = 1'b1;
                if (which == 1) begin
                    scratch_model = 32'h0;
                    sticky_model = 4'd0;
                end
                if (late != 0) begin
                    next_cycle(1);
                end
                write_reg(8'h03, 32'h0bad_cafe + which + 2 * late);
                scratch_model = 32'h0bad_cafe + which + 2 * late;
                read_check(8'h03, scratch_model, $sformatf("SCRATCH in the first cycle after %s", which != 0 ? "rst_n" : "reg_rst_n"));
            end
        end
        acks_agree("first cycle after reset");
    endtask

    // Completed accesses, then a 4 ns rst_n pulse between two reg_clk
    // edges. Nothing may be carried out again: SCRATCH stays at its reset
    // value and the table bus stays quiet.
    task automatic step_short_pulse();
        int earlier;
        real offsets [] = '{0.5, 1.5, 2.5, 3.5, 4.5, 5.5};
        for (int count = 1; count <= 3; count++) begin
            for (int after = -1; after < 6; after++) begin
                foreach (offsets[o]) begin
                    // from the drive point the pulse must end before the edge
                    if (after < 0 && offsets[o] > 3.5) begin
                        continue;
                    end
                    delay_min = 0;
                    delay_max = 3;
                    for (int k = 0; k < count; k++) begin
                        write_reg(8'h03, 32'h5a00_0000 + k + 1);
                    end
                    if (after % 2 != 0) begin
                        write_reg(8'h01, 32'h1);
                        table_model[8'h01] = 32'h1;
                    end
                    earlier = executed;
                    if (after >= 0) begin
                        @(posedge reg_clk);
                        repeat (after) @(posedge reg_clk);
                    end
                    #(offsets[o]);
                    rst_n = 1'b0;
                    #4;
                    rst_n = 1'b1;
                    next_cycle(20);
                    scratch_model = 32'h0;
                    sticky_model = 4'd0;
                    if (executed != earlier) begin
                        fail($sformatf("%0d table accesses replayed after a 4 ns pulse", executed - earlier));
                    end
                    read_check(8'h03, 32'h0, $sformatf("SCRATCH after a 4 ns pulse (%0d accesses, %0d cycles, %.1f ns)", count, after, offsets[o]));
                end
            end
        end
        acks_agree("short pulse");
    endtask

    // a handshake reset while the table bus stalls: the bus access still
    // runs to its acknowledge, and the held request is acknowledged after
    // reg_rst_n without a second write, or carried out again after rst_n
    task automatic step_reset_during_stall();
        int earlier;
        logic [31:0] value;
        for (int which = 0; which < 2; which++) begin
            delay_min = 150;
            delay_max = 150;
            value = $urandom;
            earlier = executed;
            fork
                write_reg(8'h45, value);
                begin
                    next_cycle(5);
                    if (which == 0) begin
                        reg_rst_n = 1'b0;
                    end else begin
                        rst_n = 1'b0;
                    end
                    next_cycle(3);
                    reg_rst_n = 1'b1;
                    rst_n = 1'b1;
                end
            join
            table_model[8'h45] = value;
            if (which == 1) begin
                scratch_model = 32'h0;
                sticky_model = 4'd0;
            end
            delay_min = 0;
            delay_max = 4;
            read_check(8'h45, value, "table word after a reset during a stall");
            // reg_rst_n: the cut-off access alone; rst_n: the remap dropped
            // the first, so only the repeat. The read adds one.
            if (executed - earlier != 2) begin
                fail($sformatf("%s during a stall: %0d bus accesses", which != 0 ? "rst_n" : "reg_rst_n", executed - earlier));
            end
        end
        acks_agree("reset during a stall");
    endtask

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    initial begin
        errors = 0;
        done = 1'b0;
        latency_read = 0;
        acks_seen = 0;
        acks_taken = 0;
        ack_before = 1'b0;
        rdata_held = '0;
        reset_flag = 1'b1;
        reset_edges = 0;
        late_acks = 0;
        violations_seen = 0;
        pulse_seen = 1'b0;
        scratch_model = '0;
        sticky_model = '0;
        for (int a = 0; a < 256; a++) begin
            table_model[a] = {8'(a), 24'h5eed00 + 24'(a)};
        end
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        status_offgrid = 1'b0;
        status_short = 1'b0;
        status_extra = 1'b0;
        status_slip = 1'b0;
        started = 1'b0;
        muted = 1'b1;
        delay_min = 0;
        delay_max = 4;
        release_inputs();

        // a request raised during the power-up reset is carried out after it
        #20;
        @(posedge reg_clk);
        #2;
        fork
            read_check(8'h00, ID_VALUE, "ID read held over the power-up reset");
            begin
                #25;
                reg_rst_n = 1'b1;
                #17;
                rst_n = 1'b1;
            end
        join
        acks_agree("power-up");

        step_every_register();
        step_set_wins();
        step_table(0);
        step_table(1);
        step_back_to_back(60);
        step_port_reset_alone();
        step_clk_reset_alone();
        step_first_cycle_after_reset();
        step_short_pulse();
        step_reset_during_stall();
        step_back_to_back(40);

        $display("REGS read latency %0d reg_clk cycles from raising reg_req to sampling reg_ack", latency_read);
        $display("REGS %0d acknowledges, %0d table bus accesses, %0d acknowledges set within two reg_clk edges after a reset pin fell", acks_taken, executed, late_acks);
        done = 1'b1;
    end

endmodule
