# ------------------------------------------------------------------
# finish.tcl   revision 3, checks, database, netlist and timing
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow common.tcl]

set ::clock_tree_built 1
set layout_def   $::env(REV3_DEF)
set touched_file $::env(REV3_TOUCHED)

read_corner_libraries $TIMING_CORNERS
read_physical
read_def $layout_def

# Built here, so that the fast libraries' remarks on missing arcs are not
# counted against the constraints.
with_output_to_variable unused {report_worst_slack -max}
read_constraints
set_wire_values

# ------------------------------------------------------------------
# Checks of the whole layout
# ------------------------------------------------------------------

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
    stage_fail "final layout has $markers markers, $antennas antenna violations and $faults wiring faults"
}

write_db $RESULTS_DIR/final.odb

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

# ------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------

extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $RESULTS_DIR/final.spef
foreach corner $TIMING_CORNERS {
    read_spef -corner $corner $RESULTS_DIR/final.spef
}
write_timing_report final
write_clock_report final

# worst setup and hold through each touched net
set file [open $touched_file]
set touched [split [string trim [read $file]] "\n"]
close $file
set report [open $REPORTS_DIR/final_touched.rpt w]
puts $report [format "%-28s %-6s %10s %-6s %10s" net corner setup_ps corner hold_ps]
foreach name $touched {
    set net [get_nets $name]
    set row [list $name]
    foreach {corner side} {SS max FF min} {
        set paths [find_timing_paths -through $net -scenes $corner -path_delay $side \
                       -group_path_count 1 -sort_by_slack]
        set slack [expr {[llength $paths] > 0 ? [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]] : "none"}]
        lappend row $corner $slack
    }
    puts $report [format "%-28s %-6s %10s %-6s %10s" {*}$row]
}
close $report
puts [exec cat $REPORTS_DIR/final_touched.rpt]
