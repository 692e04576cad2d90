# ------------------------------------------------------------------
# stage_power.tcl   power of a layout stage on simulated activity
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set stage_db      $::env(STAGE_DB)
set activity      $::env(STAGE_ACTIVITY)
set scope         $::env(STAGE_SCOPE)
set parasitics    $::env(STAGE_PARASITICS)
set limits        $::env(STAGE_LIMITS)
set window        $::env(STAGE_WINDOW)
set instance_rows $::env(STAGE_INSTANCE_ROWS)

foreach file [list $stage_db $activity $limits] {
    if {![file exists $file]} {
        stage_fail "$file is missing"
    }
}

# ------------------------------------------------------------------
# Stage at the slow corner
# ------------------------------------------------------------------

# The constraints propagate the clocks once a tree is built.
set ::clock_tree_built $::env(STAGE_CLOCK_TREE)
read_libraries
read_db $stage_db
read_constraints
set_wire_values

if {$parasitics eq "placement"} {
    estimate_parasitics -placement
} elseif {[file exists $parasitics]} {
    read_spef $parasitics
} else {
    stage_fail "parasitics $parasitics are missing"
}

# ------------------------------------------------------------------
# Activity and its annotation
# ------------------------------------------------------------------

read_saif -scope $scope $activity

with_output_to_variable annotation {report_activity_annotation -report_unannotated}
set file [open $REPORTS_DIR/annotation.rpt w]
puts $file $annotation
close $file

set counts {}
set unannotated {}
set in_list 0
foreach line [split $annotation "\n"] {
    if {[regexp {^Unannotated pins:} $line]} {
        set in_list 1
    } elseif {$in_list && [regexp {^\s+(\S+)$} $line -> pin]} {
        # the list escapes brackets in instance names, get_full_name does not
        dict set unannotated [string map {\\ {}} $pin] 1
    } elseif {[regexp {^(\w+)\s+(\d+)$} $line -> source count]} {
        dict set counts $source $count
    }
}
if {![dict exists $counts unannotated]} {
    stage_fail "annotation report not understood, see $REPORTS_DIR/annotation.rpt"
}
set pin_count [tcl::mathop::+ {*}[dict values $counts]]
set missed [dict get $counts unannotated]
set annotated [expr {$pin_count - $missed}]
if {$missed != [dict size $unannotated]} {
    stage_fail "annotation report lists [dict size $unannotated] of its $missed unannotated pins"
}

# clock pins, those of the registers, gates, buffers and macros
set clock_count 0
set clock_missed 0
foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} {
        incr clock_count
        if {[dict exists $unannotated [get_full_name $pin]]} {
            incr clock_missed
        }
    }
}

set pin_share   [expr {$pin_count > 0 ? double($annotated) / $pin_count : 0.0}]
set clock_share [expr {$clock_count > 0 ? double($clock_count - $clock_missed) / $clock_count : 0.0}]
set annotation_line [format "%d of %d pins (%.2f %%), %d of %d clock pins (%.2f %%)" \
    $annotated $pin_count [expr {100 * $pin_share}] \
    [expr {$clock_count - $clock_missed}] $clock_count [expr {100 * $clock_share}]]
puts "annotated: $annotation_line"

# ------------------------------------------------------------------
# Power by group
# ------------------------------------------------------------------

with_output_to_variable text {report_power -digits 6}
set file [open $REPORTS_DIR/report_power.rpt w]
puts $file $text
close $file

set number {([-+0-9.eE]+)}
set groups {}
foreach line [split $text "\n"] {
    if {[regexp "^(\\w+)\\s+$number\\s+$number\\s+$number\\s+$number\\s" $line -> key internal switching leakage total]} {
        foreach field {internal switching leakage total} {
            dict set groups $key $field [set $field]
        }
    }
}
set rows {Sequential sequential Combinational combinational Clock clock Macro macro Total total}
foreach {key label} $rows {
    foreach field {internal switching leakage total} {
        if {![dict exists $groups $key $field] || ![string is double -strict [dict get $groups $key $field]]} {
            stage_fail "power report has no $field power of group $key, see $REPORTS_DIR/report_power.rpt"
        }
    }
}

# every instance, the highest few, or none
if {$instance_rows eq "all"} {
    report_power -instances [get_cells *] -digits 4 > $REPORTS_DIR/instances.rpt
} elseif {$instance_rows > 0} {
    report_power -highest_power_instances $instance_rows -digits 4 > $REPORTS_DIR/instances.rpt
}

# ------------------------------------------------------------------
# Macro power of the limits file
# ------------------------------------------------------------------

# The memories' Liberty views count their pins only. The specification
# adds a power for each master, which sign-off counts into the macros.
set macro_power {}
set file [open $limits]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)} $line -> master milliwatts]} {
        dict set macro_power $master $milliwatts
    }
}
close $file

set macro_count 0
set macro_added 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![dict exists $macro_power $master]} {
        stage_fail "$limits gives no power of macro $master"
    }
    incr macro_count
    set macro_added [expr {$macro_added + [dict get $macro_power $master]}]
}

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

proc milliwatts {groups key field} {
    return [expr {1e3 * [dict get $groups $key $field]}]
}

set tool_total [milliwatts $groups Total total]
set stage_total [expr {$tool_total + $macro_added}]

set file [open $RESULTS_DIR/power.rpt w]
puts $file [format "%-13s %s" stage $stage_db]
puts $file [format "%-13s %s" constraints $SDC_FILE]
puts $file [format "%-13s %s" parasitics $parasitics]
puts $file [format "%-13s %s" corner $CORNER]
puts $file [format "%-13s %s under %s" activity $activity $scope]
puts $file [format "%-13s %s" window $window]
puts $file [format "%-13s %s" annotated $annotation_line]
puts $file ""
puts $file [format "%-16s %12s %12s %12s %12s" group internal_mw switching_mw leakage_mw total_mw]
foreach {key label} $rows {
    puts $file [format "%-16s %12.3f %12.3f %12.3f %12.3f" $label \
        [milliwatts $groups $key internal] [milliwatts $groups $key switching] \
        [milliwatts $groups $key leakage] [milliwatts $groups $key total]]
}
puts $file ""
puts $file [format "%-32s %12.3f" "macro power of $macro_count macros" $macro_added]
puts $file [format "%-32s %12.3f" "macro group with it" [expr {[milliwatts $groups Macro total] + $macro_added}]]
puts $file [format "%-32s %12.3f" "total with it" $stage_total]
close $file
puts [exec cat $RESULTS_DIR/power.rpt]

# The report is written first, so that a short annotation can be read.
set least_share 0.95
if {$pin_share < $least_share || $clock_share < $least_share} {
    stage_fail [format "activity reaches %.2f %% of the pins and %.2f %% of the clock pins, under %.0f %%" \
        [expr {100 * $pin_share}] [expr {100 * $clock_share}] [expr {100 * $least_share}]]
}
puts [format "stage power: %.3f mW (layout tool %.3f mW, macro power %.3f mW)" \
    $stage_total $tool_total $macro_added]
