// ------------------------------------------------------------------
// logic.sv   revision 4 logic added to revision 3's netlist
// ------------------------------------------------------------------

// Inputs named *_n are register outputs taken from QN, so they carry the
// complement. Inputs named *_old are the D nets that revision 3 gives
// the register, which this logic now drives. Every output is the true
// value of the register's D, since the spare flip-flops keep the RTL's
// polarity.
module rev4_logic (
    // remap: mirrored source and block-phase parity
    input  logic [9:0] slot_end_n,
    input  logic [9:0] slot_offset_n,
    input  logic [9:0] from_start_n,
    input  logic       start_0_n,
    input  logic       parity_n,
    input  logic [9:0] source_old,
    input  logic       rotation_old,
    output logic [9:0] source_new,
    output logic       rotation_new,

    // remap: INVERT of each half, the pass flag and the read data
    input  logic       srst_n,
    input  logic [1:0] port_state_n,
    input  logic [1:0] port_source_n,
    input  logic       tbl_we_n,
    input  logic [7:0] tbl_addr_n,
    input  logic       tbl_wdata_0_n,
    input  logic       active_half_n,
    input  logic [1:0] invert_n,
    input  logic       s4_first_n,
    input  logic       pass_invert_n,
    input  logic       rdata_0_old,
    output logic [1:0] invert_d,
    output logic       pass_invert_d,
    output logic       rdata_0_new,

    // conjugate bit beside the rotation
    input  logic       s6_conjugate_n,
    input  logic       weight_conjugate_n,
    input  logic       weight_mute_n,
    input  logic       conjugate_1_n,
    input  logic       conjugate_2_n,
    input  logic       conjugate_3_n,
    input  logic       rotation_3_0_n,
    input  logic       rotation_3_1_n,
    output logic       s6_conjugate_d,
    output logic       weight_conjugate_d,
    output logic       conjugate_1_d,
    output logic       conjugate_2_d,
    output logic       conjugate_3_d,
    output logic       rotation_upper_1_n,
    output logic       rotation_lower_1_n,

    // register port: SLOT_MODE and ACTIVE_MODE go to the remap
    input  logic [7:0] access_addr_n,
    input  logic       table_access_old,
    output logic       table_access_new
);

    logic [9:0] mirrored;
    logic       pass_invert;
    logic       active_half;
    logic       mode_write;
    logic       mode_value;

    assign pass_invert = ~pass_invert_n;
    assign active_half = ~active_half_n;

    // mirrored source
    assign mirrored     = ~slot_end_n + ~slot_offset_n - ~from_start_n;
    assign source_new   = pass_invert ? mirrored : source_old;
    assign rotation_new = rotation_old ^ (pass_invert & ~parity_n & (~start_0_n ^ ~slot_end_n[0]));

    // INVERT, written in the data cycle of a SLOT_MODE write
    assign mode_write = (~port_state_n == 2'd2) & ~tbl_we_n & (~tbl_addr_n == 8'h08);
    assign mode_value = ~tbl_addr_n[0] ? ~invert_n[active_half] : ~invert_n[~active_half];

    assign invert_d[0] = srst_n & ((mode_write & active_half) ? ~tbl_wdata_0_n : ~invert_n[0]);
    assign invert_d[1] = srst_n & ((mode_write & ~active_half) ? ~tbl_wdata_0_n : ~invert_n[1]);
    assign pass_invert_d = ~s4_first_n ? ~invert_n[active_half] : pass_invert;
    assign rdata_0_new = rdata_0_old | ((~port_state_n == 2'd2) & (~port_source_n == 2'd0)
                                        & (~tbl_addr_n[7:1] == 7'h04) & mode_value);

    // conjugate pipeline
    assign s6_conjugate_d     = pass_invert;
    assign weight_conjugate_d = ~s6_conjugate_n;
    assign conjugate_1_d      = weight_mute_n & ~weight_conjugate_n;
    assign conjugate_2_d      = ~conjugate_1_n;
    assign conjugate_3_d      = ~conjugate_2_n;

    // The I half of the output takes the rotation with bit 1 flipped for
    // r = 1 and 3 of a conjugated bin, the Q half for r = 0 and 2.
    assign rotation_upper_1_n = rotation_3_1_n ^ (~conjugate_3_n & ~rotation_3_0_n);
    assign rotation_lower_1_n = rotation_3_1_n ^ (~conjugate_3_n & rotation_3_0_n);

    // SLOT_MODE and ACTIVE_MODE
    assign table_access_new = table_access_old | (~access_addr_n[7:1] == 7'h04);

endmodule
