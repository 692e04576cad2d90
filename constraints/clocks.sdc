# ------------------------------------------------------------------
# clocks.sdc   clk and reg_clk, uncertainty and derates
# ------------------------------------------------------------------

# clocks on their ports, periods from the mode file
create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

# margins
set_clock_uncertainty -setup 30 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk reg_clk}]

# derates on cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The memory macros have a typical view only, so they get twice the
# derate of the cells to cover the slow and fast corners. A level with
# another memory set names its macros before this file is read.
if {![info exists memory_macro_cells]} {
    set memory_macro_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeram_256x128
                            */fakeram7_64x28 */fakeregfile_64x64}
}
set memory_macros [get_lib_cells $memory_macro_cells]
set_timing_derate -early -cell_delay 0.90 $memory_macros
set_timing_derate -late  -cell_delay 1.10 $memory_macros
