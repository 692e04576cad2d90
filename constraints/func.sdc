# ------------------------------------------------------------------
# func.sdc   functional mode, clk at 1 GHz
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

# port budgets, the streams at 40% and 42% of the clk period
source /opt/signoff/sdc.tcl
set stream_input_delay  [expr {0.40 * $clk_period}]
set stream_output_delay [expr {0.42 * $clk_period}]
source $constraints/stream.sdc
source $constraints/register_port.sdc

# The scan ports are idle here and take the stream shares of their
# chain's clock.
array set scan_input_delay  [list clk [expr {0.40 * $clk_period}] reg_clk [expr {0.40 * $reg_clk_period}]]
array set scan_output_delay [list clk [expr {0.42 * $clk_period}] reg_clk [expr {0.42 * $reg_clk_period}]]
source $constraints/scan.sdc

# exceptions, the crossings bounded by one clk period at 1 GHz
source $constraints/resets.sdc
set crossing_bound 1000
source $constraints/crossings.sdc
