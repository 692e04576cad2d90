# ------------------------------------------------------------------
# port_slacks.tcl   stream and scan port slacks at one corner
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

proc port_fail {message} {
    puts "PORT FAIL: $message"
    exit 1
}

proc input_file {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        port_fail "$name is not set"
    }
    if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
        port_fail "$name: $::env($name) is missing or empty"
    }
    return $::env($name)
}

if {[catch {

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

set corner [expr {[info exists ::env(PORT_CORNER)] ? $::env(PORT_CORNER) : ""}]
if {$corner ni {SS FF}} {
    port_fail "PORT_CORNER must be SS or FF, not '$corner'"
}
if {[info exists ::env(PORT_ODB)] && $::env(PORT_ODB) ne ""} {
    set layout [input_file PORT_ODB]
} else {
    set layout [input_file PORT_DEF]
}
set netlist_file [input_file PORT_NETLIST]
set spef_file    [input_file PORT_SPEF]
set sdc_file     [input_file PORT_SDC]

# ------------------------------------------------------------------
# Libraries and layout
# ------------------------------------------------------------------

set CORNER $corner
read_libraries
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_physical
    read_lef $PLATFORM_DIR/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef
    read_def $layout
}
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Netlist against the layout
# ------------------------------------------------------------------

# Every instance of the netlist must sit in the layout with the same
# master, and only fill may be left over. The layout keeps the DEF's
# escapes in its names, which are dropped for the comparison.
set masters {}
set fill 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    dict set masters [string map {\\ {}} [$inst getName]] $master
    foreach pattern $FILL_CELLS {
        if {[string match $pattern $master]} {
            incr fill
            break
        }
    }
}
set netlist [open $netlist_file]
set listed 0
set part outside
while {[gets $netlist line] >= 0} {
    switch $part {
        outside {
            if {[regexp {^\s*module\s} $line]} {
                set part header
            }
            continue
        }
        header - connections {
            if {[regexp {\);\s*$} $line]} {
                set part body
            }
            continue
        }
    }
    if {[regexp {^\s*$|^\s*(wire|input|output|inout|assign)\s} $line]} {
        continue
    }
    if {[regexp {^\s*endmodule} $line]} {
        set part outside
        continue
    }
    if {![regexp {^\s*(\w+)\s+(\\\S+|\S+)\s*\(} $line -> master name]} {
        port_fail "$netlist_file: line not understood: [string range $line 0 79]"
    }
    set name [string map {\\ {}} $name]
    if {![dict exists $masters $name] || [dict get $masters $name] ne $master} {
        port_fail "$netlist_file: $master $name is not in $layout"
    }
    incr listed
    if {![regexp {\);\s*$} $line]} {
        set part connections
    }
}
close $netlist
set placed [dict size $masters]
if {$listed == 0 || $listed + $fill != $placed} {
    port_fail "$netlist_file lists $listed instances, $layout places [expr {$placed - $fill}] besides fill"
}

# ------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------

set spef [open $spef_file]
set divider ""
for {set count 0} {$count < 40 && [gets $spef line] >= 0} {incr count} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
}
close $spef
if {$divider ne "/"} {
    port_fail "$spef_file: no *DIVIDER / in its header"
}
read_spef $spef_file

# The budgets count from the built tree only with this set before the
# constraints are read.
set ::clock_tree_built 1
read_sdc $sdc_file
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}

# Reading the SDC measured the clock arrivals, after which the timer
# keeps each net's reduced model. The SPEF is read again so that the
# port loads reach the output nets.
read_spef $spef_file

# A driver without parasitics counts only where its net has a load.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {[regexp -all {Found \d+} $annotation] != 2} {
    port_fail "report_parasitic_annotation not understood: [string range [string trim $annotation] 0 199]"
}
set part ""
set bare 0
foreach line [split $annotation \n] {
    set line [string trim $line]
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
        set part [expr {$partly eq "" ? "none" : "partial"}]
        continue
    }
    if {$line eq "" || $part eq ""} {
        continue
    }
    set pin [get_pins -quiet [string map {\\ {}} $line]]
    if {$pin eq ""} {
        set pin [get_ports -quiet [string map {\\ {}} $line]]
    }
    if {$pin eq ""} {
        port_fail "report_parasitic_annotation line not understood: $line"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        incr bare
    }
}
if {$bare > 0} {
    port_fail "$bare driven nets have no parasitics from $spef_file"
}

# ------------------------------------------------------------------
# Port slacks
# ------------------------------------------------------------------

proc worst_path {side args} {
    set ends [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        port_fail "no $side path $args"
    }
    set end [lindex $ends 0]
    return [list [expr {[$end slack] * 1e12}] [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
}

set stream_inputs  [get_ports {in_* blk_strobe}]
set stream_outputs [get_ports out_*]
set scan_inputs    [get_ports scan_in*]
foreach {group ports} [list stream_inputs $stream_inputs stream_outputs $stream_outputs scan_inputs $scan_inputs] {
    if {[llength $ports] == 0} {
        port_fail "no $group in the design"
    }
}

if {$corner eq "SS"} {
    set checks [list input_setup  max [list -from $stream_inputs] \
                     output_setup max [list -to $stream_outputs]]
} else {
    set checks [list input_hold   min [list -from $stream_inputs] \
                     output_hold  min [list -to $stream_outputs] \
                     scan_in_hold min [list -from $scan_inputs]]
}

puts [format "\n%-6s %-13s %10s  %-14s %s" corner check slack_ps port pin]
foreach {check side selection} $checks {
    lassign [worst_path $side {*}$selection] slack start end
    if {[string match output_* $check]} {
        lassign [list $end $start] port pin
    } else {
        lassign [list $start $end] port pin
    }
    puts [format "%-6s %-13s %10.3f  %-14s %s" $corner $check $slack $port $pin]
}

# ------------------------------------------------------------------
# Hold on the macro inputs
# ------------------------------------------------------------------

# Every data, address and enable pin of a macro that has a timed hold
# check, which the macros' early clock is there to keep.
if {$corner eq "FF"} {
    set slacks {}
    set pins 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            set pin [get_pins -quiet "[string map {\\ {}} [$inst getName]]/[$mterm getName]"]
            if {$pin eq "" || [sta::is_clock $pin]} {
                continue
            }
            incr pins
            # in the libraries' unit, ps
            set slack [get_property $pin slack_min]
            if {[string is double -strict $slack] && $slack < 1e9} {
                lappend slacks $slack
            }
        }
    }
    if {[llength $slacks] < 10} {
        port_fail "only [llength $slacks] of $pins macro input pins have a hold check"
    }
    set slacks [lsort -real $slacks]
    set under [llength [lmap slack $slacks {expr {$slack < 15.0 ? $slack : [continue]}}]]
    puts [format "%-6s %-13s %10.3f  tenth %.3f  median %.3f  under 15 ps %d  timed %d of %d pins" \
              $corner macro_in_hold [lindex $slacks 0] [lindex $slacks 9] \
              [lindex $slacks [expr {[llength $slacks] / 2}]] $under [llength $slacks] $pins]
}

} message]} {
    port_fail $message
}
