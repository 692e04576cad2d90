# ------------------------------------------------------------------
# func.sdc   revision 2 functional mode, wider stream budgets
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. constraints func.sdc]

# ------------------------------------------------------------------
# Stream ports on clk
# ------------------------------------------------------------------

set stream_input_delay  500
set stream_output_delay 550

# These replace the -max budgets of stream.sdc on the same clock edge
# and reference register, so that no port carries two delays.
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max $stream_input_delay  [get_ports {in_* blk_strobe}]
set_output_delay {*}$outside -max $stream_output_delay [get_ports out_*]
