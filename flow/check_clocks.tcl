# ------------------------------------------------------------------
# check_clocks.tcl   insertion delay, port skew and macro clock offset
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# targets, in ps at the slow corner
set INSERTION_MAX       350.0
set PORT_SKEW_MAX       30.0
set MACRO_OFFSET        40.0
set MACRO_TOLERANCE     20.0

# a clock port with more loads than this has no tree
set ROOT_FANOUT_MAX     64

set failures 0

proc result {key passed detail} {
    global failures
    if {$passed} {
        puts [format "pass  %-19s %s" $key $detail]
    } else {
        puts [format "FAIL  %-19s %s" $key $detail]
        incr failures
    }
}

# ------------------------------------------------------------------
# Database, constraints and wires
# ------------------------------------------------------------------

set database [expr {[info exists ::env(CLOCK_CHECK_DB)] ? $::env(CLOCK_CHECK_DB) : "$RESULTS_DIR/final.odb"}]
if {![file isfile $database]} {
    result input 0 "$database is missing"
    exit 1
}

read_libraries
read_db $database
set block [ord::get_db_block]

# The constraints count port budgets from the built tree only when
# this is set before they are read.
set ::clock_tree_built 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]
set_wire_values

set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set out_dir [expr {[info exists ::env(CLOCK_CHECK_OUT)] ? $::env(CLOCK_CHECK_OUT) : "build/own/clocks"}]
    file mkdir $out_dir
    set spef_file $out_dir/clocks.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
    write_spef $spef_file
    read_spef $spef_file
    set wires "extracted from the routes"
} else {
    estimate_parasitics -placement
    set wires "estimated from the placement"
}
puts "$database: wires $wires"

# ------------------------------------------------------------------
# Tree present
# ------------------------------------------------------------------

foreach clock_port {clk reg_clk} {
    set net [[$block findBTerm $clock_port] getNet]
    set loads [llength [$net getITerms]]
    result clock_insertion [expr {$loads <= $ROOT_FANOUT_MAX}] \
        "$clock_port port drives $loads pins, at most $ROOT_FANOUT_MAX with a tree"
}

# ------------------------------------------------------------------
# Arrivals at every register and macro clock pin
# ------------------------------------------------------------------

# The derates are symmetric, so the middle of the early and late
# arrival is the underated latency.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set register_pin [dict create]
set register_clock [dict create]
set register_arrival [dict create]
set unclocked {}
foreach clock {clk reg_clk} {
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        if {$inst eq "NULL"} {
            lappend unclocked $name
            continue
        }
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set time [arrival $pin]
        if {$time eq ""} {
            lappend unclocked $name
            continue
        }
        dict set register_pin [$inst getName] $name
        dict set register_clock $name $clock
        dict set register_arrival $clock $name $time
    }
}

# Every clock pin of a macro counts, also the register files' write
# clocks, which have no output arc and so are not registers to the timer.
set macro_arrival [dict create]
set macro_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macro_count
    foreach iterm [$inst getITerms] {
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "" || ![get_property [get_property $pin liberty_port] is_clock]} {
            continue
        }
        set time [arrival $pin]
        if {$time eq ""} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        dict set macro_arrival [get_full_name $pin] $time
    }
}
result clock_insertion [expr {[llength $unclocked] == 0}] \
    "[llength $unclocked] clock pins without an arrival or a placed instance [lrange $unclocked 0 2]"

# ------------------------------------------------------------------
# Insertion delay
# ------------------------------------------------------------------

foreach clock {clk reg_clk} {
    set times [dict values [dict get $register_arrival $clock]]
    set latest [tcl::mathfunc::max {*}$times]
    set earliest [tcl::mathfunc::min {*}$times]
    result clock_insertion [expr {$latest <= $INSERTION_MAX}] \
        [format "%s registers: %d pins, %.1f to %.1f ps, limit %.0f ps" \
             $clock [llength $times] $earliest $latest $INSERTION_MAX]
}
set times [dict values $macro_arrival]
set latest [tcl::mathfunc::max {*}$times]
result clock_insertion [expr {$latest <= $INSERTION_MAX}] \
    [format "macros: %d clock pins, latest %.1f ps, limit %.0f ps" [llength $times] $latest $INSERTION_MAX]

# ------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------

# Registers reached from a port through buffers and inverters only.
proc port_registers {bterm register_pin} {
    set found {}
    set net [$bterm getNet]
    set todo [list $net]
    set seen {}
    while {[llength $todo] > 0} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[dict exists $register_pin [$inst getName]]} {
                lappend found [dict get $register_pin [$inst getName]]
                continue
            }
            if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach other [$inst getITerms] {
                if {[$bterm getIoType] eq "INPUT" && [$other isOutputSignal]} {
                    lappend todo [$other getNet]
                }
                if {[$bterm getIoType] eq "OUTPUT" && [$other isInputSignal]} {
                    lappend todo [$other getNet]
                }
            }
        }
    }
    return $found
}

set port_groups {
    clk     {in_valid in_i* in_q* blk_strobe out_valid out_i* out_q*}
    reg_clk {reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*}
}
foreach {clock patterns} $port_groups {
    set pins {}
    set bare {}
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        set wanted 0
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                set wanted 1
            }
        }
        if {!$wanted} {
            continue
        }
        set reached [port_registers $bterm $register_pin]
        if {[llength $reached] == 0} {
            lappend bare $port
        }
        lappend pins {*}$reached
    }
    set pins [lsort -unique $pins]
    result port_skew [expr {[llength $bare] == 0}] \
        "$clock ports without a register behind buffers: [llength $bare] [lrange $bare 0 3]"
    set foreign [lsearch -all -inline -not -exact [lmap pin $pins {dict get $register_clock $pin}] $clock]
    result port_skew [expr {[llength $foreign] == 0}] \
        "$clock port registers on another clock: [llength $foreign]"
    set pins [lmap pin $pins {expr {[dict get $register_clock $pin] eq $clock ? $pin : [continue]}}]
    if {[llength $pins] == 0} {
        continue
    }
    set times [lmap pin $pins {dict get $register_arrival $clock $pin}]
    set centre [mean $times]
    set worst 0.0
    set worst_pin ""
    foreach pin $pins time $times {
        if {abs($time - $centre) > $worst} {
            set worst [expr {abs($time - $centre)}]
            set worst_pin $pin
        }
    }
    result port_skew [expr {$worst <= $PORT_SKEW_MAX}] \
        [format "%s port registers: %d, mean %.1f ps, farthest %.1f ps away (%s), limit %.0f ps" \
             $clock [llength $pins] $centre $worst $worst_pin $PORT_SKEW_MAX]
}

# ------------------------------------------------------------------
# Macro clock offset
# ------------------------------------------------------------------

# The macros' clock pins are planned to arrive early against the mean
# of the clk registers, to give the read path more of the cycle.
set register_mean [mean [dict values [dict get $register_arrival clk]]]
set macro_expected [expr {[info exists MACRO_COUNT] ? $MACRO_COUNT : 13}]
result macro_clock_offset [expr {$macro_count == $macro_expected && [dict size $macro_arrival] > 0}] \
    "$macro_count macros of $macro_expected, [dict size $macro_arrival] macro clock pins"
dict for {pin time} $macro_arrival {
    set offset [expr {$register_mean - $time}]
    result macro_clock_offset [expr {abs($offset - $MACRO_OFFSET) <= $MACRO_TOLERANCE}] \
        [format "%-28s %6.1f ps early, planned %.0f +- %.0f ps" $pin $offset $MACRO_OFFSET $MACRO_TOLERANCE]
}

# ------------------------------------------------------------------
# Macro clock gates
# ------------------------------------------------------------------

# A clock gate in front of a macro clock pin, behind the pin's tap
# buffer, hangs on a tap of its own rather than on a leaf of the tree.
# Its clock pin must lead its macro pin, and the macro pin keeps the
# offset above.
proc driving_gate {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return $inst
        }
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

dict for {pin time} $macro_arrival {
    set gate [driving_gate [get_pins $pin]]
    if {$gate eq ""} {
        continue
    }
    set gate_time [arrival [get_pins [$gate getName]/CLK]]
    set offset [expr {$register_mean - $time}]
    if {$gate_time eq ""} {
        result macro_clock_offset 0 "[$gate getName] has no clock arrival"
        continue
    }
    result macro_clock_offset [expr {$gate_time < $time && abs($offset - $MACRO_OFFSET) <= $MACRO_TOLERANCE}] \
        [format "%-34s %6.1f ps early, its %s %.1f ps early" [$gate getName] \
             [expr {$register_mean - $gate_time}] $pin $offset]
}

puts "clock check: $failures failed"
exit [expr {$failures > 0}]
