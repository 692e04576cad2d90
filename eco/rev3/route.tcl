# ------------------------------------------------------------------
# route.tcl   revision 3, routes of the touched nets alone
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow common.tcl]

set frozen_def  $::env(REV3_FROZEN)
set routed_def  $::env(REV3_ROUTED)
set top_layer   $::env(REV3_TOP_LAYER)
set drc_report  $::env(REV3_DRC)
set branch_map  $::env(REV3_BRANCH_MAP)

read_physical
read_def $frozen_def

# ------------------------------------------------------------------
# Nets to route
# ------------------------------------------------------------------

# Every other signal net is special here, with its wires as fixed
# shapes, so the router can neither use nor move them.
set open_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
        lappend open_nets [$net getName]
    }
}
puts "nets to route: [llength $open_nets]"

# ------------------------------------------------------------------
# Global and detailed routes
# ------------------------------------------------------------------

set_routing_layers -signal $MIN_ROUTING_LAYER-$top_layer
global_route -verbose

detailed_route -output_drc $drc_report \
    -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $top_layer \
    -droute_end_iter $ROUTE_ITERATIONS -verbose 1

# The full check also reads the frozen shapes, in which the clock
# trunks' wires of the non-default rule show small minimum-area pieces
# that their regular wiring does not have. A branch also meets its own
# net's frozen wires at the anchor pin, which is one net once spliced.
# Only other markers that name a routed net count here, and the spliced
# layout is checked whole later.
set parent [dict create]
set file [open $branch_map]
foreach line [split [string trim [read $file]] "\n"] {
    if {[llength $line] >= 2} {
        dict set parent [lindex $line 0] [lindex $line 1]
    }
}
close $file

set all_markers [count_markers $drc_report]
set report [open $drc_report]
set markers 0
set same_net 0
foreach entry [split [read $report] "\n"] {
    if {![regexp {srcs:(.*)$} $entry -> sources]} {
        continue
    }
    set names {}
    foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name]} {
            lappend names $name
        }
    }
    set routed [lmap name $names {expr {[lsearch -exact $open_nets $name] >= 0 ? $name : [continue]}}]
    if {[llength $routed] == 0} {
        continue
    }
    set joined [lsort -unique [lmap name $names {expr {[dict exists $parent $name] ? [dict get $parent $name] : $name}}]]
    if {[llength $joined] == 1 && [llength $names] == [llength $sources]} {
        incr same_net
        continue
    }
    incr markers
}
close $report
puts "revision 3 routes: $markers router markers on the [llength $open_nets] routed nets\
      ($same_net between a branch and its own net, $all_markers in the whole scratch layout),\
      $MIN_ROUTING_LAYER to $top_layer"
report_wire_length -summary

write_def $routed_def
if {$markers > 0} {
    stage_fail "$markers router markers on routed nets, see $drc_report"
}
