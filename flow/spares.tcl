# ------------------------------------------------------------------
# spares.tcl   spare-cell clusters, fixed in the rows
# ------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

set core        [$block getCoreArea]
set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_width  [expr {[microns [$core xMax]] - $core_left}]
set core_height [expr {[microns [$core yMax]] - $core_bottom}]

# grid points at the centres of equal tiles of the core
lassign $SPARE_GRID columns grid_rows
set targets {}
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        lappend targets [list [expr {$core_left + ($column + 0.5) * $core_width / $columns}] \
                             [expr {$core_bottom + ($row + 0.5) * $core_height / $grid_rows}]]
    }
}

proc register_centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# A unit's registers are split into equal parts along their longer
# spread, and each part gets a cluster at its median place. Stream port
# registers that stand at their pins are left out, since they sit apart
# from their unit's logic.
foreach unit $SPARE_UNITS {
    set places {}
    foreach inst [find_instances $unit/*] {
        if {$PORT_REGISTERS_AT_PINS && [regexp {[./]out_(valid|i|q)\M} [$inst getName]]} {
            continue
        }
        if {[$inst findITerm $SPARE_CLOCK_PIN] ne "NULL"} {
            lappend places [register_centre $inst]
        }
    }
    if {[llength $places] < $SPARE_UNIT_CLUSTERS} {
        stage_fail "spares: unit $unit has [llength $places] registers"
    }
    set xs [lmap place $places {lindex $place 0}]
    set ys [lmap place $places {lindex $place 1}]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$spread_x > $spread_y ? 0 : 1}]
    set places [lsort -real -index $axis $places]
    set count [llength $places]
    for {set part 0} {$part < $SPARE_UNIT_CLUSTERS} {incr part} {
        set members [lrange $places [expr {$part * $count / $SPARE_UNIT_CLUSTERS}] \
                                    [expr {($part + 1) * $count / $SPARE_UNIT_CLUSTERS - 1}]]
        lappend targets [list [median [lmap place $members {lindex $place 0}]] \
                             [median [lmap place $members {lindex $place 1}]]]
    }
}

# ------------------------------------------------------------------
# Cluster contents
# ------------------------------------------------------------------

set cells {}
dict for {master_name count} $SPARE_CELLS {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        stage_fail "spares: no master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend cells [list $master_name $index [microns [$master getWidth]]]
    }
}
set tie_master [$db findMaster $SPARE_TIE_CELL]
lappend cells [list $SPARE_TIE_CELL 0 [microns [$tie_master getWidth]]]

# widest first, each into the shorter row
set cluster_rows {}
set row_widths {}
for {set row 0} {$row < $SPARE_ROWS} {incr row} {
    lappend cluster_rows {}
    lappend row_widths 0.0
}
foreach cell [lsort -real -decreasing -index 2 $cells] {
    set shortest 0
    for {set row 1} {$row < $SPARE_ROWS} {incr row} {
        if {[lindex $row_widths $row] < [lindex $row_widths $shortest]} {
            set shortest $row
        }
    }
    lset cluster_rows $shortest [concat [lindex $cluster_rows $shortest] [list $cell]]
    lset row_widths $shortest [expr {[lindex $row_widths $shortest] + [lindex $cell 2]}]
}
set cluster_sites [expr {int(ceil([tcl::mathfunc::max {*}$row_widths] / $SITE_WIDTH - 1e-6))}]
set cluster_width [expr {$cluster_sites * $SITE_WIDTH}]

# ------------------------------------------------------------------
# Free spans of the rows
# ------------------------------------------------------------------

# Rows are keyed by their bottom in database units. Taps, end caps,
# macros, hard placement blockages and clusters already placed block
# their sites, while movable cells are left to the legalizer. A
# blockage that only caps density, as over the corridor, takes spares.
set row_spans {}
set row_orient {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orient [$box yMin] [$row getOrient]
}

proc blocking_boxes {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
            lappend boxes [$inst getBBox]
        }
    }
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
            lappend boxes [$blockage getBBox]
        }
    }
    return $boxes
}

proc blocked_in_row {boxes y height} {
    set blocked {}
    foreach box $boxes {
        if {[$box yMin] < $y + $height && [$box yMax] > $y} {
            lappend blocked [list [$box xMin] [$box xMax]]
        }
    }
    return $blocked
}

# spans of a row less the blocked intervals
proc free_spans {spans blocked} {
    set free {}
    foreach span $spans {
        lassign $span low high
        foreach interval [lsort -integer -index 0 $blocked] {
            lassign $interval start end
            if {$end <= $low || $start >= $high} {
                continue
            }
            if {$start > $low} {
                lappend free [list $low $start]
            }
            set low [expr {max($low, $end)}]
        }
        if {$high > $low} {
            lappend free [list $low $high]
        }
    }
    return $free
}

proc overlap_spans {first second} {
    set common {}
    foreach a $first {
        foreach b $second {
            set low  [expr {max([lindex $a 0], [lindex $b 0])}]
            set high [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$high > $low} {
                lappend common [list $low $high]
            }
        }
    }
    return $common
}

set site   [dbu $SITE_WIDTH]
set height [dbu $ROW_HEIGHT]
set width  [dbu $cluster_width]
set row_ys [lsort -integer [dict keys $row_spans]]
set boxes [blocking_boxes]
set blocked_rows {}
foreach y $row_ys {
    dict set blocked_rows $y [blocked_in_row $boxes $y $height]
}

# The cluster's lower left corner on the sites nearest the target,
# counted along x plus y from the cluster's centre.
proc best_place {target_x target_y} {
    global SPARE_ROWS row_ys row_spans blocked_rows site height width
    set best {}
    foreach y $row_ys {
        set spans {}
        for {set row 0} {$row < $SPARE_ROWS} {incr row} {
            set row_y [expr {$y + $row * $height}]
            if {![dict exists $row_spans $row_y]} {
                set spans {}
                break
            }
            set free [free_spans [dict get $row_spans $row_y] [dict get $blocked_rows $row_y]]
            set spans [expr {$row == 0 ? $free : [overlap_spans $spans $free]}]
        }
        set centre_y [expr {$y + $SPARE_ROWS * $height / 2}]
        foreach span $spans {
            lassign $span low high
            if {$high - $low < $width} {
                continue
            }
            set x [expr {$target_x - $width / 2}]
            set x [expr {$low + int(round(double($x - $low) / $site)) * $site}]
            set x [expr {min(max($x, $low), $low + (($high - $low - $width) / $site) * $site)}]
            set cost [expr {abs($x + $width / 2 - $target_x) + abs($centre_y - $target_y)}]
            if {$best eq {} || $cost < [lindex $best 0]} {
                set best [list $cost $x $y]
            }
        }
    }
    return $best
}

# ------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------

set clock_net [[$block findBTerm $SPARE_CLOCK_PORT] getNet]
if {$clock_net eq "NULL"} {
    stage_fail "spares: no net on port $SPARE_CLOCK_PORT"
}

set report [open $REPORTS_DIR/spares.rpt w]
puts $report [format "%-10s %9s %9s %9s %9s" cluster target_x target_y x_um y_um]

set cluster 0
foreach target $targets {
    lassign $target target_x target_y
    set place [best_place [dbu $target_x] [dbu $target_y]]
    if {$place eq {}} {
        stage_fail "spares: no free place for a cluster near $target_x $target_y"
    }
    lassign $place cost x y
    set prefix [format "spare_c%02d" $cluster]

    set tie_net [odb::dbNet_create $block ${prefix}_lo]

    for {set row 0} {$row < $SPARE_ROWS} {incr row} {
        set row_y [expr {$y + $row * $height}]
        set cell_x $x
        foreach cell [lindex $cluster_rows $row] {
            lassign $cell master_name index
            set master [$db findMaster $master_name]
            if {$master_name eq $SPARE_TIE_CELL} {
                set name ${prefix}_tie
            } else {
                regexp {^([^_]+)_} $master_name -> kind
                set name ${prefix}_[string tolower $kind]_$index
            }
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient [dict get $row_orient $row_y]
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus FIRM
            set cell_x [expr {$cell_x + [$master getWidth]}]

            # A flip-flop keeps its clock free for the tree builder,
            # which stops on a clock sink it may not touch.
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[$mterm getName] eq $SPARE_CLOCK_PIN} {
                    $iterm connect $clock_net
                } elseif {$master_name eq $SPARE_TIE_CELL && [$mterm getName] eq $SPARE_TIE_PORT} {
                    $iterm connect $tie_net
                } elseif {[$mterm getIoType] eq "INPUT"} {
                    $iterm connect $tie_net
                }
            }
            if {[$inst findITerm $SPARE_CLOCK_PIN] eq "NULL"} {
                $inst setDoNotTouch 1
            }
        }
    }

    # Repair would otherwise buffer the tie net or split its tie.
    $tie_net setDoNotTouch 1

    # the new cells block their sites for the next cluster
    for {set row 0} {$row < $SPARE_ROWS} {incr row} {
        set row_y [expr {$y + $row * $height}]
        dict set blocked_rows $row_y [concat [dict get $blocked_rows $row_y] [list [list $x [expr {$x + $width}]]]]
    }
    puts $report [format "%-10s %9.3f %9.3f %9.3f %9.3f" $prefix $target_x $target_y [microns $x] [microns $y]]
    incr cluster
}
close $report

set spare_area 0.0
set spare_cells 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        incr spare_cells
    }
}
puts [format "spares: %d clusters, %d cells, %.1f um2, cluster %.3f um wide" \
    $cluster $spare_cells $spare_area $cluster_width]
global_connect
