# ------------------------------------------------------------------
# clock_tree.tcl   clock trees, macro clock taps, repair
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage placed $TIMING_CORNERS
set_routing_layers -clock $CLOCK_ROUTING_LAYERS
set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------
# Macro clock pins off the clock net
# ------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own,
# clocked far from the registers. Their clock pins leave the net
# here and are hung on the register tree once it stands.
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
if {!$MACRO_CLOCK_GATES} {
    foreach inst [find_macros *] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq $clock_net} {
                dict lappend macro_clock_pins [$inst getName] [[$iterm getMTerm] getName]
                $iterm disconnect
            }
        }
    }
    if {[dict size $macro_clock_pins] == 0} {
        stage_fail "no macro clock pin is on clk; a netlist with macro clock gates needs MACRO_CLOCK_GATES"
    }
    puts "macro clock pins held: [llength [concat {*}[dict values $macro_clock_pins]]]\
 on [dict size $macro_clock_pins] macros"
}

# With a clock gate in front of every macro clock pin, the gate's clock
# pin leaves the net in place of the macro's, and the gate stands
# between tap point and tap buffer. Left on the net, it would be
# balanced as a leaf, at or after the register mean, and the macro would
# lose its planned lead.
set macro_gates {}
if {$MACRO_CLOCK_GATES} {
    set bare {}
    foreach inst [find_macros *] {
        foreach iterm [$inst getITerms] {
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq "" || ![get_property [get_property $pin liberty_port] is_clock]} {
                continue
            }
            set net [$iterm getNet]
            set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
            set gate [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
            if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]
                || [[$gate findITerm CLK] getNet] ne $clock_net} {
                lappend bare [get_full_name $pin]
                continue
            }
            dict lappend macro_clock_pins [$gate getName] [get_full_name $pin]
            dict set macro_gates [$gate getName] [list $gate $inst $iterm]
        }
    }
    if {[llength $bare] > 0} {
        stage_fail "macro clock pins without a gate of their own on clk: $bare"
    }
    dict for {name gate} $macro_gates {
        [[lindex $gate 0] findITerm CLK] disconnect
    }
    puts "macro clock gates held: [dict size $macro_gates] gates before\
 [llength [concat {*}[dict values $macro_clock_pins]]] macro clock pins"
}

# ------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------

set_max_transition $CLOCK_MAX_SLEW -clock_path [all_clocks]
clock_tree_synthesis -buf_list $CLOCK_BUFFERS -root_buf $CLOCK_ROOT_BUFFER
estimate_parasitics -placement

# Every port must keep a buffer of its own, and repair would otherwise
# hang gates on a port's net beside it (seen on reg_rst_n).
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $clock_ports} {
        $net setDoNotTouch 1
    }
}

# ------------------------------------------------------------------
# Macro clock taps
# ------------------------------------------------------------------

# Each macro gets a tap buffer beside its clock pins, fed from a tree
# buffer output (a tap point). The tree's levels lie about 50 ps apart,
# so where the nearest level arrives too late a feed buffer beside an
# earlier tap point drives the wire to the tap buffer. The feed keeps
# that wire off the upper tree, whose registers it would slow.

# Tap points are the outputs of tree buffers that reach the clk port
# through buffers alone, never through a clock gate.
proc ungated {inst} {
    global CLOCK_BUFFERS
    while {1} {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $CLOCK_BUFFERS} {
            return 0
        }
        set inst [$driver getInst]
    }
}

# net name, arrival in ps and place in um of every tap point, and the
# places of the cells on its net where a tap may hang along the net
proc tap_points {} {
    global CLOCK_BUFFERS MACRO_TAP_ALONG_NET
    set points {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $CLOCK_BUFFERS || [string match clk_tap_* [$inst getName]]
            || [string match clk_feed_* [$inst getName]] || ![ungated $inst]} {
            continue
        }
        set times [clock_arrival [get_pins [$inst getName]/Y] clk SS]
        if {[llength $times] != 2} {
            continue
        }
        lassign [$inst getLocation] x y
        set net [[$inst findITerm Y] getNet]
        set point [list [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}] [microns $x] [microns $y]]
        if {$MACRO_TAP_ALONG_NET} {
            set places {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK"} {
                    lappend places [lmap value [[$iterm getInst] getLocation] {microns $value}]
                }
            }
            lappend point $places
        }
        dict set points [$net getName] $point
    }
    return $points
}

# Without a feed, a tap may hang on its net wherever the net passes,
# which is measured to the nearest cell on it where that is allowed.
proc tap_distance {point name feed} {
    global macro_pin_places MACRO_TAP_ALONG_NET
    lassign $point arrival x y places
    lassign [dict get $macro_pin_places $name] pin_x pin_y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$MACRO_TAP_ALONG_NET && $feed eq ""} {
        foreach place $places {
            lassign $place place_x place_y
            set distance [expr {min($distance, abs($place_x - $pin_x) + abs($place_y - $pin_y))}]
        }
    }
    return $distance
}

# The pin that hangs on the tap point: the tap buffer's input, or the
# clock pin of the gate in front of it.
proc tap_input {name} {
    global tap_buffers macro_gates
    if {[dict exists $macro_gates $name]} {
        return [[lindex [dict get $macro_gates $name] 0] findITerm CLK]
    }
    return [[dict get $tap_buffers $name] findITerm A]
}

proc reconnect {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        $iterm connect $net
    }
}

# Hangs a macro's tap on a tap point, through a feed buffer of the
# given master or, with none, straight.
proc connect_tap {name net_name feed master} {
    global tap_buffers feed_buffers
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    set tap [dict get $tap_buffers $name]
    lassign [dict get $feed_buffers $name] buffer feed_net
    if {$feed ne ""} {
        reconnect [$buffer findITerm A] $net
        reconnect [$buffer findITerm Y] $feed_net
        reconnect [tap_input $name] $feed_net
        if {[[$buffer getMaster] getName] ne $feed} {
            $buffer swapMaster [[ord::get_db] findMaster $feed]
        }
        $buffer setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
    } else {
        reconnect [$buffer findITerm A] NULL
        reconnect [$buffer findITerm Y] NULL
        reconnect [tap_input $name] $net
    }
    if {[[$tap getMaster] getName] ne $master} {
        $tap swapMaster [[ord::get_db] findMaster $master]
    }
}

# tap point net, feed and tap buffer of a macro as they stand
proc tap_setting {name} {
    global tap_buffers feed_buffers
    set tap [dict get $tap_buffers $name]
    set buffer [lindex [dict get $feed_buffers $name] 0]
    if {$buffer ne "NULL" && [[$buffer findITerm A] getNet] ne "NULL"} {
        return [list [[[$buffer findITerm A] getNet] getName] [[$buffer getMaster] getName] \
                    [[$tap getMaster] getName]]
    }
    return [list [[[tap_input $name] getNet] getName] "" [[$tap getMaster] getName]]
}

# Register mean less the planned lead, in ps.
proc macro_target {} {
    global MACRO_CLOCK_EARLY
    set registers [dict get [clock_sinks clk {} {}] registers]
    return [expr {[lindex [arrival_figures $registers clk SS] 3] - $MACRO_CLOCK_EARLY}]
}

# A macro's clock pin, named in full behind a gate.
proc tap_pin {name pin} {
    global MACRO_CLOCK_GATES
    if {$MACRO_CLOCK_GATES} {
        return [get_pins $pin]
    }
    return [get_pins $name/$pin]
}

# Arrival at each macro's pins. Every measurement is kept with the
# distance from the tap point to the pins, the delay from there and
# the setting.
proc measure_taps {points} {
    global tap_buffers macro_clock_pins tap_observations
    set arrivals {}
    foreach name [dict keys $tap_buffers] {
        set pins [lmap pin [dict get $macro_clock_pins $name] {tap_pin $name $pin}]
        set arrival [lindex [arrival_figures $pins clk SS] 3]
        lassign [tap_setting $name] net feed master
        set point [dict get $points $net]
        dict set arrivals $name $arrival
        dict lappend tap_observations $name \
            [list [tap_distance $point $name $feed] [expr {$arrival - [lindex $point 0]}] $feed $master]
    }
    return $arrivals
}

# Delay per micron from tap point to pins, fitted to the trials so
# far. Each macro and setting is compared with itself only, since its
# pin load and buffers shift all of its trials alike.
proc fit_tap_slope {feed} {
    global tap_observations
    set groups {}
    dict for {name observations} $tap_observations {
        foreach observation $observations {
            if {[lindex $observation 2] eq $feed} {
                dict lappend groups "$name [lindex $observation 3]" $observation
            }
        }
    }
    set covariance 0.0
    set variance 0.0
    dict for {key observations} $groups {
        if {[llength $observations] < 2} {
            continue
        }
        set mean_length [mean [lmap observation $observations {lindex $observation 0}]]
        set mean_delay  [mean [lmap observation $observations {lindex $observation 1}]]
        foreach observation $observations {
            lassign $observation length delay
            set covariance [expr {$covariance + ($length - $mean_length) * ($delay - $mean_delay)}]
            set variance   [expr {$variance + ($length - $mean_length) ** 2}]
        }
    }
    return [expr {$variance > 0 ? max(0.0, $covariance / $variance) : 0.3}]
}

# The latest delay measured for a macro with this feed, or a guess
# from its latest measurement.
proc last_delay {name feed} {
    global tap_observations MACRO_FEED_DELAY
    set observations [dict get $tap_observations $name]
    for {set index [expr {[llength $observations] - 1}]} {$index >= 0} {incr index -1} {
        if {[lindex $observations $index 2] eq $feed} {
            return [lrange [lindex $observations $index] 0 1]
        }
    }
    lassign [lindex $observations end] length delay last_feed
    set change [expr {($feed ne "") - ($last_feed ne "")}]
    return [list $length [expr {$delay + $change * $MACRO_FEED_DELAY}]]
}

# Tap points near a macro, ranked by the error of their predicted
# arrival at its pins. Without a feed the wire to the tap buffer hangs
# on the tree, so only near tap points are taken.
proc rank_taps {name points feed target} {
    global MACRO_TAP_RADIUS MACRO_TAP_NEAR
    lassign [last_delay $name $feed] length delay
    set slope [fit_tap_slope $feed]
    set radius [expr {$feed ne "" ? $MACRO_TAP_RADIUS : $MACRO_TAP_NEAR}]
    set ranked {}
    dict for {net point} $points {
        set distance [tap_distance $point $name $feed]
        if {$distance <= $radius} {
            set predicted [expr {[lindex $point 0] + $delay + $slope * ($distance - $length)}]
            lappend ranked [list [expr {abs($predicted - $target)}] $net]
        }
    }
    return [lmap entry [lsort -real -index 0 $ranked] {lindex $entry 1}]
}

# Each round ranks the tap points for every macro, with and without a
# feed, from the macro's own measurements. The best few are tried
# with every tap buffer, for all macros at once, and each macro keeps
# the setting that measured closest to the target.
proc tune_macro_taps {rounds} {
    global tap_buffers MACRO_TAP_BUFFERS MACRO_FEED_BUFFERS MACRO_TAP_CHOICES
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set target [macro_target]
        set points [tap_points]
        set arrivals [measure_taps $points]

        set best {}
        set trials {}
        foreach name [dict keys $tap_buffers] {
            dict set best $name [list [expr {abs([dict get $arrivals $name] - $target)}] {*}[tap_setting $name]]
            set settings {}
            foreach feed [concat {{}} $MACRO_FEED_BUFFERS] {
                foreach net [lrange [rank_taps $name $points $feed $target] 0 [expr {$MACRO_TAP_CHOICES - 1}]] {
                    foreach master $MACRO_TAP_BUFFERS {
                        lappend settings [list $net $feed $master]
                    }
                }
            }
            dict set trials $name $settings
        }

        set count [tcl::mathfunc::max {*}[lmap settings [dict values $trials] {llength $settings}]]
        for {set trial 0} {$trial < $count} {incr trial} {
            dict for {name settings} $trials {
                if {$trial < [llength $settings]} {
                    connect_tap $name {*}[lindex $settings $trial]
                }
            }
            detailed_placement
            estimate_parasitics -placement
            dict for {name arrival} [measure_taps $points] {
                set error [expr {abs($arrival - $target)}]
                if {$error < [lindex [dict get $best $name] 0]} {
                    dict set best $name [list $error {*}[tap_setting $name]]
                }
            }
        }
        dict for {name choice} $best {
            connect_tap $name {*}[lrange $choice 1 3]
        }
        detailed_placement
        set errors [lmap choice [dict values $best] {lindex $choice 0}]
        puts [format "macro taps, round %d: %d trials, worst %.1f ps off %.1f ps" \
            $round $count [tcl::mathfunc::max {*}$errors] $target]
    }
    estimate_parasitics -placement
    set target [macro_target]
    dict for {name arrival} [measure_taps [tap_points]] {
        lassign [tap_setting $name] net feed master
        puts [format "  %-24s %-22s %-20s %+5.1f ps" $name $master $feed \
            [expr {$arrival - $target}]]
    }
}

# Repair keeps its hands off the taps while they are held.
proc hold_taps {hold} {
    global tap_buffers feed_buffers macro_gates
    set objects {}
    foreach name [dict keys $tap_buffers] {
        set tap [dict get $tap_buffers $name]
        lappend objects [$tap getName] [[[$tap findITerm Y] getNet] getName]
        if {[dict exists $macro_gates $name]} {
            set gate [lindex [dict get $macro_gates $name] 0]
            lappend objects [$gate getName] [[[$gate findITerm GCLK] getNet] getName]
        }
        lassign [dict get $feed_buffers $name] buffer feed_net
        if {$buffer ne "NULL"} {
            lappend objects [$buffer getName] [$feed_net getName]
        }
    }
    if {$hold} {
        set_dont_touch $objects
    } else {
        unset_dont_touch $objects
    }
}

# a tap buffer and a feed buffer for each macro, or for each gate
set tap_buffers {}
set feed_buffers {}
set macro_pin_places {}
set tap_master [$db findMaster [lindex $MACRO_TAP_BUFFERS 0]]
dict for {name pins} $macro_clock_pins {
    if {$MACRO_CLOCK_GATES} {
        lassign [dict get $macro_gates $name] gate macro pin_iterm
        set label [regsub -all {[^A-Za-z0-9]+} [regsub {([./]u_clock_gate)?[./]u_icg$} $name {}] _]
    } else {
        set macro [$block findInst $name]
        set pin_iterm [$macro findITerm [lindex $pins 0]]
        set label [regsub -all {[^A-Za-z0-9]+} [regsub {\.u_mem$} $name {}] _]
    }
    set pin_box [$pin_iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    dict set macro_pin_places $name [list [microns $pin_x] [microns $pin_y]]

    set tap [odb::dbInst_create $block $tap_master clk_tap_$label]
    set net [odb::dbNet_create $block clk_tap_${label}_net]
    $net setSigType CLOCK
    [$tap findITerm Y] connect $net
    if {$MACRO_CLOCK_GATES} {
        # An ICGx1 drives the macro's 25 fF clock pin with a slew of
        # several hundred ps, so the tap buffer stays behind the gate.
        set gated_net [$pin_iterm getNet]
        $pin_iterm disconnect
        $pin_iterm connect $net
        [$tap findITerm A] connect $gated_net
    } else {
        foreach pin $pins {
            [$macro findITerm $pin] connect $net
        }
    }
    set box [$macro getBBox]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - [$tap_master getWidth]}]
    } else {
        set x [$box xMax]
    }
    $tap setLocation $x $pin_y
    $tap setPlacementStatus PLACED
    dict set tap_buffers $name $tap
    if {$MACRO_CLOCK_GATES} {
        $gate setLocation $x $pin_y
        $gate setPlacementStatus PLACED
    }

    set feed [odb::dbInst_create $block [$db findMaster [lindex $MACRO_FEED_BUFFERS 0]] clk_feed_$label]
    set feed_net [odb::dbNet_create $block clk_feed_${label}_net]
    $feed_net setSigType CLOCK
    $feed setLocation $x $pin_y
    $feed setPlacementStatus PLACED
    dict set feed_buffers $name [list $feed $feed_net]
}

# The first guess takes 30 ps and 0.3 ps/um from tap point to pins,
# which the rounds then correct.
set target [macro_target]
set points [tap_points]
set tap_observations {}
foreach name [dict keys $tap_buffers] {
    dict set tap_observations $name [list [list 0.0 30.0 "" [lindex $MACRO_TAP_BUFFERS 0]]]
    connect_tap $name [lindex [rank_taps $name $points "" $target] 0] "" [lindex $MACRO_TAP_BUFFERS 0]
}
set tap_observations {}
tune_macro_taps $MACRO_TAP_ROUNDS
hold_taps 1

# ------------------------------------------------------------------
# Port budgets from the built tree
# ------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
write_timing_report cts_built
write_clock_report cts_built

# ------------------------------------------------------------------
# Repair at both corners
# ------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN

# Setup repair moves the register mean a little, so the taps follow it
# before hold is repaired.
hold_taps 0
tune_macro_taps 1
dict for {name feed} $feed_buffers {
    lassign $feed buffer feed_net
    if {[[$buffer findITerm A] getNet] eq "NULL"} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $feed_net
        dict set feed_buffers $name [list NULL NULL]
    }
}
hold_taps 1
repair_timing -hold -hold_margin $HOLD_MARGIN

# ------------------------------------------------------------------
# Scan input hold
# ------------------------------------------------------------------

# A top that times the block flat can lose a few ps of the scan inputs'
# hold, so each scan input that stays under its own margin at FF gets a
# buffer in front of its SI pin, one at a time, since the hold repair
# takes a single margin for every path.
# The placement estimate gave a long scan input net 25 ps more delay
# than its route had in a trial, so the signal wires are taken without
# resistance or capacitance here (the least that the estimate takes),
# which the routes can only improve on.
proc scan_input_slack {port} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay min -scenes FF \
                  -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        stage_fail "scan input hold: no path from $port at FF"
    }
    set end [lindex $ends 0]
    return [list [expr {[$end slack] * 1e12}] [$end endpoint]]
}

if {$SCAN_INPUT_HOLD_MARGIN > 0} {
    set scan_ports [lmap bterm [$block getBTerms] {
        expr {[string match {scan_in*} [$bterm getName]] ? [$bterm getName] : [continue]}}]
    set hold_buffer [$db findMaster $SCAN_HOLD_BUFFER]
    set added 0
    set_wire_rc -signal -resistance 1e-10 -capacitance 1e-10
    for {set round 1} {$round <= 8} {incr round} {
        estimate_parasitics -placement
        set short 0
        foreach port $scan_ports {
            lassign [scan_input_slack $port] slack pin
            if {$slack >= $SCAN_INPUT_HOLD_MARGIN} {
                continue
            }
            incr short
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst eq "NULL"} {
                stage_fail "scan input hold: no instance of [get_full_name $pin]"
            }
            set iterm [$inst findITerm [regsub {.*/} [get_full_name $pin] {}]]
            set label [regsub -all {[^A-Za-z0-9]+} $port _]
            set buffer [odb::dbInst_create $block $hold_buffer scan_hold_${label}_$round]
            set net [odb::dbNet_create $block scan_hold_${label}_${round}_net]
            set source [$iterm getNet]
            $iterm disconnect
            [$buffer findITerm A] connect $source
            [$buffer findITerm Y] connect $net
            $iterm connect $net
            $buffer setLocation {*}[$inst getLocation]
            $buffer setPlacementStatus PLACED
            incr added
        }
        if {$short == 0} {
            break
        }
    }
    estimate_parasitics -placement
    set bare_wires {}
    foreach port $scan_ports {
        dict set bare_wires $port [lindex [scan_input_slack $port] 0]
    }
    set short [llength [lsearch -all -inline -not -exact [lmap slack [dict values $bare_wires] {
        expr {$slack < $SCAN_INPUT_HOLD_MARGIN}}] 0]]
    set_wire_values
    estimate_parasitics -placement
    set report [open $REPORTS_DIR/cts_scan_hold.rpt w]
    puts $report [format "%-14s %12s %12s  %s" port bare_wires_ps estimate_ps endpoint]
    foreach port $scan_ports {
        lassign [scan_input_slack $port] slack pin
        puts $report [format "%-14s %12.1f %12.1f  %s" $port [dict get $bare_wires $port] $slack [get_full_name $pin]]
    }
    close $report
    puts "scan input hold: $added buffers for a margin of $SCAN_INPUT_HOLD_MARGIN ps at FF, $short inputs under it"
}

detailed_placement
global_connect

# ------------------------------------------------------------------
# Checks and results
# ------------------------------------------------------------------

if {[catch {check_placement -verbose -report_file_name $REPORTS_DIR/cts_placement.rpt} message]} {
    stage_fail "placement is not legal: $message"
}
check_supplies cts

estimate_parasitics -placement
write_timing_report cts
write_clock_report cts
report_cts -out_file $REPORTS_DIR/cts_tree.rpt

# ------------------------------------------------------------------
# Macro clock gates
# ------------------------------------------------------------------

# The enable of each gate is timed to the gate's own clock pin, which
# leads the registers by the planned lead and the gate's own delay.
if {$MACRO_CLOCK_GATES} {
    set register_mean [expr {[macro_target] + $MACRO_CLOCK_EARLY}]
    set report [open $REPORTS_DIR/cts_macro_gates.rpt w]
    puts $report "register mean at SS: [format %.1f $register_mean] ps"
    puts $report [format "\n%-34s %-18s %-20s %-20s %9s %9s %9s %9s" gate tap_point feed tap_buffer \
        clock_ps macro_ps enable_ss enable_ff]
    dict for {name tap} $tap_buffers {
        lassign [tap_setting $name] net feed master
        set gate_clock [lindex [arrival_figures [get_pins $name/CLK] clk SS] 3]
        set macro [lindex [arrival_figures [lmap pin [dict get $macro_clock_pins $name] {get_pins $pin}] clk SS] 3]
        set setup [find_timing_paths -to [get_pins $name/ENA] -path_delay max -scenes SS]
        set hold [find_timing_paths -to [get_pins $name/ENA] -path_delay min -scenes FF]
        puts $report [format "%-34s %-18s %-20s %-20s %+9.1f %+9.1f %9.1f %9.1f" $name $net $feed $master \
            [expr {$gate_clock - $register_mean}] [expr {$macro - $register_mean}] \
            [expr {[[lindex $setup 0] slack] * 1e12}] [expr {[[lindex $hold 0] slack] * 1e12}]]
    }
    close $report
    puts [exec cat $REPORTS_DIR/cts_macro_gates.rpt]
}

save_stage cts
