# ------------------------------------------------------------------
# func_lp.sdc   functional mode of the low-power derivative
# ------------------------------------------------------------------

set constraints [file dirname [info script]]

set clk_period     1000
set reg_clk_period 10000
source $constraints/clocks.sdc

# The mission mode runs with scan_mode low, which selects the reset
# synchronizers and holds the clock gates' test inputs low.
set_case_analysis 0 [get_ports scan_mode]
# Shift enable is low in the mission mode.
set_case_analysis 0 [get_ports scan_en]

source $constraints/electrical.sdc

# Port budgets. The streams and the strobe take the top's revised
# budgets of revision 2, 500 ps in and 550 ps out, which leave 500 ps
# and 450 ps of the period inside the block.
source /opt/signoff/sdc.tcl
set stream_input_delay  500
set stream_output_delay 550
source $constraints/stream.sdc
source $constraints/register_port.sdc

# The scan ports are idle here and take the stream shares of their
# chain's clock.
array set scan_input_delay  [list clk [expr {0.40 * $clk_period}] reg_clk [expr {0.40 * $reg_clk_period}]]
array set scan_output_delay [list clk [expr {0.42 * $clk_period}] reg_clk [expr {0.42 * $reg_clk_period}]]
source $constraints/scan.sdc

# The macro clock gates need no line here. Each gate's enable register
# is timed against the gate's own clock pin, which the tree sets about
# 40 ps plus the gate's delay ahead of the registers, so the check is a
# period less that lead, the gate's setup and the uncertainty.

# exceptions, the crossings bounded by one clk period at 1 GHz
source $constraints/resets.sdc
set crossing_bound $clk_period
source $constraints/crossings.sdc
