# ------------------------------------------------------------------
# crossings.sdc   register port handshake between clk and reg_clk
# ------------------------------------------------------------------

# One clk period of the func mode bounds every crossing in both modes;
# the mode file sets it as crossing_bound. Each value below is used at
# least one receiving clock cycle after it arrives, so the bound leaves
# the synchronizers their settling time.

# ------------------------------------------------------------------
# Request, reg_clk to clk
# ------------------------------------------------------------------

set request_sync [get_pins u_regs.u_sync_req.meta*/D]

# The request level enters clk through its own two-stage synchronizer.
set_max_delay -ignore_clock_latency -to $request_sync $crossing_bound
# Synchronized level, so the hold check has no meaning.
set_false_path -hold -to $request_sync

# Write flag, address, data and repeat mark are held by the reg_clk side
# while the request is high, and the clk side loads them, and compares
# them with the last write it carried out, only after the request has
# passed its synchronizer.
set held_request [get_cells {u_regs.u_host.cross_we* u_regs.u_host.cross_addr* u_regs.u_host.cross_wdata*
                             u_regs.u_host.cross_repeat*}]
set held_request_loads [get_pins {u_regs.u_core.access_*/D u_regs.u_core.last_valid*/D}]
set_max_delay -ignore_clock_latency -from $held_request -to $held_request_loads $crossing_bound
# Held stable while read, so the hold check has no meaning.
set_false_path -hold -from $held_request -to $held_request_loads

# ------------------------------------------------------------------
# Acknowledge, clk to reg_clk
# ------------------------------------------------------------------

set acknowledge_sync [get_pins u_regs.u_sync_ack.meta*/D]

# The acknowledge level enters reg_clk through its own two-stage
# synchronizer.
set_max_delay -ignore_clock_latency -to $acknowledge_sync $crossing_bound
# Synchronized level, so the hold check has no meaning.
set_false_path -hold -to $acknowledge_sync

# The read data hold register is loaded a clk cycle before the
# acknowledge rises and is read by reg_clk only after the acknowledge
# has passed its synchronizer.
set held_read_data [get_cells u_regs.u_core.cross_rdata*]
set_max_delay -ignore_clock_latency -from $held_read_data -to [get_pins u_regs.u_host.reg_rdata*/D] $crossing_bound
# Held stable while read, so the hold check has no meaning.
set_false_path -hold -from $held_read_data -to [get_pins u_regs.u_host.reg_rdata*/D]

# ------------------------------------------------------------------
# Handshake reset, reg_clk to clk
# ------------------------------------------------------------------

set reset_seen_sync [get_pins u_sync_hold.meta*/D]

# The clk side's reset synchronizer waits for the reg_clk side's reset
# through this two-stage synchronizer.
set_max_delay -ignore_clock_latency -to $reset_seen_sync $crossing_bound
# Synchronized level, so the hold check has no meaning.
set_false_path -hold -to $reset_seen_sync
