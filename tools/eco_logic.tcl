# ------------------------------------------------------------------
# eco_logic.tcl   gatesyn mapping of a revision's added logic
# ------------------------------------------------------------------

lassign $argv top out
set rtl_files [lrange $argv 2 end]
file mkdir $out

# libraries and cells as in the block's synthesis
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG* *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL}
set_thread_count 4

read_rtl -top $top $rtl_files

# The logic sits between registers of the 1 GHz clock, and gets about
# half the period, since the paths it joins already use the rest.
set channel [open $out/logic.sdc w]
puts $channel "create_clock -name clk -period 1000"
puts $channel "set_input_delay 300 -clock clk \[all_inputs\]"
puts $channel "set_output_delay 200 -clock clk \[all_outputs\]"
close $channel
read_sdc $out/logic.sdc

synthesize -effort high
write_netlist -flat $out/$top.v
report_cell_usage -flat > $out/cell_usage.txt
report_checks -path_count 5 > $out/paths.txt
