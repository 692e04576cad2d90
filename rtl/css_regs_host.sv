// ------------------------------------------------------------------
// css_regs_host.sv   register port, reg_clk side
// ------------------------------------------------------------------

module css_regs_host (
    input  logic        reg_clk,
    input  logic        hs_reg_rst_n,
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    output logic        cross_req,
    output logic        cross_we,
    output logic [7:0]  cross_addr,
    output logic [31:0] cross_wdata,
    output logic        cross_repeat,
    input  logic        cross_ack,
    input  logic [31:0] cross_rdata
);

    logic        busy;
    logic        unanswered;
    logic        req_pin;
    logic        we_pin;
    logic [7:0]  addr_pin;
    logic [31:0] wdata_pin;

    // port registers
    always_ff @(posedge reg_clk) begin
        req_pin   <= reg_req;
        we_pin    <= reg_we;
        addr_pin  <= reg_addr;
        wdata_pin <= reg_wdata;
    end

    // The master changes its inputs in the cycle after it samples reg_ack,
    // and the pin registers hold them two edges after the reg_ack edge. A
    // new request also waits for cross_ack to fall, which the logic sees
    // three edges after the reg_ack edge at the earliest, so a request
    // that was just acknowledged is never taken again.
    always_ff @(posedge reg_clk) begin
        if (!hs_reg_rst_n) begin
            busy      <= 1'b0;
            cross_req <= 1'b0;
            reg_ack   <= 1'b0;
        end else if (!busy) begin
            reg_ack <= 1'b0;
            if (req_pin && !cross_ack) begin
                busy      <= 1'b1;
                cross_req <= 1'b1;
            end
        end else begin
            reg_ack <= cross_ack;
            if (cross_ack) begin
                busy      <= 1'b0;
                cross_req <= 1'b0;
            end
        end
    end

    // A request stays unanswered from the edge that takes it until its
    // acknowledge, or until the master lowers reg_req. The handshake reset
    // leaves the flag alone, so the repeat of a request whose acknowledge
    // a reset cut off is marked as such. It needs no reset of its own,
    // because the clk side ignores the mark until a write has been cut off.
    always_ff @(posedge reg_clk) begin
        if (!req_pin) begin
            unanswered <= 1'b0;
        end else if (hs_reg_rst_n) begin
            if (!busy && !cross_ack) begin
                unanswered <= 1'b1;
            end else if (busy && cross_ack) begin
                unanswered <= 1'b0;
            end
        end
    end

    // request held stable while cross_req is high
    always_ff @(posedge reg_clk) begin
        if (!busy) begin
            cross_we     <= we_pin;
            cross_addr   <= addr_pin;
            cross_wdata  <= wdata_pin;
            cross_repeat <= unanswered;
        end
    end

    // read data, held until the next acknowledge
    always_ff @(posedge reg_clk) begin
        if (!hs_reg_rst_n) begin
            reg_rdata <= '0;
        end else if (busy && cross_ack) begin
            reg_rdata <= cross_rdata;
        end
    end

endmodule
