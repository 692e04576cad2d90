# ------------------------------------------------------------------
# eco.tcl   all-layer ECO steps on a routed layout
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow common.tcl]

set ::clock_tree_built 1
set step $::env(ECO_STEP)
if {$step ni {edit routed repaired final}} {
    stage_fail "unknown ECO step $step"
}

# ------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------

proc open_design {database {parasitics {}}} {
    global TIMING_CORNERS DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_ROUTING_LAYERS
    read_corner_libraries $TIMING_CORNERS
    read_db $database
    with_output_to_variable unused {report_worst_slack -max}
    read_constraints
    set_wire_values
    set_dont_use $DONT_USE_CELLS
    set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_ROUTING_LAYERS
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    foreach corner $TIMING_CORNERS file $parasitics {
        if {$file ne ""} {
            read_spef -corner $corner $file
        }
    }
    return [ord::get_db_block]
}

# master and origin of every cell, pins of every net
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

# Every standing cell is locked while new and resized cells are
# legalized, and is placed again afterwards.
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

# Wires come off every signal net that is new, has other pins than
# before, or reaches a resized or moved cell.
proc clear_wires {before changes} {
    set block [ord::get_db_block]
    set pins_before [dict get $before nets]
    set nets {}
    set repinned {}
    dict for {name pins} [dict get [design_snapshot] nets] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            lappend nets [$block findNet $name]
            lappend repinned $name
        }
    }
    foreach name [concat [dict get $changes resized] [dict get $changes moved]] {
        foreach iterm [[$block findInst $name] getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    # A clock net loses its wires only where the change gave it a new
    # sink, which is then routed as a signal net would be.
    set cleared {}
    foreach net [lsort -unique $nets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getSigType] eq "CLOCK" && [$net getName] ni $repinned} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend cleared [$net getName]
    }
    return $cleared
}

# worst setup at SS and hold at FF through each of the given nets
proc write_net_report {name nets} {
    global REPORTS_DIR
    set report [open $REPORTS_DIR/${name}_nets.rpt w]
    puts $report [format "%-40s %10s %10s" net setup_ss hold_ff]
    foreach net_name [lsort $nets] {
        set net [get_nets -quiet $net_name]
        if {$net eq ""} {
            continue
        }
        set row [list $net_name]
        foreach {corner side} {SS max FF min} {
            set paths [find_timing_paths -through $net -scenes $corner -path_delay $side \
                           -group_path_count 1 -sort_by_slack]
            lappend row [expr {[llength $paths] > 0 ? [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]] \
                                   : "none"}]
        }
        puts $report [format "%-40s %10s %10s" {*}$row]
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
}

proc touched_nets {} {
    global RESULTS_DIR
    set file [open $RESULTS_DIR/touched.txt]
    set nets [split [string trim [read $file]] "\n"]
    close $file
    return $nets
}

# ------------------------------------------------------------------
# Edits applied, new cells placed, touched nets routed globally
# ------------------------------------------------------------------

proc eco_net {name} {
    if {[odb::dbNet_create [ord::get_db_block] $name] eq "NULL"} {
        stage_fail "net $name exists already"
    }
}

proc eco_cell {name master x y} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        stage_fail "no master $master"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc eco_connect {inst_name pin net_name} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        stage_fail "eco_connect: $inst_name or $net_name not found"
    }
    eco_release [$inst findITerm $pin]
    [$inst findITerm $pin] connect $net
}

proc eco_disconnect {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    eco_release [$inst findITerm $pin]
}

# A spare cluster's tie net is held against repair, so it is released
# for the moment a pin leaves it.
proc eco_release {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $held
}

if {$step eq "edit"} {
    set block [open_design $::env(ECO_BASE) [list $::env(ECO_SPEF_SS) $::env(ECO_SPEF_FF)]]
    write_timing_report before

    remove_fillers
    set before [design_snapshot]
    global_route -start_incremental

    source $::env(ECO_EDITS)

    # nets that the edits left without pins
    foreach net [$block getNets] {
        if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            puts "net [$net getName] has no pins left and is removed"
            odb::dbNet_destroy $net
        }
    }

    # Spare flip-flops taken into use stay where they stand, and every
    # clock-tree cell, macro and port register is fixed already.
    legalize_new_cells $before
    set changes [cell_changes $before]
    write_cell_report edit $changes
    set touched [clear_wires $before $changes]
    set file [open $RESULTS_DIR/touched.txt w]
    puts $file [join $touched "\n"]
    close $file
    puts "wires taken out of [llength $touched] nets"

    global_connect
    global_route -end_incremental -congestion_report_file $REPORTS_DIR/edit_congestion.rpt -verbose
    if {[catch {check_placement -verbose -report_file_name $REPORTS_DIR/edit_placement.rpt} message]} {
        stage_fail "placement is not legal: $message"
    }

    # Judged on revision 3's parasitics, which the timer replaces by its
    # own estimate on every net whose pins changed.
    write_timing_report edit
    write_net_report edit $touched

    write_db $RESULTS_DIR/edit.odb
    write_def $RESULTS_DIR/edit.def
}

# ------------------------------------------------------------------
# Detailed routes of the touched nets
# ------------------------------------------------------------------

if {$step eq "routed"} {
    set block [open_design $RESULTS_DIR/edit.odb]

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

    write_db $RESULTS_DIR/routed.odb
    extract_and_time routed
    write_net_report routed [touched_nets]
}

# ------------------------------------------------------------------
# Repair of what the change leaves failing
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
        set cleared [clear_wires $before $changes]
        puts "wires taken out of [llength $cleared] nets"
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

    extract_and_time final
    write_net_report final [touched_nets]
    write_clock_report final
}
