# ------------------------------------------------------------------
# stage_power_netlist.tcl   netlist of a stage database for simulation
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set stage_db $::env(STAGE_DB)
set netlist  $::env(STAGE_NETLIST)

if {![file exists $stage_db]} {
    puts "FLOW FAIL: $stage_db is missing"
    exit 1
}
read_db $stage_db

# fill and decap cells carry no signal
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        foreach pattern $FILL_CELLS {
            if {[string match $pattern [$master getName]]} {
                lappend fill_masters [$master getName]
            }
        }
    }
}
write_verilog -remove_cells $fill_masters $netlist
