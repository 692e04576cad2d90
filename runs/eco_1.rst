==========================================
bhangra-css ECO revision runs
==========================================

1. Runs
=======

Both runs build revision 2 from a routed base with eco/eco.tcl in its
five steps (make eco). The output bus (out_valid, out_i, out_q) moves
114.384 um west to x = 2.988 to 26.028 um on M5, in its order and at its
pitch of 0.96 um, one group gap inside the corridor's west end. Each of
its 25 nets takes two repeaters (BUFx4f_ASAP7_75t_L) in the corridor,
one 1 um inside the corridor's east end and one halfway from there to
its pin, and is routed again. The func budgets of the stream ports are
those of eco/func.sdc, 500 ps in and 550 ps out.

eco-1 started from route-3, the layout that signoff-3 judged, and timed
the base on signoff-3's parasitics. eco-2 started from a copy of the
grid-1 layout of runs/ir_drop.rst (M7 straps every 5.4 um), without
sign-off parasitics, so that the base was timed on the flow's own
extraction. The command of eco-1 was::

    make eco BUILD=/var/cache/bhangra-css/build_eco -o /var/cache/bhangra-css/build_eco/flow/final.odb

Both build folders held copies of a base that are older than the
checkout, and -o keeps make from building the base again. With 8
threads the steps pins, buffers, routed, repaired and final of eco-1
took 11, 11, 15, 11 and 18 s, and the whole target 74 s with the GDS
merge. Four full runs of eco-1, two of them from a clean eco/ folder,
and one from the routed step gave the same final DEF and netlist, byte
for byte. eco-2 took 105 s for the five steps.
Both wrote the same pin-order file, eco/bhangra_css.pins.

2. Changes
==========

The changes against each base are listed below, as the sign-off
command's frozen check counted them (--only frozen,goals).

==============================  ==========  ==========
Figure                          eco-1       eco-2
==============================  ==========  ==========
cells added                     50          50
cells removed                   0           0
cells resized                   0           0
cells moved                     0           0
cells touched, limit 1,500      50          50
nets rerouted                   75          75
router markers, antennas        0, 0        0, 0
==============================  ==========  ==========

The frozen items ports, clock_tree, logic and outline passed with 0
changes in both. The wire length of eco-1 grew from 271,658 to
274,632 um, and the corridor's density from 0.3 to 1.1%. The repair step
found nothing to mend in either run::

    after routing: 0 setup and 0 hold endpoints failing, 0 limit violations
    nothing to repair

3. Timing
=========

The stream ports' worst paths in func are compared below, in ps, from
the sign-off command's timing group. The base column of eco-1 is the
slack of signoff-3, which ran with 400 and 420 ps, less the 100 and
130 ps that the new budgets take from it.

==============================  ==========  ==========  ==========
Path                            route-3     eco-1       eco-2
==============================  ==========  ==========  ==========
output setup, SS                +266.3      +191.0      +184.0
input setup, SS                 +278.1      +278.3      +250.3
output hold, FF                 +55.2       +88.4       +88.6
input hold, FF                  +10.7       +12.0       +18.5
all paths, setup at SS          +44.0       +44.0       +28.6
all paths, hold at FF           +8.7        +8.7        +8.7
==============================  ==========  ==========  ==========

The flow's own timing, with both corners in one session, read the
output paths 26 to 38 ps worse in setup and 14 to 21 ps worse in hold.
It is listed below from build/eco/reports/base_ports.rpt and
final_ports.rpt.

==============================  ========  ========  ========  ========
Path                            eco-1     eco-1     eco-2     eco-2
                                base      revision  base      revision
==============================  ========  ========  ========  ========
output setup, SS                +240.1    +164.4    +221.6    +146.5
input setup, SS                 +275.8    +274.6    +257.4    +254.1
output hold, FF                 +34.2     +68.6     +41.0     +74.5
input hold, FF                  +15.4     +16.2     +18.2     +18.2
==============================  ========  ========  ========  ========

The worst output path of eco-1 is out_i[4]. Its register, inverter and
port buffer stand at x = 131 to 145 um, and the two repeaters add 71 ps
at SS (flow, final_ports.rpt)::

    239.0 ^ u_ola.out_i[4]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
    329.6 ^ u_ola.out_i[4]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
    389.3 v output2329/Y (BUFx4f_ASAP7_75t_L)
    423.8 v corridor_buffer6088/Y (BUFx4f_ASAP7_75t_L)
    460.2 v corridor_buffer6087/Y (BUFx4f_ASAP7_75t_L)
    469.1 v out_i[4] (out)
    164.4   slack (MET)

The timing group passed slack, clocks, electrical, sdc, constrained,
exceptions, parasitics and corners in both runs (SIGNOFF PARTIAL, 8
passed). Its lines for eco-1 included::

    output_setup/func/SS 0.19096 ns (at least 0), u_ola.out_i[4]$_SDFFE_PP0P_/QN to out_i[4]
    port_skew/func/SS/clk 0.0042809 ns (at most 0.05), ... 0 of 80 port registers over

With the port registers left in place and the nets re-buffered along
the corridor, the output paths keep at least 184 ps at SS on both bases.
Moving the registers west was therefore not tried.

4. Own check
============

eco/check_eco.py (make eco-check) compared each revision's final DEF
with its base and passed 80 items in both runs: the 13 macros, the 16
scan chains in full order (with the lengths and last flip-flops of
build/flow/reports/scan_chains.rpt), and the 51 port registers behind
in_*, blk_strobe and out_*, each with its clock leaf, chain, position and
scan-in neighbour. make eco-check-demo moved the clock pin of the
register behind out_valid to another leaf in a copy of eco-1's DEF
(eco/move_clock_pin.tcl), and the check failed on it with exit 1::

    FAIL  register  u_ola.out_valid$_SDFF_PP0_  out_valid, leaf clkbuf_leaf_258_clk, chain 0
          position 25, after u_frame.sample_pin[17]$_DFF_P_; clock leaf now clkbuf_0_u_remap__1175_
    ECO CHECK FAIL: 1 of 80 items

5. Power and drop
=================

The power group passed on both, at 108.6 mW (eco-1) and 108.7 mW
(eco-2). The ir group of eco-2 passed with 2.92% on VDD and 2.57% on VSS,
the figures of grid-1 itself, both worst at u_remap.u_slots.u_mem. On
eco-1 it ended in an error, because the power sources of
signoff/bhangra_css_eco.toml follow the M7 straps of the new grid, which
route-3 lacks::

    error drop/VDD: power.sources: ['M7', 8.48, 10.8] lies on no wire of VDD

6. Repair trial
===============

The repair step was tried once on eco-1's routed database in a scratch
folder, with the output budget at 750 ps in a copy of the constraints.
It found the 25 output paths failing, resized 99 cells (the repeaters,
port buffers and inverters among them), moved 8 of them in legalization
and routed the changes clean, and the extracted result met setup by
+7.4 ps. A first version of the step also ran hold repair without a
failing endpoint, and the router then padded 249 endpoints that met hold
with 173 buffers. Each repair now runs only where its own check fails.

7. eco-3, the final base
========================

eco-3 is ``make eco`` on the base of grid-2 (runs/ir_drop.rst), built in
build/ from the committed scripts; the base's final DEF and netlist
equal those that signoff-5 judged. With the flow's own extraction, its
port report (build/eco/reports/final_ports.rpt) read::

    outputs  SS     setup       139.0  u_ola.out_i[11]$_SDFFE_PP0P_/QN      out_i[11]
    outputs  FF     hold         75.4  u_ola.out_q[4]$_SDFFE_PP0P_/QN       out_q[4]
    inputs   SS     setup       273.4  in_q[11]                             u_frame.sample_pin[11]$_DFF_P_/D
    inputs   FF     hold         14.7  in_i[10]                             u_frame.sample_pin[22]$_DFF_P_/D

It added the same 50 repeaters, and the repair step found nothing to
mend. The whole sign-off run eco-so-1 (``signoff run
signoff/bhangra_css_eco.toml --record``) passed every check::

    PASS  frozen       4 of 4 items passed
          ports, clock_tree, logic, outline: 0 changes
          cells_added 50, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 75
    PASS  goals        6 of 6 items passed
          cells_touched | 50 (at most 1500)
    output_setup/func/SS 0.1712 ns (at least 0), u_ola.out_i[11]$_SDFFE_PP0P_/QN to out_i[11]
    drop/VDD: 1.9146 % (at most 3), drop/VSS: 1.5611 % (at most 3)
    SIGNOFF PASS bhangra_css_eco: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record

Its main figures beside the base's run signoff-5 are listed below.

==============================  ==============  ==============
Figure                          signoff-5       eco-so-1
                                (base)          (revision 2)
==============================  ==============  ==============
setup slack, func SS            +39.9 ps        +39.9 ps
hold slack, func FF             +5.9 ps         +5.9 ps
worst output port, setup SS     +262.2 ps       +171.2 ps
                                (scan_out[1])   (out_i[11])
port skew, clk SS               9.2 ps          9.2 ps
bench throughput, latency       500, 4,156      500, 4,156
drop, VDD / VSS                 1.91% / 1.56%   1.91% / 1.56%
cell area                       9,283 um2       9,289 um2
wire length                     274,124 um      277,170 um
==============================  ==============  ==============

The own checks of revision 2 (``make signoff``'s second set) passed:
scan shift through all 16 chains on the revision's netlist, the clock
check (clk registers 219.8 to 240.3 ps, port registers within 4.5 ps of
their mean), SLVT 11.0%, the floorplan check with revision 2's profile
and eco/bhangra_css.pins, the feed points, and the ECO check (80 items);
make eco-check-demo failed as before on the reclocked copy.

8. Failed and not checked
=========================

A first make eco-from-routed remade synthesis and the whole base in the
build folder, because the recursive make did not inherit -o. The base
was copied back, eco-1 was run again with the same result, and
eco-from-STEP now passes -o for the base itself.

The floorplan check of the base (flow/check_floorplan.py) fails on the
revision's DEF by design, with 4 items on the pins: the output bus lies
west of the input bus and away from flow/bhangra_css.pins. Its
utilization, macro, corridor density, scan and layer items pass.

eco-1 and eco-2 were judged by groups of the sign-off command only; the
whole run, the views and the project's own checks of revision 2 were
made on eco-3 (section 7).
