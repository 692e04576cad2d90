# ------------------------------------------------------------------
# settings.tcl   layout settings by stage of the flow
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Design and kit
# ------------------------------------------------------------------

set DESIGN_NAME            bhangra_css
set PLATFORM_DIR           $::env(FLOW_HOME)/platforms/asap7
set FLOW_DIR               [file normalize [file dirname [info script]]]

# netlist, constraints and results, given by the make include
set SYNTH_NETLIST          [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "build/synth/$DESIGN_NAME.v"}]
set SDC_FILE               [expr {[info exists ::env(FLOW_SDC)]     ? $::env(FLOW_SDC)     : "constraints/func.sdc"}]
set RESULTS_DIR            [expr {[info exists ::env(FLOW_OUT)]     ? $::env(FLOW_OUT)     : "build/flow"}]
set REPORTS_DIR            $RESULTS_DIR/reports

set TECH_LEF               $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
set VT_TAGS                {L R SL}
set VT_NAMES               {LVT RVT SLVT}
set MACRO_MASTERS          {fakeram7_128x64 fakeram_256x64 fakeram_256x128 fakeram7_64x28 fakeregfile_64x64}
set LIB_DIR                $PLATFORM_DIR/lib/NLDM
set CORNER                 SS

set PLACE_SITE             asap7sc7p5t
set SITE_WIDTH             0.054
set ROW_HEIGHT             0.270
set DONT_USE_CELLS         {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# die and core, derived in the floorplan document
set CORE_UTILIZATION       52.0
set ASPECT_SOUTH_EDGE      1.6
set CELL_ALLOWANCE         0.06
set CORE_MARGIN            1.080
set CORE_SITES             4200
set CORE_ROWS              522

# macro columns and channels
set PIN_CHANNEL            8.640
set COLUMN_GAP             0.0
set CORRIDOR_HEIGHT        10.800
set BANK_NORTH_GAP         12.420
set SLOTS_GAP              4.320
set MACRO_ROWS_HALO_X      1.080
set MACRO_ROWS_HALO_Y      0.540

# corridor along the south edge, west of the input bus
set CORRIDOR_MAX_DENSITY   50

# The columns east of the input bus stand on the corridor's height as
# the western ones do (1), or on the core's south edge (0).
set EAST_ON_CORRIDOR       1

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set IO_PLACER_V            M5
set PIN_PITCH              0.960
set PIN_GROUP_GAP          1.920
set PIN_TRACK_OFFSET       0.012
set PIN_TRACK_PITCH        0.048

# The output bus east of the centre line, as in the base, or at the
# west end of the corridor, where revision 2 put it.
set OUTPUT_BUS             east

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

set RAIL_WIDTH             0.018
set M5_STRAP               {width 0.120 spacing 0.072 pitch 5.400 offset 0.300}
set M6_STRAP               {width 0.288 spacing 0.096 pitch 5.400 offset 0.513}
set M7_STRAP               {width 0.544 spacing 0.256 pitch 5.400 offset 2.000}
set MACRO_M5_STRAP         {width 0.120 spacing 0.072 pitch 2.700}
set MACRO_CENTRE_STRAP     {width 0.312 spacing 0.072}
set MACRO_M6_STRAP         {width 0.288 spacing 0.096 pitch 1.500 offset 0.600}
set MACRO_GRID_HALO_Y      0.0
set M6_M7_CUT_PITCH        {0.34 0.08}
set TOP_SUPPLY_LAYER       M7

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------

set TAP_CELL_NAME          TAPCELL_ASAP7_75t_L
set TAP_DISTANCE           25

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

set SCAN_CHAINS_CLK        15
set SCAN_BALANCE           0.10
set TIELO_CELL             TIELOx1_ASAP7_75t_L
set TIELO_PORT             L

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set PLACE_DENSITY          0.60
# global placement driven by timing alone (0), or by routing demand as
# well (1), with the global router's adjustment below
set PLACE_ROUTABILITY      0
# the stream ports' registers left where global placement puts them (0),
# or moved to their pins before legal placement (1)
set PORT_REGISTERS_AT_PINS 0
set MIN_ROUTING_LAYER      M2
set MAX_ROUTING_LAYER      M7
set MIN_CLK_ROUTING_LAYER  M4
set CLOCK_WIRE_LAYER       M5
set PORT_BUFFER_CELL       BUFx4f_ASAP7_75t_L
set TIMING_PATH_COUNT      10

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# one cluster, by master and count; every input goes to the cluster's
# own tie cell, every output stays open
set SPARE_CELLS {
    NAND2x1_ASAP7_75t_L    2
    NOR2x1_ASAP7_75t_L     2
    AOI21x1_ASAP7_75t_L    1
    OAI21x1_ASAP7_75t_L    1
    AOI22x1_ASAP7_75t_L    1
    OAI22x1_ASAP7_75t_L    1
    AO22x1_ASAP7_75t_L     1
    XOR2x2_ASAP7_75t_L     1
    XNOR2x2_ASAP7_75t_L    1
    INVx1_ASAP7_75t_L      2
    INVx4_ASAP7_75t_L      1
    BUFx2_ASAP7_75t_L      1
    BUFx4f_ASAP7_75t_L     1
    SDFHx1_ASAP7_75t_L     2
    TIEHIx1_ASAP7_75t_L    1
}
set SPARE_TIE_CELL         TIELOx1_ASAP7_75t_L
set SPARE_TIE_PORT         L
set SPARE_CLOCK_PORT       clk
set SPARE_CLOCK_PIN        CLK
set SPARE_ROWS             2

# a grid of columns by rows over the core, and clusters added at the
# registers of the units named
set SPARE_GRID             {6 5}
set SPARE_UNITS            {u_regs u_remap u_ola}
set SPARE_UNIT_CLUSTERS    2

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# both corners are timed and repaired from the tree on
set TIMING_CORNERS         {SS FF}
set CLOCK_BUFFERS          {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set CLOCK_ROOT_BUFFER      BUFx24_ASAP7_75t_L
set CLOCK_MAX_SLEW         45
set CLOCK_ROUTING_LAYERS   M5-M6

# macro clock taps, in ps and um
set MACRO_TAP_BUFFERS      {BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL BUFx4f_ASAP7_75t_L}
set MACRO_FEED_BUFFERS     {BUFx12f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set MACRO_FEED_DELAY       25
set MACRO_CLOCK_EARLY      40
set MACRO_TAP_NEAR         40
set MACRO_TAP_RADIUS       120
set MACRO_TAP_CHOICES      2
set MACRO_TAP_ROUNDS       2

# The macro clock pins hang on the taps through tap buffers (0), or
# through the netlist's clock gate in front of each pin, with the tap
# buffer behind it (1).
set MACRO_CLOCK_GATES      0
# a tap without a feed measured from the tap point's buffer (0), or from
# the nearest cell on its net (1)
set MACRO_TAP_ALONG_NET    0

# repair after the tree, in ps
set SETUP_MARGIN           15
set HOLD_MARGIN            10
# hold margin of the scan input paths, none beyond HOLD_MARGIN with 0,
# and the buffer put in front of an SI pin to reach it
set SCAN_INPUT_HOLD_MARGIN 0
set SCAN_HOLD_BUFFER       BUFx2_ASAP7_75t_R

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# share of every layer's tracks held back from global routing
set ROUTING_ADJUSTMENT     0.25
set ROUTE_SETUP_MARGIN     10
set ROUTE_ITERATIONS       64
set ECO_HOLD_MARGIN        5

# Fill of every threshold, since a gap takes the implant of the cells
# beside it.
set FILL_CELLS             {DECAPx*_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

# the first also writes the abstract, constraints and pin order
set VIEW_CORNERS           {SS TT FF}

# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------

set PICTURE_WIDTH          4000

# ------------------------------------------------------------------
# Level
# ------------------------------------------------------------------

# A level other than the base (the 1.1 GHz grade) names a file that
# changes some of the settings above.
if {[info exists ::env(FLOW_LEVEL_SETTINGS)] && $::env(FLOW_LEVEL_SETTINGS) ne ""} {
    source $::env(FLOW_LEVEL_SETTINGS)
}
