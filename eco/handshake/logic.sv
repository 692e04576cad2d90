// ------------------------------------------------------------------
// logic.sv   register port reset change added to revision 2
// ------------------------------------------------------------------

// Inputs named *_n are register outputs taken from QN, so they carry the
// complement. Inputs named *_old are the D nets that revision 2 gives
// the register, which this logic now drives. Every output is the true
// value of a register's D.
module handshake_logic (
    // reg_clk side reset: released
    input  logic       reg_synced_n,
    input  logic       reg_retimed_n,
    output logic       released_d,

    // clk side reset: hold taken from released
    input  logic       released_n,
    input  logic       clk_synced_n,
    input  logic       hold_q_n,
    input  logic       seen_n,
    input  logic       aligned_old,
    output logic       hold_meta_d,
    output logic       seen_d,
    output logic       aligned_d,

    // reg_clk side: unanswered request and repeat mark
    input  logic       hs_reg_rst_n,
    input  logic       busy_n,
    input  logic       req_pin_n,
    input  logic       host_ack_n,
    input  logic       unanswered_n,
    input  logic       cross_repeat_n,
    output logic       unanswered_d,
    output logic       cross_repeat_d,

    // clk side: handshake states, table bus registers
    input  logic        srst_n,
    input  logic        hs_clk_rst_n,
    input  logic [2:0]  state_n,
    input  logic        cross_req_n,
    input  logic        table_access,
    input  logic        tbl_req_n,
    input  logic        tbl_ack_n,
    input  logic [2:0]  access_wdata_high_n,
    input  logic [2:0]  tbl_wdata_high_n,
    output logic [2:0]  state_d,
    output logic [2:0]  tbl_wdata_high_d,

    // clk side: cut-off write and its dropped repeat
    input  logic        access_we_n,
    input  logic        cut_write_n,
    input  logic        cross_we_n,
    input  logic [7:0]  cross_addr_n,
    input  logic [31:0] cross_wdata_n,
    input  logic        tbl_we_n,
    input  logic [7:0]  tbl_addr_n,
    input  logic [27:0] tbl_wdata_low_n,
    input  logic        tbl_wdata_31_n,
    input  logic [1:0]  access_addr_old,
    output logic        cut_write_d,
    output logic [1:0]  access_addr_d
);

    logic [2:0] state;
    logic       busy;
    logic       ack;
    logic       unanswered;
    logic       cut_write;
    logic       drop;
    logic       tbl_req;
    logic       same;
    logic [31:0] tbl_wdata_n;

    assign state      = ~state_n;
    assign busy       = !busy_n;
    assign ack        = !host_ack_n;
    assign unanswered = !unanswered_n;
    assign cut_write  = !cut_write_n;

    // reset synchronizers
    assign released_d  = !reg_synced_n & !reg_retimed_n;
    assign hold_meta_d = !released_n;
    assign seen_d      = !clk_synced_n & (!seen_n | hold_q_n);
    assign aligned_d   = aligned_old & !seen_n;

    // reg_clk side
    always_comb begin
        unanswered_d = unanswered;
        if (req_pin_n) begin
            unanswered_d = 1'b0;
        end else if (hs_reg_rst_n) begin
            if (!busy && !ack) begin
                unanswered_d = 1'b1;
            end else if (busy && ack) begin
                unanswered_d = 1'b0;
            end
        end
    end

    assign cross_repeat_d = busy ? !cross_repeat_n : unanswered;

    // clk side: handshake states
    assign tbl_req = !tbl_req_n;

    always_comb begin
        state_d = state;
        if (!hs_clk_rst_n) begin
            state_d = 3'd0;
        end else begin
            case (state)
                3'd0: begin
                    if (!cross_req_n) begin
                        state_d = 3'd1;
                    end
                end
                3'd1: begin
                    if (!table_access) begin
                        state_d = 3'd3;
                    end else if (!tbl_req) begin
                        state_d = 3'd2;
                    end
                end
                3'd2: begin
                    if (!tbl_ack_n) begin
                        state_d = 3'd3;
                    end else if (!tbl_req) begin
                        state_d = 3'd0;
                    end
                end
                3'd3: begin
                    state_d = 3'd4;
                end
                default: begin
                    if (cross_req_n) begin
                        state_d = 3'd0;
                    end
                end
            endcase
        end
    end

    // table bus data bits 30:28, which only the repeat check reads
    assign tbl_wdata_high_d = (state == 3'd1 && !tbl_req) ? ~access_wdata_high_n : ~tbl_wdata_high_n;

    // clk side: cut-off write
    always_comb begin
        cut_write_d = cut_write;
        if (!srst_n) begin
            cut_write_d = 1'b0;
        end else if (!hs_clk_rst_n) begin
            if (state == 3'd2 || state == 3'd3 || state == 3'd4) begin
                cut_write_d = !access_we_n;
            end
        end else if (state == 3'd1) begin
            cut_write_d = 1'b0;
        end
    end

    assign tbl_wdata_n = {tbl_wdata_31_n, tbl_wdata_high_n, tbl_wdata_low_n};
    assign same        = (cross_addr_n == tbl_addr_n) & (cross_wdata_n == tbl_wdata_n);
    assign drop        = cut_write & !cross_repeat_n & !cross_we_n & !tbl_we_n & same;

    assign access_addr_d = access_addr_old | {2{state == 3'd0 && drop}};

endmodule
