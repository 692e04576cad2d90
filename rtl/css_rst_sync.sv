// ------------------------------------------------------------------
// css_rst_sync.sv   reset synchronizer with clock-aligned assertion
// ------------------------------------------------------------------

module css_rst_sync #(
    parameter bit PEER = 1'b0
) (
    input  logic clk,
    input  logic arst_n,
    input  logic hold_n,
    input  logic scan_mode,
    output logic srst_n,
    output logic released
);

    logic meta;
    logic synced;
    logic seen;
    logic peer_ready;
    logic aligned;
    logic retimed;

    // asynchronous assertion, release on the second edge
    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            meta   <= 1'b0;
            synced <= 1'b0;
        end else begin
            meta   <= 1'b1;
            synced <= meta;
        end
    end

    // With PEER set, hold_n is the other side's released, synchronized to
    // clk. This side leaves reset only once it has seen hold_n low and then
    // high since its own reset began, so the other side has been through a
    // reset of its own, even if its clock was stopped at the time.
    always_ff @(posedge clk) begin
        seen <= synced & (seen | !hold_n);
    end

    assign peer_ready = PEER ? (seen & hold_n) : hold_n;

    // Two plain flops align the assertion to clk as well, so that the
    // synchronous resets downstream are asserted on an edge and are timed.
    always_ff @(posedge clk) begin
        aligned <= synced & peer_ready;
        retimed <= aligned;
    end

    // low from the first edge after arst_n falls until this side is out of reset
    always_ff @(posedge clk) begin
        released <= synced & retimed;
    end

    // The scan bypass is built from fixed cells. Synthesis otherwise adds a
    // consensus term through which the raw reset reaches every register
    // even with scan_mode held low.
    logic scan_mode_n;

    INVx1_ASAP7_75t_R u_scan_mode_n (
        .A (scan_mode),
        .Y (scan_mode_n)
    );

    AO22x1_ASAP7_75t_R u_bypass (
        .A1 (scan_mode),
        .A2 (arst_n),
        .B1 (scan_mode_n),
        .B2 (retimed),
        .Y  (srst_n)
    );

endmodule
