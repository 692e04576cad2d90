# ------------------------------------------------------------------
# shift.sdc   scan shift mode, both clocks at 100 MHz
# ------------------------------------------------------------------

set constraints [file dirname [info script]]

set clk_period     10000
set reg_clk_period 10000
source $constraints/clocks.sdc

# Test mode bypasses the reset synchronizers and opens the clock gates'
# test inputs.
set_case_analysis 1 [get_ports scan_mode]
# The chains shift in this mode.
set_case_analysis 1 [get_ports scan_en]

source $constraints/electrical.sdc

# port budgets, the streams at 40% and 42% of the clk period
source /opt/signoff/sdc.tcl
set stream_input_delay  [expr {0.40 * $clk_period}]
set stream_output_delay [expr {0.42 * $clk_period}]
source $constraints/stream.sdc
source $constraints/register_port.sdc

array set scan_input_delay  {clk 4000 reg_clk 4000}
array set scan_output_delay {clk 4000 reg_clk 4000}
source $constraints/scan.sdc

# exceptions, the crossings bounded by one clk period at 1 GHz
source $constraints/resets.sdc
set crossing_bound 1000
source $constraints/crossings.sdc
