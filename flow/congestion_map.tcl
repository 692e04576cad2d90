# ------------------------------------------------------------------
# congestion_map.tcl   routing congestion per gcell, as a table
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_lef $TECH_LEF
foreach vt $VT_TAGS {
    read_lef $PLATFORM_DIR/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $MACRO_MASTERS {
    read_lef $PLATFORM_DIR/lef/$master.lef
}
read_def $RESULTS_DIR/groute.def

# The flow's router keeps no grid that a viewer can read, so this
# router routes the same placement again with the flow's layers and
# adjustment, and its heat map is written out.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_ROUTING_LAYERS
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_ADJUSTMENT
global_route -allow_congestion -verbose

# The heat map exists once a picture has been drawn.
save_image -width 200 $RESULTS_DIR/congestion_start.png
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $REPORTS_DIR/groute_heatmap.csv
