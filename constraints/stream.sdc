# ------------------------------------------------------------------
# stream.sdc   sample stream and block strobe on clk
# ------------------------------------------------------------------

# Budgets count from the mean clock arrival at the port registers, so
# they hold for the clock tree that the layout builds.
set outside [at_mean_arrival clk]

# The mode file sets the budgets, stream_input_delay and
# stream_output_delay, in ps.

# inputs
set stream_inputs [get_ports {in_* blk_strobe}]
set_input_delay {*}$outside -max $stream_input_delay $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs

# outputs
set stream_outputs [get_ports out_*]
set_output_delay {*}$outside -max $stream_output_delay $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs
