# ------------------------------------------------------------------
# global_place.tcl   timing-driven global placement and scan chains
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 3_power

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

if {$PLACE_ROUTABILITY} {
    # The placer's routing estimate holds back the router's share.
    set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_ADJUSTMENT
    global_placement -timing_driven -routability_driven -density $PLACE_DENSITY
} else {
    global_placement -timing_driven -density $PLACE_DENSITY
}

if {$PORT_REGISTERS_AT_PINS} {
    source $FLOW_DIR/port_registers.tcl
}

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

source $FLOW_DIR/scan_stitch.tcl

global_connect
save_stage 4_global
