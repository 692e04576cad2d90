# ------------------------------------------------------------------
# floorplan.tcl   die, macro columns, corridor and pins
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_physical
read_libraries
read_verilog $SYNTH_NETLIST
link_design $DESIGN_NAME
read_constraints

# ------------------------------------------------------------------
# Die and rows
# ------------------------------------------------------------------

set core_width  [expr {$CORE_SITES * $SITE_WIDTH}]
set core_height [expr {$CORE_ROWS * $ROW_HEIGHT}]
set die_width   [expr {$core_width + 2.0 * $CORE_MARGIN}]
set die_height  [expr {$core_height + 2.0 * $CORE_MARGIN}]

initialize_floorplan -site $PLACE_SITE \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $CORE_MARGIN $CORE_MARGIN \
                    [expr {$CORE_MARGIN + $core_width}] [expr {$CORE_MARGIN + $core_height}]]
source $PLATFORM_DIR/openRoad/make_tracks.tcl

set block     [ord::get_db_block]
set core      [$block getCoreArea]
set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right  [microns [$core xMax]]
set core_top    [microns [$core yMax]]
set centre      [expr {$die_width / 2.0}]

# ------------------------------------------------------------------
# Macro placement procedures
# ------------------------------------------------------------------

proc snap_x {x direction} {
    global core_left SITE_WIDTH
    set sites [expr {($x - $core_left) / $SITE_WIDTH}]
    set sites [expr {$direction eq "up" ? ceil($sites - 1e-6) : floor($sites + 1e-6)}]
    return [expr {$core_left + $sites * $SITE_WIDTH}]
}

proc snap_y {y direction} {
    global core_bottom ROW_HEIGHT
    set rows [expr {($y - $core_bottom) / $ROW_HEIGHT}]
    set rows [expr {$direction eq "up" ? ceil($rows - 1e-6) : floor($rows + 1e-6)}]
    return [expr {$core_bottom + $rows * $ROW_HEIGHT}]
}

proc macro_width {inst} {
    return [microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
    return [microns [[$inst getMaster] getHeight]]
}

# The stage's delay length, 512 for u_d512, orders a column.
proc by_stage {first second} {
    regexp {u_d([0-9]+)} [$first getName] -> a
    regexp {u_d([0-9]+)} [$second getName] -> b
    return [expr {$b - $a}]
}

# Offset of a macro's first signal pin from the tracks of M4, the
# layer of every macro pin, in database units.
proc pin_track_offset {inst} {
    set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
    lassign [$grid getGridPatternY 0] origin count step
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            set box [$iterm getBBox]
            return [expr {(([$box yMin] + [$box yMax]) / 2 - $origin) % $step}]
        }
    }
    return 0
}

# Whether an M5 track crosses a macro's pin edge off the pins' centre
# line, which makes the router drop a via there with a stub of M4
# towards the macro's own power stripe.
proc pin_edge_track {inst} {
    set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer M5]]
    lassign [$grid getGridPatternX 0] origin count step
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            set box [$iterm getBBox]
            set first [expr {$origin + (([$box xMin] - $origin + $step - 1) / $step) * $step}]
            return [expr {$first <= [$box xMax] && 2 * $first != [$box xMin] + [$box xMax]}]
        }
    }
    return 0
}

# The router reaches a macro pin only along a track, and rows and M4
# tracks meet every 8 rows, so each macro is raised by whole rows until
# its pins lie on tracks. Returns the y it was placed at.
proc place_one {inst x y orientation} {
    global ROW_HEIGHT SITE_WIDTH
    for {set rows 0} {$rows < 8} {incr rows} {
        set row_y [expr {$y + $rows * $ROW_HEIGHT}]
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation $orientation -exact
        if {[pin_track_offset $inst] == 0} {
            break
        }
    }

    # The 128x64 register file's pins stand 24 nm from its own M4 power
    # stripes, so the stub of such a via breaks their spacing. A level
    # that names the master moves it by a few sites until no M5 track
    # crosses its pins off their centre.
    if {[info exists ::MACRO_PIN_EDGE_CLEAR] && [[$inst getMaster] getName] in $::MACRO_PIN_EDGE_CLEAR} {
        foreach sites {0 -1 1 -2 2 -3 3 -4 4} {
            $inst setPlacementStatus PLACED
            place_macro -macro_name [$inst getName] -orientation $orientation -exact \
                -location [list [expr {$x + $sites * $SITE_WIDTH}] $row_y]
            if {![pin_edge_track $inst]} {
                break
            }
        }
        if {[pin_edge_track $inst]} {
            stage_fail "no place within four sites keeps M5 tracks off the pins of [$inst getName]"
        }
    }
    $inst setPlacementStatus FIRM
    return $row_y
}

# Stack a column from the south, largest stage first.
proc place_column {insts x y orientation} {
    global COLUMN_GAP
    foreach inst [lsort -command by_stage $insts] {
        set y [place_one $inst $x $y $orientation]
        set y [snap_y [expr {$y + [macro_height $inst] + $COLUMN_GAP}] up]
    }
}

proc single_macro {path} {
    set found [find_macros $path]
    if {[llength $found] != 1} {
        stage_fail "expected one macro at $path, found [llength $found]"
    }
    return [lindex $found 0]
}

# ------------------------------------------------------------------
# Transform columns
# ------------------------------------------------------------------

set column_base [snap_y [expr {$core_bottom + $CORRIDOR_HEIGHT}] up]

foreach {unit side} {u_fft west u_ifft east} {
    set outer {}
    set inner {}
    foreach inst [find_macros $unit/u_d*/u_mem] {
        if {[string match fakeregfile* [[$inst getMaster] getName]]} {
            lappend inner $inst
        } else {
            lappend outer $inst
        }
    }
    set outer_width [tcl::mathfunc::max {*}[lmap inst $outer {macro_width $inst}]]
    set inner_width [tcl::mathfunc::max {*}[lmap inst $inner {macro_width $inst}]]
    # Every macro has its pins on its left edge, so MY turns them east.
    if {$side eq "west"} {
        set outer_x $core_left
        set inner_x [snap_x [expr {$outer_x + $outer_width + $PIN_CHANNEL}] up]
        set orientation MY
    } else {
        set outer_x [snap_x [expr {$core_right - $outer_width}] down]
        set inner_x [snap_x [expr {$outer_x - $PIN_CHANNEL - $inner_width}] down]
        set orientation R0
    }
    set base($side) [expr {$side eq "east" && !$EAST_ON_CORRIDOR ? $core_bottom : $column_base}]
    place_column $outer $outer_x $base($side) $orientation
    place_column $inner $inner_x $base($side) $orientation
    set inner_edge($side) [expr {$side eq "west" ? $inner_x + $inner_width : $inner_x}]
}

# ------------------------------------------------------------------
# Frame buffer and overlap tail
# ------------------------------------------------------------------

# Each stands one channel in from its transform's inner column, pins
# towards the port registers at the centre.
set frame [single_macro u_frame/u_buf/u_mem]
place_one $frame [snap_x [expr {$inner_edge(west) + $PIN_CHANNEL}] up] $column_base MY

set tail [single_macro u_ola/u_tail/u_mem]
place_one $tail [snap_x [expr {$inner_edge(east) - $PIN_CHANNEL - [macro_width $tail]}] down] \
    $base(east) R0

# ------------------------------------------------------------------
# Bin store and slot table
# ------------------------------------------------------------------

# The banks stand back to back on the centre line, bank 0 pins west.
set bank0 [single_macro u_store/u_bank0/u_mem]
set bank1 [single_macro u_store/u_bank1/u_mem]
set bank_y [snap_y [expr {$core_top - $BANK_NORTH_GAP - [macro_height $bank0]}] down]
set bank0_x [snap_x [expr {$centre - [macro_width $bank0]}] down]
# One site between the banks keeps their M4 obstructions apart by more
# than the M4 spacing.
set bank1_x [snap_x [expr {$bank0_x + [macro_width $bank0] + $SITE_WIDTH}] up]
place_one $bank0 $bank0_x $bank_y R0
place_one $bank1 $bank1_x $bank_y MY

set slots [single_macro u_remap/u_slots/u_mem]
set slots_x [snap_x [expr {$centre - [macro_width $slots] / 2.0}] down]
set slots_y [snap_y [expr {$bank_y - $SLOTS_GAP - [macro_height $slots]}] down]
place_one $slots $slots_x $slots_y R0

check_macros floorplan

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

proc stream_pins {prefix} {
    set pins [list ${prefix}_valid]
    for {set bit 11} {$bit >= 0} {incr bit -1} {
        lappend pins "${prefix}_i\[$bit\]" "${prefix}_q\[$bit\]"
    }
    return $pins
}

proc bus_pins {name width} {
    set pins {}
    for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
        lappend pins "$name\[$bit\]"
    }
    return $pins
}

proc track_x {x} {
    global PIN_TRACK_OFFSET PIN_TRACK_PITCH
    return [expr {$PIN_TRACK_OFFSET + round(($x - $PIN_TRACK_OFFSET) / $PIN_TRACK_PITCH) * $PIN_TRACK_PITCH}]
}

# Groups follow each other from west to east, one pitch between pins
# and a wider gap between groups.
proc place_pin_groups {groups edge x} {
    global PIN_PITCH PIN_GROUP_GAP IO_PLACER_V die_height
    set y [expr {$edge eq "south" ? 0.0 : $die_height}]
    foreach group $groups {
        foreach pin $group {
            place_pin -pin_name $pin -layer $IO_PLACER_V -location [list [track_x $x] $y] \
                -force_to_die_boundary
            set x [expr {$x + $PIN_PITCH}]
        }
        set x [expr {$x - $PIN_PITCH + $PIN_GROUP_GAP}]
    }
}

proc groups_width {groups} {
    global PIN_PITCH PIN_GROUP_GAP
    set pins [llength [concat {*}$groups]]
    return [expr {($pins - [llength $groups]) * $PIN_PITCH + ([llength $groups] - 1) * $PIN_GROUP_GAP}]
}

# South: input stream, strobe, clock and reset on the centre line,
# output stream.
set input_pins  [stream_pins in]
set output_pins [stream_pins out]
set input_x     [expr {$centre - $PIN_PITCH - $PIN_GROUP_GAP - ([llength $input_pins] - 1) * $PIN_PITCH}]
if {$OUTPUT_BUS eq "east"} {
    place_pin_groups [list $input_pins {blk_strobe clk rst_n} $output_pins] south $input_x
} elseif {$OUTPUT_BUS eq "west"} {
    # Revision 2's order: the output bus starts one group gap inside the
    # corridor's west end, which is the core's west edge, with the
    # pitch of the other pins.
    place_pin_groups [list $input_pins {blk_strobe clk rst_n}] south $input_x
    set output_x [expr {$core_left + $PIN_GROUP_GAP}]
    if {$output_x + [groups_width [list $output_pins]] + $PIN_GROUP_GAP > $input_x - $PIN_PITCH} {
        stage_fail "the output bus does not fit west of the input bus"
    }
    place_pin_groups [list $output_pins] south $output_x
} else {
    stage_fail "OUTPUT_BUS is east or west, not $OUTPUT_BUS"
}

# North: scan inputs, test controls, register port, scan outputs.
set north_groups [list \
    [lreverse [bus_pins scan_in 16]] \
    {scan_mode scan_en} \
    [concat {reg_clk reg_rst_n reg_req reg_we} [bus_pins reg_addr 8] [bus_pins reg_wdata 32]] \
    [concat reg_ack [bus_pins reg_rdata 32]] \
    [lreverse [bus_pins scan_out 16]]]
place_pin_groups $north_groups north [expr {$centre - [groups_width $north_groups] / 2.0}]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    stage_fail "ports without a place in the pin plan: $unplaced"
}

# ------------------------------------------------------------------
# Corridor
# ------------------------------------------------------------------

# The later output bus runs along here, so the band is held below
# half density for its buffers and wires.
set corridor [list $core_left $core_bottom [expr {$input_x - $PIN_PITCH}] $column_base]
create_blockage -region $corridor -max_density $CORRIDOR_MAX_DENSITY

save_stage 1_floorplan
