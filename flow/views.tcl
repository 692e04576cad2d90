# ------------------------------------------------------------------
# views.tcl   hand-off views of the final layout, one corner
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# One session writes one corner's views, because a session with
# several corners loaded writes the slow corner's delays into the
# fast view.
set corner $::env(FLOW_CORNER)
set views  $::env(FLOW_VIEWS)
file mkdir $views

# ------------------------------------------------------------------
# Constraints without driving cells
# ------------------------------------------------------------------

# The timing model would count the ports' driving cell into every arc,
# so the views are timed from a copy of the constraints without it.
# The revision's constraints source the base's from constraints/, so
# both folders are copied side by side.
set copy_dir $RESULTS_DIR/view_constraints/$corner
set sdc_dir [file dirname [file normalize $SDC_FILE]]
set base_dir [file normalize $FLOW_DIR/../constraints]
foreach folder [lsort -unique [list $base_dir $sdc_dir]] {
    file mkdir $copy_dir/[file tail $folder]
    foreach file [glob $folder/*.sdc] {
        set source [open $file]
        set lines [split [read $source] "\n"]
        close $source
        set target [open $copy_dir/[file tail $folder]/[file tail $file] w]
        puts -nonewline $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
        close $target
    }
}
set SDC_FILE $copy_dir/[file tail $sdc_dir]/[file tail $SDC_FILE]

set ::clock_tree_built 1
load_stage final [list $corner]

# ------------------------------------------------------------------
# Parasitics and timing model
# ------------------------------------------------------------------

extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $views/${DESIGN_NAME}_$corner.spef
read_spef $views/${DESIGN_NAME}_$corner.spef
write_timing_model -corner $corner -library_name ${DESIGN_NAME}_$corner $views/${DESIGN_NAME}_$corner.lib

# ------------------------------------------------------------------
# Views common to the corners
# ------------------------------------------------------------------

if {$corner eq [lindex $VIEW_CORNERS 0]} {
    write_abstract_lef -bloat_occupied_layers $views/$DESIGN_NAME.lef
    write_sdc $views/$DESIGN_NAME.sdc
    source $FLOW_DIR/records.tcl
    write_pin_order $views/$DESIGN_NAME.pins
}
