# ------------------------------------------------------------------
# port_registers.tcl   stream port registers moved to their pins
# ------------------------------------------------------------------

# A stream port reaches its register through buffers and inverters at
# most. Global placement draws the output registers towards their data
# logic and away from far-off pins, so each register, with the buffers
# and inverters between it and its pin, is put on the rows at the pin.

set block [ord::get_db_block]
set site [dbu $SITE_WIDTH]
set row  [dbu $ROW_HEIGHT]
set core [$block getCoreArea]

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
    return [expr {![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL"}]
}

proc signal_terms {net direction} {
    set terms {}
    foreach iterm [$net getITerms] {
        if {$direction eq "driver" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
            lappend terms $iterm
        }
    }
    return $terms
}

# cells from the pin to the register, the register last
proc port_chain {bterm} {
    set net [$bterm getNet]
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set chain {}
    while {1} {
        set terms [signal_terms $net [expr {$output ? "driver" : "load"}]]
        if {[llength $terms] != 1} {
            stage_fail "port [$bterm getName]: [llength $terms] cells on net [$net getName], one expected"
        }
        set inst [[lindex $terms 0] getInst]
        lappend chain $inst
        if {[is_register $inst]} {
            return $chain
        }
        if {![is_repeater $inst] || [llength $chain] > 4} {
            stage_fail "port [$bterm getName] reaches [$inst getName] before a register"
        }
        set net [[$inst findITerm [expr {$output ? "A" : "Y"}]] getNet]
    }
}

# Fixed cells (taps and end caps) and the registers placed so far block
# a site span.
set blocked {}
proc box_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        lappend blocked [box_of $inst]
    }
}

proc span_free {x y width height} {
    global blocked core
    if {$x < [$core xMin] || $x + $width > [$core xMax]} {
        return 0
    }
    foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if {$x < $x1 && $x0 < $x + $width && $y < $y1 && $y0 < $y + $height} {
            return 0
        }
    }
    return 1
}

proc row_at {y} {
    foreach row [[ord::get_db_block] getRows] {
        if {[[$row getBBox] yMin] == $y} {
            return $row
        }
    }
    stage_fail "port registers: no row at y = [microns $y] um"
}

# The register takes the free site nearest its pin, row by row from the
# south edge, and is fixed there, so that no later step
# moves it; the repeaters go to the pin and are legalized with the rest.
set moved 0
foreach bterm [$block getBTerms] {
    if {![string match {in_*} [$bterm getName]] && ![string match {out_*} [$bterm getName]]} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set chain [port_chain $bterm]
    set register [lindex $chain end]
    set width [[$register getMaster] getWidth]
    set height [[$register getMaster] getHeight]
    set start [expr {[$core xMin] + (($pin_x - $width / 2 - [$core xMin]) / $site) * $site}]
    set placed 0
    for {set y [$core yMin]} {!$placed && $y < [$core yMin] + 40 * $row} {incr y $row} {
        for {set step 0} {!$placed && $step < 200} {incr step} {
            set x [expr {$start + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
            if {[span_free $x $y $width $height]} {
                # A flipped cell's origin is not its lower-left corner.
                $register setOrient [[row_at $y] getOrient]
                $register setLocation $x $y
                set box [$register getBBox]
                $register setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
                $register setPlacementStatus FIRM
                lappend blocked [box_of $register]
                set placed 1
            }
        }
    }
    if {!$placed} {
        stage_fail "port registers: no free site near [$bterm getName]"
    }
    foreach inst [lrange $chain 0 end-1] {
        $inst setLocation [expr {[$core xMin] + (($pin_x - [$core xMin]) / $site) * $site}] [$core yMin]
        $inst setPlacementStatus PLACED
    }
    incr moved [llength $chain]
}
puts "port registers: $moved cells moved to the stream pins, the registers fixed"
