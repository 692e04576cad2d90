# ------------------------------------------------------------------
# synth.tcl   gatesyn synthesis of the block
# ------------------------------------------------------------------

lassign $argv top sdc out
set rtl_files [lrange $argv 3 end]
file mkdir $out

# ------------------------------------------------------------------
# Libraries, slow corner
# ------------------------------------------------------------------

# LVT first, as it sets the units
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}

# A level with another memory set names its extra masters in
# SYNTH_MACROS_EXTRA; the released levels leave it unset.
set macros {fakeram7_128x64 fakeram_256x64 fakeram_256x128 fakeram7_64x28 fakeregfile_64x64}
if {[info exists ::env(SYNTH_MACROS_EXTRA)]} {
    lappend macros {*}$::env(SYNTH_MACROS_EXTRA)
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

# Flops stay LVT, because synthesis would otherwise mix all three
# thresholds into them. DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG* *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL}

# the RTL's own clock gate
unset_dont_use ICGx1_ASAP7_75t_R

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

set_thread_count 8

# registers pair by name and polarity with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units stay apart for their cell counts. u_regs is flattened, because
# the constraints name registers inside it.
set units {u_sched u_frame u_fft u_store u_remap u_weight u_ifft u_ola}
set_keep_hierarchy css_sched css_frame css_fft css_store css_remap css_weight css_ifft css_ola

read_rtl -top $top $rtl_files

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# the func constraints with the common files inlined, as the layout
# reads them
proc inline_sdc {file {skip {}}} {
    set channel [open $file]
    set text {}
    foreach line [split [read -nonewline $channel] "\n"] {
        if {[regexp {^\s*source\s+\$constraints/(\S+)} $line -> name]} {
            if {[lsearch -exact $skip $name] < 0} {
                append text [inline_sdc [file join [file dirname $file] $name] $skip]
            }
        } else {
            append text $line "\n"
        }
    }
    close $channel
    return $text
}

set channel [open $out/$top.sdc w]
puts -nonewline $channel [inline_sdc $sdc]
close $channel

# Synthesis reads them without the reset and crossing exceptions. With
# any exception between clk and reg_clk, its layout estimate shows a
# short reg_clk path in u_regs as 170 ps late and it builds the clk
# logic about 90 ps slower. The crossings are short and meet the clk
# period as plain paths.
set channel [open $out/synthesis.sdc w]
puts -nonewline $channel [inline_sdc $sdc {resets.sdc crossings.sdc}]
close $channel
read_sdc -read_dir /opt/signoff $out/synthesis.sdc

# Each reset synchronizer's output stays one net with a driver of its
# own, so that the layout buffers it as one tree.
set_dont_touch [get_nets {srst_n hs_reg_rst_n hs_clk_rst_n}]

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# high effort meets the 1 GHz estimate, which medium misses by about 30 ps
synthesize -effort high -stages $out/stages

write_netlist -flat -paths $out/$top.v

report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types > $out/electrical.txt
report_self_check > $out/self_check.txt
report_cell_usage -flat > $out/cell_usage.txt

# ------------------------------------------------------------------
# Cells by unit
# ------------------------------------------------------------------

# Synchronizer instances are known by their first stage, meta.
set sync_prefixes {}
foreach cell [get_cells *] {
    if {[regexp {^(.*)\.meta(\[|\$|$)} [get_full_name $cell] -> prefix]} {
        lappend sync_prefixes $prefix.
    }
}

foreach group [concat $units u_regs wrappers] {
    set count($group) 0
    set area($group) 0.0
}
foreach vt {L R SL} {
    set vt_count($vt) 0
    set flop_count($vt) 0
}
set macro_count 0
set gate_count 0

foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set ref [get_property $cell ref_name]

    # group: wrapper, kept unit, or u_regs with the top's own gates
    set group u_regs
    if {[lsearch -exact $macros $ref] >= 0} {
        set group wrappers
        incr macro_count
    } elseif {[string match ICG* $ref]} {
        set group wrappers
        incr gate_count
    } else {
        foreach prefix $sync_prefixes {
            if {[string first $prefix $name] == 0} {
                set group wrappers
            }
        }
        set head [lindex [split $name /] 0]
        if {$group ne "wrappers" && [lsearch -exact $units $head] >= 0} {
            set group $head
        }
    }
    incr count($group)
    set area($group) [expr {$area($group) + [get_property $cell area]}]

    # thresholds
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $ref -> vt]} {
        incr vt_count($vt)
        if {[string match *DFF* $ref]} {
            incr flop_count($vt)
        }
    }
}

set total 0
set total_area 0.0
set channel [open $out/counts.txt w]
puts $channel [format "%-10s %8s %12s" unit cells area_um2]
foreach group [concat $units u_regs wrappers] {
    puts $channel [format "%-10s %8d %12.1f" $group $count($group) $area($group)]
    incr total $count($group)
    set total_area [expr {$total_area + $area($group)}]
}
puts $channel [format "%-10s %8d %12.1f" total $total $total_area]
puts $channel ""

set standard [expr {$vt_count(L) + $vt_count(R) + $vt_count(SL)}]
foreach vt {L R SL} {
    puts $channel [format "cells_%-3s %8d %6.1f%%   flops %d" $vt $vt_count($vt) \
        [expr {100.0 * $vt_count($vt) / $standard}] $flop_count($vt)]
}
puts $channel "macros    $macro_count"
puts $channel "clock_gates $gate_count"
puts $channel [format "worst_slack_ideal_ps %.1f" [worst_slack -max]]
close $channel
