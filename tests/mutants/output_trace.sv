// ------------------------------------------------------------------
// output_trace.sv   every output of the top, sampled at each edge
// ------------------------------------------------------------------

module mutant_output_trace (
    input logic        clk,
    input logic        reg_clk,
    input logic        out_valid,
    input logic [11:0] out_i,
    input logic [11:0] out_q,
    input logic        reg_ack,
    input logic [31:0] reg_rdata,
    input logic [15:0] scan_out
);

    int    file;
    string path;

    initial begin
        if (!$value$plusargs("trace=%s", path))
            path = "outputs.trace";
        file = $fopen(path, "w");
        if (file == 0)
            $fatal(1, "cannot write %s", path);
    end

    // Both edges of both clocks, so that a value held for half a
    // period is seen as well.
    always @(posedge clk or negedge clk)
        $fdisplay(file, "%0t clk %b %b %h %h %h", $realtime, clk, out_valid, out_i, out_q, scan_out);

    always @(posedge reg_clk or negedge reg_clk)
        $fdisplay(file, "%0t reg_clk %b %b %h", $realtime, reg_clk, reg_ack, reg_rdata);

    final $fclose(file);

endmodule

bind bhangra_css mutant_output_trace u_output_trace (.*);
