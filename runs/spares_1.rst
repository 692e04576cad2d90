==========================================
bhangra-css spare-cell runs
==========================================

1. Runs
=======

Release 1.1 adds the spare-cell clusters of doc/floorplan.rst section 13
to the base and closes both revisions again on it. The runs are listed
below. RTL, synthesis netlist, outline, pins, macros, grid, constraints
and the ECO script are those of release 1.0.

=============  ==============================================================
Run            What was run
=============  ==============================================================
spares-1       the base from floorplan to GDS with the clusters (make views,
               8 threads, 3 minutes for the stages)
spares-so-1    whole sign-off run of the base with --record
eco-4          revision 2 by make eco on the spares-1 base, unchanged script
eco-so-2       whole sign-off run of revision 2 with --record
release-2      make signoff from a clean checkout of the release commit
               83ef5e8
=============  ==============================================================

The stages of spares-1 gave the same final DEF, byte for byte, in a
scratch build and in build/. The placement stage reports the clusters as
follows::

    spares: 36 clusters, 720 cells, 90.3 um2, cluster 4.644 um wide

Its repair then warns that the 36 cluster ties keep all their loads,
because dont_touch holds them, as planned (tools/README.rst section 5
quotes the line). The placement repair added the same 21 buffers and
removed the same 4 tie cells as in grid-2.

2. Function
===========

The function checks on both revisions' layouts are listed below.

======================================  ======================================
Check                                   Result
======================================  ======================================
sign-off equiv, both revisions          pass, final netlist equal to the
(spares-so-1, eco-so-2)                 synthesis netlist
sign-off rtl, both revisions            pass; 1,770 of 34,150 compare points
                                        rest on 20,000 random cycles
sign-off structure, both revisions      pass, 6 of 6 items, with no entry for
                                        the spare cells
routed netlist against the RTL, base    EQUIVALENT in 49 s (make
                                        equivalence-layout on spares-1)
routed netlist against the RTL, rev. 2  EQUIVALENT in 53 s (eco-4)
scan shift, base and revision 2         SCAN PASS 16 chains, 816 shift
                                        cycles, lengths 719 to 720 and 122
four-state simulation                   FOURSTATE PASS on the RTL and the
                                        synthesis netlist
bench, both revisions                   500 MS/s, 4,156 cycles
gate-level bench, both revisions        pass on the synthesis and the final
                                        netlist
======================================  ======================================

The structure check reports no constant output, unread input or
undriven net for the spare cells. Their outputs drive no net, and every
input is driven by its cluster's tie, so the check needs no entry, as
the sign-off command's own help on spare cells says.

3. Before and after
===================

The figures of release 1.0 (signoff-5 on grid-2, and eco-so-1 on eco-3)
are listed below beside those of release 1.1 (spares-so-1 on spares-1,
and eco-so-2 on eco-4). Timing, power, drop, utilization, cells and wire
length are the sign-off command's, in the func mode for timing. The port
registers' spread from their mean and the insertion delay are the own
clock check's (make own-checks), and the overflow is that of the flow's
global routing at its end.

==============================  ===========  ===========  ===========  ===========
Figure                          Base 1.0     Base 1.1     Rev. 2 1.0   Rev. 2 1.1
==============================  ===========  ===========  ===========  ===========
run                             signoff-5    spares-so-1  eco-so-1     eco-so-2
setup slack, SS                 +39.9 ps     +42.2 ps     +39.9 ps     +42.2 ps
hold slack, FF                  +5.9 ps      +8.8 ps      +5.9 ps      +8.7 ps
worst stream input, SS          +376.8 ps    +362.9 ps    +276.6 ps    +262.6 ps
worst stream output, SS         +374.6 ps    +387.4 ps    +171.2 ps    +182.7 ps
port skew, clk SS (sign-off)    9.2 ps       5.0 ps       9.2 ps       5.0 ps
port registers from their mean  4.6 ps       2.0 ps       4.5 ps       1.9 ps
insertion, clk registers        219.8-240.3  214.7-230.7  219.8-240.3  214.7-230.7
                                ps           ps           ps           ps
IR drop, VDD / VSS              1.91 / 1.56  1.91 / 1.56  1.91 / 1.56  1.91 / 1.56
                                %            %            %            %
power (workload)                108.6 mW     108.7 mW     108.6 mW     108.7 mW
utilization                     51.43%       51.70%       51.45%       51.72%
cells of the final netlist      59,663       60,290       59,713       60,340
wire length                     274,124 um   273,562 um   277,173 um   276,601 um
overflow, global routing        1 track      5 tracks     --           --
cells touched by the ECO        --           --           50           50
==============================  ===========  ===========  ===========  ===========

The port registers' spread and the insertion delay are those of clk
(reg_clk's port registers stay within 1.3 ps of their mean). The own
clock check now counts 10,866 clk register pins against 10,794, the 72
spare flip-flops included. Utilization is sign-off's figure, which the
own floorplan check gives as well (51.43% and 51.70% for the base).

The worst setup path moved from the IFFT's fourth rotator
(u_ifft.u_rotate_4) to the multiplier of the FFT's stage 7
(u_fft.g_stage[7]), both from the twiddle register to a product
register. The worst hold path at FF is a shift path into an SI pin of
u_fft stage 4 in both, from scan_in[8] in release 1.0 and from the
chain's previous flip-flop in release 1.1. The drop lies at the slot
table as before. The workload power rose by 0.1 mW, which holds the
leakage of the spare cells and the clocks of their 72 flip-flops. The
five tracks of overflow at the end of global routing (one in grid-2)
were routed clean by the detailed router, with no marker.

The sign-off lines of the two runs::

    SIGNOFF PASS bhangra_css: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    SIGNOFF PASS bhangra_css_eco: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record

The record check is N/A in both, because both ran with --record and
wrote runs/signoff.csv (16 and 17 figures). Both drop items::

    drop/VDD: 1.9149 % (at most 3), 12.1 mV at u_remap.u_slots.u_mem
    drop/VSS: 1.561 % (at most 3), 9.83 mV at u_remap.u_slots.u_mem

4. Revision 2
=============

eco-4 ran make eco on the new base with eco/eco.tcl unchanged, since no
report gave a reason to change it. Its steps took 14, 14, 17, 12 and
17 s. The repair step found nothing to mend.

The sign-off command's frozen check against the new base and the goal
on touched cells (eco-so-2)::

    ports       0 changes
    clock_tree  0 changes
    logic       0 changes
    outline     0 changes
    cells_touched  50 (at most 1500)

The 50 cells are the planned repeaters (50 added, 0 removed, resized or
moved; 75 nets rerouted), as in eco-3. The own ECO check passed its 80
items (ECO CHECK PASS: 80 items), and the spare check passed on the
revision's layout, whose clusters are those of the base. None of the
repeaters' places meets a cluster, since the band of section 12.2 of
doc/floorplan.rst runs below y = 8.0 um and the lowest cluster stands at
y = 11.88 um.

5. release-2, make signoff from a clean checkout
================================================

``make signoff`` was run once in a fresh clone of the release commit
83ef5e8 (tag v1.1), beside the project's folder, with an empty build
folder. In 3,453 s (58 minutes) it rebuilt synthesis, the base to GDS,
revision 2 with ``make eco``, the views of both revisions with their
spare lists (720 cells each), ran the whole sign-off command on both
configurations, and then the own checks of each revision. Its summary::

    pass  scan_shift  four_state  clock_insertion  port_skew
    pass  macro_clock_offset  slvt_share  floorplan  feed_points  spares
    pass  scan_shift_rev2  clock_insertion_rev2  port_skew_rev2
    pass  macro_clock_offset_rev2  slvt_share_rev2  floorplan_rev2
    pass  feed_points_rev2  spares_rev2  eco_check_rev2  equivalence_rev2
    SIGNOFF PASS bhangra_css: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS bhangra_css_eco: 30 passed; not applicable: antenna,
    rebuilt, levels, faults

The lock check passed in the clone, and the record check passed on both
(18 and 19 figures within 2% of runs/signoff.csv). The final DEFs of
both revisions equal those of spares-1 and eco-4 byte for byte, so the
layouts rebuild exactly from the committed files. The own checks gave
the figures of section 3 again (insertion 214.7 to 230.7 ps, port
registers within 2.0 ps of their mean, greatest distance 34.3 um,
spare area 0.97%).

CI (.ci/run on a clean clone of 83ef5e8, empty HOME) passed in 795 s,
with the spare check on the placed layout and its demonstration, which
failed as it must::

    FAIL  inputs       1 spare inputs on no net ['spare_c07_nand2x1_0/A']
    spare check: 1 failed
    check exit 1 with spare_c07_nand2x1_0 A left floating

6. Failed and not checked
=========================

A first build in a scratch folder failed twice in the placement stage
(tools/README.rst section 5). The database names the status of a fixed
cell FIRM, not FIXED, and a tie net that is already marked dont_touch
takes no further connection, so the nets are now marked after their
cluster is built.
A picture of the clusters with OpenROAD's selection could not be drawn
without a display (its select command needs the GUI, and the GUI's
save_image failed offscreen), so doc/bhangra_css_spares.png is drawn by
flow/spare_map.py from the final DEF.

Not checked: no metal-only change was tried with the spare cells, so
their reach is judged by the greatest distance alone (34.3 um, x plus y),
not by the timing of a real patch. The spare flip-flops' clock power is
inside the sign-off power figure but was not separated. The spare cells
are not tested by the scan patterns, since they are on no chain.
