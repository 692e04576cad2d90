# ------------------------------------------------------------------
# eco.tcl   revision 2, output bus moved west and re-buffered
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]

set ::clock_tree_built 1
set step $::env(ECO_STEP)
if {$step ni {pins buffers routed repaired final}} {
    stage_fail "unknown ECO step $step"
}

# ------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------

proc open_design {database {parasitics {}}} {
    global TIMING_CORNERS DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_ROUTING_LAYERS
    read_corner_libraries $TIMING_CORNERS
    read_db $database
    # Built here, so that the fast libraries' remarks on missing arcs
    # are not counted against the constraints.
    with_output_to_variable unused {report_worst_slack -max}
    read_constraints
    set_wire_values
    set_dont_use $DONT_USE_CELLS
    set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_ROUTING_LAYERS
    foreach corner $TIMING_CORNERS file $parasitics {
        if {$file ne ""} {
            read_spef -corner $corner $file
        }
    }
    return [ord::get_db_block]
}

# the soft blockage that the floorplan keeps at the south-west corner
proc find_corridor {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set found {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage isSoft] && [$box xMin] == [$core xMin] && [$box yMin] == [$core yMin]} {
            lappend found $box
        }
    }
    if {[llength $found] != 1} {
        stage_fail "expected one corridor at the core's south-west corner, found [llength $found]"
    }
    return [lindex $found 0]
}

proc output_ports {} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match out_* [$bterm getName]]} {
            lappend ports $bterm
        }
    }
    return [lsort -command {apply {{a b} {expr {[port_x $a] - [port_x $b]}}}} $ports]
}

proc port_x {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Master and origin of every cell, and the pins of every net, to tell
# later what an edit touched.
proc design_snapshot {} {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set nets {}
    foreach net [$block getNets] {
        set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
        dict set nets [$net getName] [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
    }
    return [dict create cells $cells nets $nets]
}

proc cell_changes {before} {
    set changes [dict create added {} removed {} resized {} moved {}]
    set before [dict get $before cells]
    set after [dict get [design_snapshot] cells]
    dict for {name record} $after {
        if {![dict exists $before $name]} {
            dict lappend changes added $name
            continue
        }
        lassign [dict get $before $name] master x y
        if {[lindex $record 0] ne $master} {
            dict lappend changes resized $name
        }
        if {[lrange $record 1 2] ne [list $x $y]} {
            dict lappend changes moved $name
        }
    }
    dict for {name record} $before {
        if {![dict exists $after $name]} {
            dict lappend changes removed $name
        }
    }
    return $changes
}

proc write_cell_report {name changes} {
    global REPORTS_DIR
    set report [open $REPORTS_DIR/${name}_cells.rpt w]
    foreach kind {added removed resized moved} {
        set cells [dict get $changes $kind]
        puts $report [format "%-8s %5d  %s" $kind [llength $cells] [lsort $cells]]
    }
    close $report
    puts [exec cat $REPORTS_DIR/${name}_cells.rpt]
}

# Every cell that stands keeps its place while the new and resized
# cells are legalized, and is free again afterwards.
proc legalize_new_cells {before} {
    set block [ord::get_db_block]
    set locked {}
    dict for {name record} [dict get $before cells] {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"
            && [[$inst getMaster] getName] eq [lindex $record 0]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Wires are taken out for the router on every signal net that is new
# or has other pins than before, that reaches a resized or moved cell,
# or that is given. Returns how many.
proc clear_wires {before changes nets} {
    set block [ord::get_db_block]
    set pins_before [dict get $before nets]
    dict for {name pins} [dict get [design_snapshot] nets] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            lappend nets [$block findNet $name]
        }
    }
    foreach name [concat [dict get $changes resized] [dict get $changes moved]] {
        foreach iterm [[$block findInst $name] getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    set cleared 0
    foreach net [lsort -unique $nets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr cleared
    }
    return $cleared
}

# Worst setup at SS and hold at FF on the stream ports, in ps.
proc write_port_report {name} {
    global REPORTS_DIR
    set groups [list outputs [list -to [get_ports out_*]] inputs [list -from [get_ports {in_* blk_strobe}]]]
    set report [open $REPORTS_DIR/${name}_ports.rpt w]
    puts $report [format "%-8s %-6s %-6s %10s  %-36s %s" ports corner check slack_ps startpoint endpoint]
    foreach {ports through} $groups {
        foreach {corner check side} {SS setup max FF hold min} {
            set ends [find_timing_paths {*}$through -scenes $corner -path_delay $side -group_path_count 1]
            foreach end $ends {
                puts $report [format "%-8s %-6s %-6s %10.1f  %-36s %s" $ports $corner $check \
                    [expr {[$end slack] * 1e12}] [get_full_name [$end startpoint]] [get_full_name [$end endpoint]]]
            }
        }
    }
    puts $report ""
    foreach {ports through} $groups {
        with_output_to_variable setup [list report_checks {*}$through -scene SS -path_delay max \
            -fields {slew capacitance} -digits 1]
        with_output_to_variable hold [list report_checks {*}$through -scene FF -path_delay min -digits 1]
        puts $report $setup
        puts $report $hold
    }
    close $report
}

proc extract_and_time {name} {
    global PLATFORM_DIR RESULTS_DIR TIMING_CORNERS
    extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
    write_spef $RESULTS_DIR/$name.spef
    foreach corner $TIMING_CORNERS {
        read_spef -corner $corner $RESULTS_DIR/$name.spef
    }
    write_timing_report $name
    write_port_report $name
}

# ------------------------------------------------------------------
# Output pins moved into the corridor
# ------------------------------------------------------------------

if {$step eq "pins"} {
    set block [open_design $::env(ECO_BASE) [list $::env(ECO_SPEF_SS) $::env(ECO_SPEF_FF)]]
    write_timing_report base
    write_port_report base

    remove_fillers
    set corridor [find_corridor]

    # The bus starts one group gap inside the corridor's west end and
    # keeps the pitch of the base's pins, so every pin stays on a track
    # of its layer.
    set ports [output_ports]
    set first [lindex [[lindex [[lindex $ports 0] getBPins] 0] getBoxes] 0]
    set layer [$first getTechLayer]
    lassign [[$block findTrackGrid $layer] getGridPatternX 0] track_origin track_count track_step
    set start [expr {[$corridor xMin] + [dbu $PIN_GROUP_GAP]}]
    set start [expr {$track_origin + round(double($start - $track_origin) / $track_step) * $track_step}]
    set shift [expr {$start - [port_x [lindex $ports 0]]}]
    set pin_size [list [microns [$first getDX]] [microns [$first getDY]]]
    set pin_y [microns [expr {([$first yMin] + [$first yMax]) / 2}]]

    if {[port_x [lindex $ports end]] + $shift >= [$corridor xMax]} {
        stage_fail "the output bus does not fit west of the corridor's east end"
    }
    foreach bterm $ports {
        place_pin -pin_name [$bterm getName] -layer [$layer getName] \
            -location [list [microns [expr {[port_x $bterm] + $shift}]] $pin_y] -pin_size $pin_size
    }
    puts [format "output bus moved by %.3f um to %.3f to %.3f um" [microns $shift] \
        [microns [port_x [lindex $ports 0]]] [microns [port_x [lindex $ports end]]]]

    write_db $RESULTS_DIR/pins.odb
}

# ------------------------------------------------------------------
# Repeaters along the corridor
# ------------------------------------------------------------------

if {$step eq "buffers"} {
    set block [open_design $RESULTS_DIR/pins.odb]
    set before [design_snapshot]
    global_route -start_incremental

    set corridor [find_corridor]

    # Each net enters the corridor at its east end, takes a repeater
    # there and more on the way, no two further apart than the spacing.
    # The pin furthest west takes the highest lane, so that the nets
    # turn down to their pins without crossing.
    set repeater_spacing 45.0
    set entry_x [expr {[microns [$corridor xMax]] - 1.0}]
    set ports [output_ports]
    set port_nets [lmap bterm $ports {$bterm getNet}]
    foreach net $port_nets {
        $net setDoNotTouch 0
    }

    set lane [llength $ports]
    foreach bterm $ports {
        set pin_x [microns [port_x $bterm]]
        set lane_y [expr {[microns [$corridor yMin]] + ($lane + 0.5) * $ROW_HEIGHT}]
        set span [expr {$entry_x - $pin_x}]
        set count [expr {int(ceil($span / $repeater_spacing))}]
        # inserted from the pin back, each on the net that the port
        # buffer drives
        for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
            set net [$bterm getNet]
            set driver [[$net getFirstOutput] getInst]
            while {[string match corridor_buffer* [$driver getName]]} {
                set net [[$driver findITerm A] getNet]
                set driver [[$net getFirstOutput] getInst]
            }
            insert_buffer -net [$net getName] -buffer_cell $PORT_BUFFER_CELL \
                -location [list [expr {$entry_x - $index * $span / $count}] $lane_y] \
                -buffer_name corridor_buffer -net_name corridor_net
        }
        incr lane -1
    }

    # Port nets stay held against repair, as in the base.
    foreach net $port_nets {
        $net setDoNotTouch 1
    }

    legalize_new_cells $before
    set changes [cell_changes $before]
    write_cell_report buffers $changes
    puts "wires taken out of [clear_wires $before $changes $port_nets] nets"

    global_connect
    global_route -end_incremental -congestion_report_file $REPORTS_DIR/buffers_congestion.rpt -verbose
    if {[catch {check_placement -verbose -report_file_name $REPORTS_DIR/buffers_placement.rpt} message]} {
        stage_fail "placement is not legal: $message"
    }

    write_db $RESULTS_DIR/buffers.odb
}

# ------------------------------------------------------------------
# Detailed routes of the touched nets
# ------------------------------------------------------------------

if {$step eq "routed"} {
    set block [open_design $RESULTS_DIR/buffers.odb]

    detailed_route -output_drc $REPORTS_DIR/routed_drc.rpt \
        -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
        -droute_end_iter $ROUTE_ITERATIONS -verbose 1

    set markers [count_markers $REPORTS_DIR/routed_drc.rpt]
    set antennas [check_antennas -report_file $REPORTS_DIR/routed_antennas.rpt]
    set faults [count_wiring_faults]
    puts "routed: $markers router markers, $antennas antenna violations, $faults wiring faults"
    if {$markers > 0 || $faults > 0} {
        write_db $RESULTS_DIR/routed_faulty.odb
        stage_fail "routed with $markers markers and $faults wiring faults, see $REPORTS_DIR/routed_drc.rpt"
    }

    # written ahead of extraction, which drops the router's patches
    write_db $RESULTS_DIR/routed.odb
    extract_and_time routed
}

# ------------------------------------------------------------------
# Repair of what the new budgets leave failing
# ------------------------------------------------------------------

if {$step eq "repaired"} {
    set block [open_design $RESULTS_DIR/routed.odb [list $RESULTS_DIR/routed.spef $RESULTS_DIR/routed.spef]]

    set failing [dict create max 0 min 0]
    foreach corner $TIMING_CORNERS {
        foreach side {max min} {
            dict incr failing $side [lindex [corner_slack $corner $side] 2]
        }
    }
    with_output_to_variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    set limits [regexp -all -line {\(VIOLATED\)} $electrical]
    puts "after routing: [dict get $failing max] setup and [dict get $failing min] hold endpoints\
        failing, $limits limit violations"

    if {[dict get $failing max] == 0 && [dict get $failing min] == 0 && $limits == 0} {
        puts "nothing to repair"
        write_cell_report repaired [dict create added {} removed {} resized {} moved {}]
        write_db $RESULTS_DIR/repaired.odb
    } else {
        set before [design_snapshot]
        global_route -start_incremental
        # Each repair runs only where its own check fails, and setup
        # repair leaves the cells that meet as they are, so that the
        # touched cells stay few.
        if {$limits > 0} {
            repair_design
        }
        if {[dict get $failing max] > 0} {
            repair_timing -setup -setup_margin $ROUTE_SETUP_MARGIN -skip_size_down
        }
        if {[dict get $failing min] > 0} {
            repair_timing -hold -hold_margin $ECO_HOLD_MARGIN
        }
        legalize_new_cells $before
        set changes [cell_changes $before]
        write_cell_report repaired $changes
        puts "wires taken out of [clear_wires $before $changes {}] nets"
        global_connect
        global_route -end_incremental -congestion_report_file $REPORTS_DIR/repaired_congestion.rpt -verbose

        detailed_route -output_drc $REPORTS_DIR/repaired_drc.rpt \
            -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
            -droute_end_iter $ROUTE_ITERATIONS -verbose 1
        if {[catch {check_placement -verbose -report_file_name $REPORTS_DIR/repaired_placement.rpt} message]} {
            stage_fail "placement is not legal: $message"
        }
        set markers [count_markers $REPORTS_DIR/repaired_drc.rpt]
        set faults [count_wiring_faults]
        puts "repaired: $markers router markers, $faults wiring faults"
        if {$markers > 0 || $faults > 0} {
            write_db $RESULTS_DIR/repaired_faulty.odb
            stage_fail "repair routed with $markers markers and $faults wiring faults"
        }

        write_db $RESULTS_DIR/repaired.odb
        extract_and_time repaired
    }
}

# ------------------------------------------------------------------
# Fill, checks and results
# ------------------------------------------------------------------

if {$step eq "final"} {
    set block [open_design $RESULTS_DIR/repaired.odb]

    filler_placement $FILL_CELLS
    global_connect

    if {[catch {check_placement -verbose -report_file_name $REPORTS_DIR/final_placement.rpt} message]} {
        stage_fail "placement is not legal: $message"
    }
    check_macros final
    check_supplies final
    set markers [count_markers $REPORTS_DIR/final_drc.rpt]
    set antennas [check_antennas -report_file $REPORTS_DIR/final_antennas.rpt]
    set faults [count_wiring_faults]
    puts "final: $markers router markers, $antennas antenna violations, $faults wiring faults"
    report_wire_length -summary
    if {$markers > 0 || $antennas > 0 || $faults > 0} {
        write_db $RESULTS_DIR/final_faulty.odb
        stage_fail "final layout has $markers markers, $antennas antenna violations and $faults wiring faults"
    }

    write_db $RESULTS_DIR/final.odb
    write_def $RESULTS_DIR/final.def

    # the netlist without fill
    set fill_masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            foreach pattern $FILL_CELLS {
                if {[string match $pattern [$master getName]]} {
                    lappend fill_masters [$master getName]
                }
            }
        }
    }
    write_verilog -remove_cells $fill_masters $RESULTS_DIR/final.v

    # pin order, under a banner that names its source
    source $FLOW_DIR/records.tcl
    set pins_file $RESULTS_DIR/$DESIGN_NAME.pins
    write_pin_order $pins_file
    set file [open $pins_file]
    set lines [split [read -nonewline $file] "\n"]
    close $file
    set lines [lreplace $lines 1 1 \
        "# $DESIGN_NAME.pins   pin order, generated by eco/eco.tcl from build/eco/final.odb"]
    set file [open $pins_file w]
    puts $file [join $lines "\n"]
    close $file

    extract_and_time final
    write_clock_report final
}
