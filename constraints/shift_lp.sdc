# ------------------------------------------------------------------
# shift_lp.sdc   scan shift mode of the low-power derivative
# ------------------------------------------------------------------

# The derivative runs the base's clocks, so its shift mode is the
# base's: both clocks at 100 MHz, the streams at 40% and 42% of the clk
# period, scan at 4 ns each way and the crossings bounded by one clk
# period of the func mode (1 ns). scan_mode is high in this mode, so
# every macro clock gate is open through its test input.
source [file join [file dirname [info script]] shift.sdc]
