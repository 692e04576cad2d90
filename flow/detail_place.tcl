# ------------------------------------------------------------------
# detail_place.tcl   port buffers, repair, legal placement, timing
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 4_global
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Ports and ties
# ------------------------------------------------------------------

# The functional constraints hold scan_mode and scan_en at 0, which
# keeps port buffering and repair off their nets. The hold is lifted
# until the checks, so that both get a port buffer and scan_en
# gets its buffer tree.
set test_ports [get_ports {scan_mode scan_en}]
unset_case_analysis $test_ports

buffer_ports -inputs -outputs -buffer_cell $PORT_BUFFER_CELL

set tie_ports {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^TIE(LO|HI)} $master -> level]} {
        dict set tie_ports $master [expr {$level eq "LO" ? "L" : "H"}]
    }
}
dict for {master port} $tie_ports {
    repair_tie_fanout [get_lib_pins */$master/$port]
}

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# after the tie repair, which would otherwise split each cluster's tie
source $FLOW_DIR/spares.tcl

# ------------------------------------------------------------------
# Repair and legal placement
# ------------------------------------------------------------------

# The legalizer and its check take a capped blockage for a hard one,
# which would empty the corridor and flag its taps, so the cap that
# steered global placement becomes a soft blockage here.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        $blockage setMaxDensity 0
        $blockage setSoft
    }
}

estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
improve_placement
global_connect

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

set_case_analysis 0 $test_ports

if {[catch {check_placement -verbose -report_file_name $REPORTS_DIR/placed_placement.rpt} message]} {
    stage_fail "placement is not legal: $message"
}
check_macros placed
check_supplies placed

check_setup -verbose -unconstrained_endpoints > $REPORTS_DIR/placed_check_setup.rpt
set unconstrained [exec cat $REPORTS_DIR/placed_check_setup.rpt]
if {[string trim $unconstrained] ne ""} {
    stage_fail "unconstrained endpoints, see $REPORTS_DIR/placed_check_setup.rpt"
}

# ------------------------------------------------------------------
# Timing at the slow corner
# ------------------------------------------------------------------

estimate_parasitics -placement
report_wns -digits 1 > $REPORTS_DIR/placed_summary.rpt
report_tns -digits 1 >> $REPORTS_DIR/placed_summary.rpt
report_design_area >> $REPORTS_DIR/placed_summary.rpt

set ends [find_timing_paths -path_delay max -group_path_count $TIMING_PATH_COUNT -sort_by_slack]
set summary [open $REPORTS_DIR/placed_summary.rpt a]
puts $summary [format "\n%-10s %-48s %s" slack_ps startpoint endpoint]
foreach end [lrange $ends 0 [expr {$TIMING_PATH_COUNT - 1}]] {
    puts $summary [format "%-10.1f %-48s %s" [expr {[$end slack] * 1e12}] \
        [get_full_name [$end startpoint]] [get_full_name [$end endpoint]]]
}
close $summary
with_output_to_variable paths {
    sta::report_path_ends [lrange $ends 0 [expr {$TIMING_PATH_COUNT - 1}]]
}
set report [open $REPORTS_DIR/placed_paths.rpt w]
puts $report $paths
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $REPORTS_DIR/placed_electrical.rpt
puts [exec cat $REPORTS_DIR/placed_summary.rpt]

# ------------------------------------------------------------------
# Records and results
# ------------------------------------------------------------------

source $FLOW_DIR/records.tcl
write_pin_order $RESULTS_DIR/$DESIGN_NAME.pins
write_macro_record $RESULTS_DIR/$DESIGN_NAME.macros

save_stage placed
write_verilog $RESULTS_DIR/placed.v
