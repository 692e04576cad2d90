# ------------------------------------------------------------------
# settings_1100.tcl   layout settings of the 1.1 GHz grade
# ------------------------------------------------------------------

# Sourced after settings.tcl for the grade. The die, rows, macro plan,
# grid, spares and clock tree are the base's; only what is set below
# differs (doc/floorplan.rst, section 15).

# The stream pins at revision 2's places: the output bus at the west
# end of the corridor, west of the input bus.
set OUTPUT_BUS             west
