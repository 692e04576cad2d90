// ------------------------------------------------------------------
// css_regs.sv   register port across reg_clk and clk
// ------------------------------------------------------------------

module css_regs #(
    parameter int N_LOG2 = 10
) (
    input  logic        clk,
    input  logic        srst_n,
    input  logic        hs_clk_rst_n,
    input  logic        reg_clk,
    input  logic        hs_reg_rst_n,
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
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

    logic        host_req;
    logic        host_we;
    logic [7:0]  host_addr;
    logic [31:0] host_wdata;
    logic        host_repeat;
    logic        host_ack;
    logic        core_req;
    logic        core_ack;
    logic [31:0] core_rdata;

    // reg_clk side
    css_regs_host u_host (
        .reg_clk      (reg_clk),
        .hs_reg_rst_n (hs_reg_rst_n),
        .reg_req      (reg_req),
        .reg_we       (reg_we),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .cross_req    (host_req),
        .cross_we     (host_we),
        .cross_addr   (host_addr),
        .cross_wdata  (host_wdata),
        .cross_repeat (host_repeat),
        .cross_ack    (host_ack),
        .cross_rdata  (core_rdata)
    );

    // Only the request and the acknowledge are synchronized. Address,
    // data, repeat mark and read data are held stable while they are high.
    css_sync u_sync_req (
        .clk (clk),
        .d   (host_req),
        .q   (core_req)
    );

    css_sync u_sync_ack (
        .clk (reg_clk),
        .d   (core_ack),
        .q   (host_ack)
    );

    // clk side
    css_regs_core #(
        .N_LOG2 (N_LOG2)
    ) u_core (
        .clk            (clk),
        .srst_n         (srst_n),
        .hs_clk_rst_n   (hs_clk_rst_n),
        .cross_req      (core_req),
        .cross_we       (host_we),
        .cross_addr     (host_addr),
        .cross_wdata    (host_wdata),
        .cross_repeat   (host_repeat),
        .cross_ack      (core_ack),
        .cross_rdata    (core_rdata),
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

endmodule
