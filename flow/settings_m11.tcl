# ------------------------------------------------------------------
# settings_m11.tcl   layout settings of the eleven-macro derivative
# ------------------------------------------------------------------

# Sourced after settings.tcl for bhangra_css_m11. The die, rows, grid,
# taps, scan and spare plan are the base's, the pins, port registers
# and clock gates the low-power derivative's, and only what is set
# below differs.

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# Each transform holds its 128 and 64 lines in one 128x64 register file,
# which takes the foot of the register-file column.
set MACRO_MASTERS          {fakeram7_128x64 fakeram_256x64 fakeram_256x128 fakeram7_64x28 fakeregfile_128x64}
set MACRO_COUNT            11

# The file's pins stand 24 nm from its own M4 power stripes, so it is
# kept where no M5 track crosses its pins off their centre, which would
# bring the router's via stub within spacing of a stripe.
set MACRO_PIN_EDGE_CLEAR   {fakeregfile_128x64}

# ------------------------------------------------------------------
# Pins and port registers
# ------------------------------------------------------------------

# The stream pins at revision 2's places: the output bus at the west
# end of the corridor, west of the input bus.
set OUTPUT_BUS             west

# Every stream port is registered at its pin, as in the compact
# derivative, so the output registers move into the corridor.
set PORT_REGISTERS_AT_PINS 1

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# Each macro clock pin has a clock gate of its own, which stands where
# the tap buffer stood, with the tap buffer behind it.
set MACRO_CLOCK_GATES      1

# A gate and its tap buffer take about 40 ps more than a tap buffer
# alone, so the macros need taps one level higher in the tree. Such a
# tap point's buffer often stands far off while its net passes close
# by, so a tap without a feed is measured along the net.
set MACRO_TAP_ALONG_NET    1

# The scan inputs keep more hold margin than the rest, measured on bare
# wires, because a top that times the block flat can take a few ps off
# them and at least the base's 8 ps must remain at FF.
set SCAN_INPUT_HOLD_MARGIN 16
