// ------------------------------------------------------------------
// bhangra_css.sv   transponder stacker top
// ------------------------------------------------------------------

module bhangra_css #(
    parameter int N_LOG2 = 10
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [11:0] in_i,
    input  logic [11:0] in_q,
    input  logic        blk_strobe,
    output logic        out_valid,
    output logic [11:0] out_i,
    output logic [11:0] out_q,
    input  logic        reg_clk,
    input  logic        reg_rst_n,
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out
);

    // resets
    logic         srst_n;
    logic         port_rst_n;
    logic         hs_reg_rst_n;
    logic         hs_reg_released;
    logic         hs_reg_seen_n;
    logic         hs_clk_rst_n;

    // schedule
    logic         sched_run;
    logic [9:0]   sched_phase;
    logic [2:0]   sched_block;
    logic         sched_parity;
    logic         strobe_grid;
    logic         strobe_first;
    logic         strobe_offgrid;

    // forward path
    logic [31:0]  fft_data;
    logic         fft_first;
    logic [31:0]  spectrum_data;
    logic         spectrum_first;
    logic         status_short;
    logic         status_extra;
    logic         status_slip;

    // bin path
    logic         rd_enable;
    logic         rd_bank;
    logic [7:0]   rd_address;
    logic [127:0] bank0_data;
    logic [127:0] bank1_data;
    logic         select_bank;
    logic [1:0]   select_lane;
    logic         weight_mute;
    logic [10:0]  weight_level;
    logic [1:0]   weight_rotation;
    logic         weight_first;
    logic         active_half;
    logic         armed;
    logic         pending;
    logic         target_half;
    logic         muted;

    // inverse path
    logic [31:0]  ifft_data;
    logic         ifft_first;
    logic [31:0]  time_lo;
    logic [31:0]  time_hi;
    logic         time_valid;
    logic         time_first;

    // table bus
    logic         tbl_req;
    logic         tbl_we;
    logic [7:0]   tbl_addr;
    logic [31:0]  tbl_wdata;
    logic         tbl_ack;
    logic [31:0]  tbl_rdata;

    // The commit state is read through COMMIT on the table bus, and the
    // scan ports are stitched in the layout.
    logic [3:0]   unused_commit;
    logic [16:0]  unused_scan;

    assign unused_commit = {active_half, armed, pending, target_half};
    assign unused_scan   = {scan_en, scan_in};
    assign scan_out      = 16'd0;

    // ------------------------------------------------------------------
    // Reset synchronizers
    // ------------------------------------------------------------------

    assign port_rst_n = rst_n & reg_rst_n;

    css_rst_sync u_rst_clk (
        .clk       (clk),
        .arst_n    (rst_n),
        .hold_n    (1'b1),
        .scan_mode (scan_mode),
        .srst_n    (srst_n),
        .released  ()
    );

    css_rst_sync u_rst_hs_reg (
        .clk       (reg_clk),
        .arst_n    (port_rst_n),
        .hold_n    (1'b1),
        .scan_mode (scan_mode),
        .srst_n    (hs_reg_rst_n),
        .released  (hs_reg_released)
    );

    // The clk side of the handshake leaves reset only after it has seen
    // the reg_clk side go through its reset and leave it.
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
        .scan_mode (scan_mode),
        .srst_n    (hs_clk_rst_n),
        .released  ()
    );

    // ------------------------------------------------------------------
    // Schedule and framing
    // ------------------------------------------------------------------

    css_sched u_sched (
        .clk            (clk),
        .srst_n         (srst_n),
        .blk_strobe     (blk_strobe),
        .sched_run      (sched_run),
        .sched_phase    (sched_phase),
        .sched_block    (sched_block),
        .sched_parity   (sched_parity),
        .strobe_grid    (strobe_grid),
        .strobe_first   (strobe_first),
        .strobe_offgrid (strobe_offgrid)
    );

    css_frame u_frame (
        .clk          (clk),
        .srst_n       (srst_n),
        .in_valid     (in_valid),
        .in_i         (in_i),
        .in_q         (in_q),
        .sched_run    (sched_run),
        .sched_phase  (sched_phase),
        .sched_block  (sched_block),
        .fft_data     (fft_data),
        .fft_first    (fft_first),
        .status_short (status_short),
        .status_extra (status_extra),
        .status_slip  (status_slip)
    );

    // ------------------------------------------------------------------
    // Forward transform and bin store
    // ------------------------------------------------------------------

    css_fft #(
        .N_LOG2 (N_LOG2)
    ) u_fft (
        .clk       (clk),
        .srst_n    (srst_n),
        .in_data   (fft_data),
        .in_first  (fft_first),
        .out_data  (spectrum_data),
        .out_first (spectrum_first)
    );

    css_store u_store (
        .clk        (clk),
        .srst_n     (srst_n),
        .wr_data    (spectrum_data),
        .wr_first   (spectrum_first),
        .rd_enable  (rd_enable),
        .rd_bank    (rd_bank),
        .rd_address (rd_address),
        .bank0_data (bank0_data),
        .bank1_data (bank1_data)
    );

    // ------------------------------------------------------------------
    // Remap and weight
    // ------------------------------------------------------------------

    css_remap u_remap (
        .clk             (clk),
        .srst_n          (srst_n),
        .scan_mode       (scan_mode),
        .sched_run       (sched_run),
        .sched_phase     (sched_phase),
        .sched_block     (sched_block),
        .sched_parity    (sched_parity),
        .strobe_grid     (strobe_grid),
        .strobe_first    (strobe_first),
        .tbl_req         (tbl_req),
        .tbl_we          (tbl_we),
        .tbl_addr        (tbl_addr),
        .tbl_wdata       (tbl_wdata),
        .tbl_ack         (tbl_ack),
        .tbl_rdata       (tbl_rdata),
        .rd_enable       (rd_enable),
        .rd_bank         (rd_bank),
        .rd_address      (rd_address),
        .select_bank     (select_bank),
        .select_lane     (select_lane),
        .weight_mute     (weight_mute),
        .weight_level    (weight_level),
        .weight_rotation (weight_rotation),
        .weight_first    (weight_first),
        .active_half     (active_half),
        .armed           (armed),
        .pending         (pending),
        .target_half     (target_half),
        .muted           (muted)
    );

    css_weight u_weight (
        .clk             (clk),
        .srst_n          (srst_n),
        .bank0_data      (bank0_data),
        .bank1_data      (bank1_data),
        .select_bank     (select_bank),
        .select_lane     (select_lane),
        .weight_mute     (weight_mute),
        .weight_level    (weight_level),
        .weight_rotation (weight_rotation),
        .weight_first    (weight_first),
        .ifft_data       (ifft_data),
        .ifft_first      (ifft_first)
    );

    // ------------------------------------------------------------------
    // Inverse transform and overlap-add
    // ------------------------------------------------------------------

    css_ifft #(
        .N_LOG2 (N_LOG2)
    ) u_ifft (
        .clk       (clk),
        .srst_n    (srst_n),
        .in_data   (ifft_data),
        .in_first  (ifft_first),
        .out_lo    (time_lo),
        .out_hi    (time_hi),
        .out_valid (time_valid),
        .out_first (time_first)
    );

    css_ola u_ola (
        .clk       (clk),
        .srst_n    (srst_n),
        .in_lo     (time_lo),
        .in_hi     (time_hi),
        .in_valid  (time_valid),
        .in_first  (time_first),
        .out_valid (out_valid),
        .out_i     (out_i),
        .out_q     (out_q)
    );

    // ------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------

    css_regs #(
        .N_LOG2 (N_LOG2)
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
        .status_offgrid (strobe_offgrid),
        .status_short   (status_short),
        .status_extra   (status_extra),
        .status_slip    (status_slip),
        .started        (sched_run),
        .muted          (muted),
        .tbl_req        (tbl_req),
        .tbl_we         (tbl_we),
        .tbl_addr       (tbl_addr),
        .tbl_wdata      (tbl_wdata),
        .tbl_ack        (tbl_ack),
        .tbl_rdata      (tbl_rdata)
    );

endmodule
