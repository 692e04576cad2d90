# ------------------------------------------------------------------
# move_clock_pin.tcl   layout copy with one port register reclocked
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]

read_physical
read_def $::env(MOVE_FROM)
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Register behind out_valid
# ------------------------------------------------------------------

# through the port buffer, the repeaters and the inverter
set net [[$block findBTerm out_valid] getNet]
set register [[$net getFirstOutput] getInst]
while {[$register findITerm CLK] eq "NULL"} {
    foreach iterm [$register getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
        }
    }
    set register [[$net getFirstOutput] getInst]
}
set clock_pin [$register findITerm CLK]
set leaf [$clock_pin getNet]

# ------------------------------------------------------------------
# Another leaf of the tree, one that clocks scan flip-flops
# ------------------------------------------------------------------

set other ""
foreach candidate [lsort [lmap net [$block getNets] {$net getName}]] {
    set net [$block findNet $candidate]
    if {$net eq $leaf || [$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SI] ne "NULL"} {
            set other $net
            break
        }
    }
    if {$other ne ""} {
        break
    }
}
if {$other eq ""} {
    puts "no other clock leaf found"
    exit 1
}

$clock_pin disconnect
$clock_pin connect $other
puts "[$register getName]/CLK moved from [$leaf getName] to [$other getName]"
write_def $::env(MOVE_TO)
