# ------------------------------------------------------------------
# ir_network.tcl   resistive network of one supply net
# ------------------------------------------------------------------

# Reads a sign-off run's layout and writes the network of one supply as
# a SPICE list of resistors, with the layer resistances that the run's
# drop analysis used (read from its ir script).

set layout  $::env(IR_LAYOUT)
set script  $::env(IR_SCRIPT)
set net     $::env(IR_NET)
set output  $::env(IR_OUTPUT)

read_db $layout

set file [open $script]
set text [read $file]
close $file
if {![regexp {set ::so::ohms \[list ([^\]]*)\]} $text -> ohms]} {
    puts "ir_network: no layer resistances in $script"
    exit 1
}

set tech [ord::get_db_tech]
foreach {layer value} [string map {\" {}} $ohms] {
    set found [$tech findLayer $layer]
    if {$found ne "NULL" && $found ne ""} {
        $found setResistance $value
    }
}

# The writer stops with an error once the resistors are out, because no
# power is set on the instances. The list counts only if it reached the
# sinks' heading, which follows the last resistor.
catch {write_pg_spice -net $net $output} message
set file [open $output]
set text [read $file]
close $file
if {[string first "* Sinks" $text] < 0} {
    puts "ir_network: the network of $net is incomplete ($message)"
    exit 1
}
puts "ir_network: $net written to $output"
