# ------------------------------------------------------------------
# settings_compact.tcl   layout settings of the compact derivative
# ------------------------------------------------------------------

# Sourced after settings.tcl for bhangra_css_compact. Only what is set
# below differs from the base; doc/floorplan.rst section 16 derives
# each value.

# Die: 3,752 sites by 466 rows inside the base's 1.08 um margin, so
# 204.768 x 127.980 um (26,206 um2, south edge 1.6 times the depth).
# The utilization follows from that outline (about 65%), not the
# reverse, so CORE_UTILIZATION is the figure that the die is judged by.
set CORE_UTILIZATION       65.0
set CORE_SITES             3752
set CORE_ROWS              466

# Centre stack in the shorter core: the banks rise to a north gap that
# holds the register port's registers under their pins, and the slot
# table stands one halo pair under them.
set BANK_NORTH_GAP         6.480
set SLOTS_GAP              1.080

# The band under the west column holds the output registers at their
# pins; east of the input bus it serves no move and is given back.
set EAST_ON_CORRIDOR       0

# The stream pins at revision 2's places: the output bus at the west
# end of the band, west of the input bus.
set OUTPUT_BUS             west

# Routing relief planned before the first run (doc/floorplan.rst
# section 16.7): the placer may spread cells by its routing estimate as
# well as by timing, which it does only where that estimate passes its
# target.
set PLACE_ROUTABILITY      1

# Every stream port is registered at its pin (the band's purpose), so
# the registers are moved there after global placement.
set PORT_REGISTERS_AT_PINS 1

# Spare clusters: the units' registers take a larger share of the 36,
# because the smaller core raises the density that they must double.
set SPARE_GRID             {6 4}
set SPARE_UNIT_CLUSTERS    4
