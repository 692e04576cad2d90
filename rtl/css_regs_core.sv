// ------------------------------------------------------------------
// css_regs_core.sv   register port, clk side and local registers
// ------------------------------------------------------------------

module css_regs_core #(
    parameter int N_LOG2 = 10
) (
    input  logic        clk,
    input  logic        srst_n,
    input  logic        hs_clk_rst_n,
    input  logic        cross_req,
    input  logic        cross_we,
    input  logic [7:0]  cross_addr,
    input  logic [31:0] cross_wdata,
    input  logic        cross_repeat,
    output logic        cross_ack,
    output logic [31:0] cross_rdata,
    input  logic        status_offgrid,
    input  logic        status_short,
    input  logic        status_extra,
    input  logic        status_slip,
    input  logic        started,
    input  logic        muted,
    output logic        tbl_req,
    output logic        tbl_we,
    output logic [7:0]  tbl_addr,
    output logic [31:0] tbl_wdata,
    input  logic        tbl_ack,
    input  logic [31:0] tbl_rdata
);

    localparam logic [31:0] ID_VALUE = {16'h4353, 8'h01, 8'(N_LOG2)};

    localparam logic [7:0] ADDR_ID      = 8'h00;
    localparam logic [7:0] ADDR_STATUS  = 8'h02;
    localparam logic [7:0] ADDR_SCRATCH = 8'h03;

    typedef enum logic [2:0] {
        IDLE,
        DECODE,
        TABLE,
        RESPOND,
        DONE
    } state_t;

    state_t      state;
    logic        access_we;
    logic [7:0]  access_addr;
    logic [31:0] access_wdata;
    logic        access_drop;
    logic        table_access;
    logic        carry;
    logic        req_seen;
    logic        last_valid;
    logic [7:0]  last_addr;
    logic [31:0] last_wdata;
    logic        repeat_of_last;
    logic        drop;
    logic [31:0] local_rdata;

    logic [3:0]  sticky;
    logic [3:0]  sticky_set;
    logic [3:0]  sticky_clear;
    logic [31:0] scratch;

    // COMMIT (0x01) and the table words (0x40-0xBF) go to the remap
    assign table_access = (access_addr == 8'h01) | (access_addr[7:6] == 2'b01) | (access_addr[7:6] == 2'b10);

    // handshake
    always_ff @(posedge clk) begin
        if (!hs_clk_rst_n) begin
            state     <= IDLE;
            cross_ack <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (cross_req) begin
                        state <= DECODE;
                    end
                end
                DECODE: begin
                    if (!table_access) begin
                        state <= RESPOND;
                    end else if (!tbl_req) begin
                        state <= TABLE;
                    end
                end
                TABLE: begin
                    if (tbl_ack) begin
                        state <= RESPOND;
                    end else if (!tbl_req) begin
                        state <= IDLE;
                    end
                end
                RESPOND: begin
                    cross_ack <= 1'b1;
                    state     <= DONE;
                end
                default: begin
                    if (!cross_req) begin
                        cross_ack <= 1'b0;
                        state     <= IDLE;
                    end
                end
            endcase
        end
    end

    // An access is carried out at the edge at which it leaves DECODE out of
    // reset: a local write takes effect and a table access is put on the
    // table bus, which completes it even if a reset comes later.
    assign carry = hs_clk_rst_n & (state == DECODE) & (!table_access | !tbl_req);

    // The clk side keeps the last write that it carried out. The master
    // repeats a request whose acknowledge a reset cut off, and the reg_clk
    // side marks it as a repeat. A marked write equal to the kept one in
    // address and data goes to an unmapped address, so it is acknowledged
    // and has no effect, and the kept write stays kept. The record is
    // dropped when cross_req rises for any other request, in a handshake
    // reset too, since the reg_clk side may take a request that the clk side
    // never carries out. So a repeat is dropped only if the request that the
    // master holds is the write that was carried out.
    assign repeat_of_last = cross_repeat & cross_we & (cross_addr == last_addr) & (cross_wdata == last_wdata);
    assign drop           = last_valid & repeat_of_last;

    always_ff @(posedge clk) begin
        req_seen <= cross_req;
    end

    always_ff @(posedge clk) begin
        if (!srst_n) begin
            last_valid <= 1'b0;
        end else if (carry && access_we && !access_drop) begin
            last_valid <= 1'b1;
        end else if (cross_req && !req_seen && !repeat_of_last) begin
            last_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (carry && access_we && !access_drop) begin
            last_addr  <= access_addr;
            last_wdata <= access_wdata;
        end
    end

    // The reg_clk side holds these stable while cross_req is high.
    always_ff @(posedge clk) begin
        if (state == IDLE) begin
            access_we    <= cross_we;
            access_addr  <= drop ? {2'b11, cross_addr[5:0]} : cross_addr;
            access_wdata <= cross_wdata;
            access_drop  <= drop;
        end
    end

    // Table bus. tbl_req is cleared by srst_n only, so an access cut off
    // by a handshake reset still runs to its acknowledge. The next table
    // access waits for it in DECODE, and other accesses go ahead.
    always_ff @(posedge clk) begin
        if (!srst_n) begin
            tbl_req <= 1'b0;
        end else if (tbl_ack) begin
            tbl_req <= 1'b0;
        end else if (state == DECODE && table_access && hs_clk_rst_n) begin
            tbl_req <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (state == DECODE && !tbl_req) begin
            tbl_we    <= access_we;
            tbl_addr  <= access_addr;
            tbl_wdata <= access_wdata;
        end
    end

    // local reads
    always_comb begin
        case (access_addr)
            ADDR_ID:      local_rdata = ID_VALUE;
            ADDR_STATUS:  local_rdata = {22'd0, muted, started, 4'd0, sticky};
            ADDR_SCRATCH: local_rdata = scratch;
            default:      local_rdata = '0;
        endcase
    end

    // read data hold register
    always_ff @(posedge clk) begin
        if (state == DECODE && !table_access) begin
            cross_rdata <= access_we ? 32'd0 : local_rdata;
        end else if (state == TABLE && tbl_ack) begin
            cross_rdata <= access_we ? 32'd0 : tbl_rdata;
        end
    end

    // STATUS, a set wins over a clear in the same cycle
    assign sticky_set   = {status_slip, status_extra, status_short, status_offgrid};
    assign sticky_clear = (state == DECODE && access_we && access_addr == ADDR_STATUS && hs_clk_rst_n) ? access_wdata[3:0] : 4'd0;

    always_ff @(posedge clk) begin
        if (!srst_n) begin
            sticky <= '0;
        end else begin
            sticky <= (sticky & ~sticky_clear) | sticky_set;
        end
    end

    // SCRATCH
    always_ff @(posedge clk) begin
        if (!srst_n) begin
            scratch <= '0;
        end else if (state == DECODE && access_we && access_addr == ADDR_SCRATCH && hs_clk_rst_n) begin
            scratch <= access_wdata;
        end
    end

endmodule
