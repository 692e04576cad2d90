# ------------------------------------------------------------------
# power.tcl   taps, end caps and the power grid
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 2_scan

# ------------------------------------------------------------------
# Taps and end caps
# ------------------------------------------------------------------

tapcell -distance $TAP_DISTANCE \
    -tapcell_master $TAP_CELL_NAME \
    -endcap_master $TAP_CELL_NAME \
    -halo_width_x $MACRO_ROWS_HALO_X \
    -halo_width_y $MACRO_ROWS_HALO_Y

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------

# M7 straps are the block's supply pins. M8 and M9 stay free for the
# top's grid.
define_pdn_grid -name core -voltage_domains CORE -pins $TOP_SUPPLY_LAYER -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M2 -width $RAIL_WIDTH -followpins
foreach {layer strap} [list M5 $M5_STRAP M6 $M6_STRAP M7 $M7_STRAP] {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
        -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
        -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via array between M6 and M7 breaks the kit's cut
# spacing, so the cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $M6_M7_CUT_PITCH

# ------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------

# The macros' supply pins are horizontal M4 bars, joined by M5 straps
# that the core grid's M6 crosses. The grid's halo stays inside the
# rows' halo, or the rails next to a macro lose their vias.
#
# Each master gets its own grid, so that a wide VSS and VDD pair sits
# on the macro's centre line, where the drop analysis feeds each bar,
# and the narrow pairs fall half a pitch to either side of it. Stripe
# offsets count to the first strap's centre line.
set macro_halo [list $MACRO_ROWS_HALO_X $MACRO_GRID_HALO_Y $MACRO_ROWS_HALO_X $MACRO_GRID_HALO_Y]
set strap_pitch [dict get $MACRO_M5_STRAP pitch]
set strap_width [dict get $MACRO_M5_STRAP width]
set strap_spacing [dict get $MACRO_M5_STRAP spacing]
set centre_width [dict get $MACRO_CENTRE_STRAP width]
set centre_spacing [dict get $MACRO_CENTRE_STRAP spacing]
foreach master $MACRO_MASTERS {
    set half_width [microns [expr {[[[ord::get_db] findMaster $master] getWidth] / 2}]]
    set centre_offset [expr {$half_width - ($centre_width + $centre_spacing) / 2.0}]
    set side_offset [expr {fmod($half_width + ($strap_pitch - $strap_width - $strap_spacing) / 2.0, $strap_pitch)}]

    define_pdn_grid -name macros_$master -macro -cells $master -voltage_domains CORE -halo $macro_halo
    add_pdn_stripe -grid macros_$master -layer M5 -width $centre_width -spacing $centre_spacing \
        -pitch [expr {4 * $half_width}] -offset $centre_offset -number_of_straps 1
    add_pdn_stripe -grid macros_$master -layer M5 -width $strap_width -spacing $strap_spacing \
        -pitch $strap_pitch -offset $side_offset
    add_pdn_connect -grid macros_$master -layers {M4 M5}
    add_pdn_connect -grid macros_$master -layers {M5 M6}

    # A macro lower than two M6 pitches meets a single pair of the core's
    # M6 straps, which would carry all of its current. It gets M6 pairs
    # of its own at a 1.5 um pitch, each joined to the M7 above.
    set height [microns [[[ord::get_db] findMaster $master] getHeight]]
    if {$height < 2 * [dict get $M6_STRAP pitch]} {
        add_pdn_stripe -grid macros_$master -layer M6 -width [dict get $MACRO_M6_STRAP width] \
            -spacing [dict get $MACRO_M6_STRAP spacing] -pitch [dict get $MACRO_M6_STRAP pitch] \
            -offset [dict get $MACRO_M6_STRAP offset]
        add_pdn_connect -grid macros_$master -layers {M6 M7} -cut_pitch $M6_M7_CUT_PITCH
    }
}

pdngen

check_supplies power -floorplanning
save_stage 3_power
