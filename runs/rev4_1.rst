==========================================
bhangra-css revision 4 runs
==========================================

1. Runs
=======

Revision 4 adds the inversion of a table half, SLOT_MODE, ACTIVE_MODE
and map version 0x03 (doc/spec.rst section 21), as an all-layer ECO on
revision 3's routed layout (doc/floorplan.rst section 19). Revision 3's
layout is that of release 1.6, rebuilt to its released DEF (b40e425e).
The runs are listed below.

=============  ==============================================================
Run            What was run
=============  ==============================================================
rev4-bench-1   sign-off lock, design and bench on the patched RTL, 16 of 16
               items (make rev4-bench); the conjugation fault caught by
               r1_tone, r2_slots and r3_switch (--only faults)
rev4-rtl-1     synthesis of the patched RTL (make rev4-synth) and its proof
               against the patched RTL (make rev4-equivalence)
rev4-1         the change derived, applied and routed (make rev4): edit
               17 s, routes 16 s, repair 15 s (nothing to repair), finish
               19 s, with 8 threads
rev4-so-1      whole sign-off run of rev4-1 (37 minutes)
rev4-so-2      whole sign-off run with --record, after two more register
               tests in the bench (tb/README.rst section 9); make rev4 from
               the new copy gave the same final DEF (2c9143d9)
rev4-own-1     the level's own checks on rev4-1, port slacks on rev4-so-2's
               extraction, all passing (section 5)
release-9a     make signoff in a clean clone of 7ed45f3 beside the lock,
               stopped after the base's sign-off run (section 6)
release-9      make signoff in a clean clone of the release commit 0a2110b
               beside the lock, all eight levels (section 6)
=============  ==============================================================

2. Method
=========

The change is not read off a second synthesis, whose structure shares
nothing with the routed netlist. The RTL patch is cut at register
boundaries instead. eco/rev4/logic.sv holds its expressions as a module
whose inputs are existing register outputs and the D nets that revision
3 gives the changed registers, and synthesis maps it alone (95 cells).
eco/rev4/derive.py binds its ports to the layout's nets, takes the eight
new registers from spare flip-flops, copies the four shared decode gates
of rotation_3[1] for the I half, and appends the ten flip-flops in use to
the clk chains. It then applies the edits to revision 3's netlist in
memory and compares every register's D input with the synthesis of the
patched RTL over 4,096 random values of the leaves::

    rotation bit 1: 4 gates copied for the I half (rebuffer1497 rebuffer1498 u_weight._2433_ u_weight._2434_)
    cells added 99, pins connected 100, nets added 123
    CHANGE PASS 10928 registers equal to the synthesis over 4096 random patterns

With the two halves' rotation bits swapped (make rev4-change-demo) it
reports CHANGE FAIL on 32 registers of ifft_data. The sign-off equiv
check then proves the routed netlist equal to the patched RTL's
synthesis register by register, and the equivalence checker proves that synthesis equal
to the patched RTL.

The first timing of the edit step, after global routing, read -297.5 ps
at SS on the mirrored source paths. That session times the touched nets
on the router's global estimate and every other net without wire
parasitics, so it is not a judgement. The same database timed on
revision 3's extraction, with the timer's own estimate on the 227
touched nets, gave +433.9 ps through eco4_source_new_3 and +688.2 ps
through the pass flag, and the routed step's extraction +32.8 ps at SS
overall. The change was judged on those two figures, and the picture
(doc/bhangra_css_rev4_change.png) shows the new cells at the registers
of u_remap and u_weight, with the longer wires on the scan additions.

3. The change in figures
========================

The figures of the change are listed below, from rev4-1 and the sign-off
run rev4-so-2.

==================================  ==============================================
Item                                rev4-1
==================================  ==============================================
cells added                         99: 16 FAx1, 35 inverters and 48 other
                                    gates, the 4 copies among them; 78 RVT,
                                    14 LVT, 7 SLVT
cells removed, resized, moved       0, 0, 0 (sign-off frozen, goal at most 1,500)
legalization                        33 new cells moved over 12 rows, at most
                                    7.3 um
spare flip-flops taken              8, one from each of c08, c09, c10, c14,
                                    c15, c32, c33, c35, 6.6 to 30.1 um from
                                    the register they work beside
spare cells given back              1 (c20's AO22x1, revision 3's bit 8 gate)
nets touched, wires taken off       227 by the ECO step; 243 rerouted by the
                                    sign-off's count
router markers, wiring faults       0, 0
nearest cluster with a free flip-   34.3 um at the worst site (limit 36 um),
flop                                all 36 clusters keeping one
clk chains                          719 to 729 flip-flops (chain 13: 720,
                                    chain 14: 729), reg_clk 122
==================================  ==============================================

The spare check with both flip-flops of five western clusters listed as
used (make rev4-checks-demo) reads::

    FAIL  distance     greatest distance 108.4 um (x plus y) at (1.1, 1.2), limit 36.0 um, to the nearest of 31 clusters with a free flip-flop

4. Before and after
===================

Revision 3's figures are those of rev3-so-1 (release 1.2 and later),
revision 4's those of rev4-so-2, the sign-off command's in the func
mode. Stream inputs and scan-input hold come from the own port query on
each level's sign-off extraction.

==================================  =================  =================
Figure                              Revision 3         Revision 4
==================================  =================  =================
setup, SS                           +42.2 ps           +42.3 ps
hold, FF                            +8.7 ps            +8.1 ps
                                                       (scan_in[11])
stream inputs, setup SS             +262.2 ps          +262.0 ps
                                    (blk_strobe)       (blk_strobe)
stream outputs, setup SS            +183.1 ps          +183.1 ps
                                    (out_q[11])        (out_q[11])
scan-input hold, FF                 +8.7 ps            +8.1 ps
                                    (scan_in[11])      (scan_in[11])
insertion delay, clk, SS            --                 215.0 to 230.9 ps
port-register skew, clk             --                 2.0 ps from the mean
macro clock pins                    --                 37.3 to 46.0 ps early
cells (final netlist)               60,340             60,439 with 99 new
wire length (sign-off)              277,045 um         279,357 um
drop VDD / VSS                      1.91% / 1.56%      1.92% / 1.56%
power, workload run                 108.75 mW          108.75 mW
registers (synthesis)               10,920             10,928
synthesis cells                     54,990             54,936
==================================  =================  =================

Hold at FF fell from +8.7 to +8.1 ps on the same path, scan_in[11] to
u_fft.g_stage[5].u_stage.g_twiddle.twiddle_count[5] through two hold
buffers, which the change does not touch. Its data arrival and capture
clock are as in revision 3 (a sign-off slack run of revision 3,
rev3_slack, gives the same stages). The scan input's delay counts from
the earliest clk register arrival, which is u_remap.s5_start[2] at
126.6 ps in revision 4 against 127.2 ps at another register in revision
3, so the launch moves 0.6 ps earlier. The project's scan-input hold
limit of +8 ps is met with 0.1 ps to spare. The own port query reads
the same figure::

    FF     scan_in_hold       8.097  scan_in[11]    u_fft.g_stage[5].u_stage.g_twiddle.twiddle_count[5]$_SDFF_PP0_/SI
    pass  scan_in_hold 8.097 ps, limit +8 ps

and the same comparison with a limit of +9 ps fails. The synthesis of
the patched RTL, which is only the reference for equivalence, has 54
fewer cells than revision 3's. The layout keeps revision 3's cells and
adds 99.

The whole sign-off run rev4-so-2 ended as below, and wrote revision 4's
17 figures to runs/signoff.csv::

    SIGNOFF PASS bhangra_css_rev4: 30 passed; not applicable: antenna, rebuilt, levels, record

Its frozen check read clock_tree, ports, pins, pin_order and outline
against revision 3's final DEF with no change, and the goal
cells_touched gave 99 of at most 1,500. Its fault check caught the
dropped conjugation in the bench (r1_tone, block 0 of the inverted tone).

5. Function
===========

The function checks of revision 4 are listed below.

======================================  ======================================
Check                                   Result
======================================  ======================================
D comparison (derive.py)                10,928 of 10,928 registers equal to
                                        the patched RTL's synthesis over
                                        4,096 random patterns
sign-off equiv (rev4-so-2)              6 of 6 items: outputs, 10,928
                                        registers' next states, clocks and
                                        resets, 1,338 macro inputs
synthesis against the patched RTL       EQUIVALENT in 32 s
(make rev4-equivalence)
sign-off rtl (rev4-so-2)                7 of 7; 1,770 of 34,180 compare
                                        points rest on 20,000 random cycles
scan shift                              SCAN PASS 16 chains, 825 shift cycles
four-state simulation                   FOURSTATE PASS on the patched RTL and
                                        its synthesis
bench and gate-level bench              16 of 16 and 24 of 24 items: 500
                                        MS/s, 4,156 cycles
mutants, coverage (rev4-so-2)           29/30 and 18/20; 99.2% of lines,
                                        99.0% of branches
======================================  ======================================


The level's own checks (rev4-own-1, make signoff's revision 4 arguments)
all passed, as listed below.

======================================  ======================================
Own check                               Result
======================================  ======================================
clock check                             clk insertion 215.0 to 230.9 ps
                                        (limit 350), port registers within
                                        2.0 ps of their mean (limit 30),
                                        macro clock pins 37.3 to 46.0 ps early
SLVT share                              10.9% of 60,439 cells (limit 25%)
floorplan, with used spares             utilization 51.75%, 13 macros as
                                        recorded, clk chains 719 to 729, no
                                        flip-flop off a chain
ECO check against revision 3            80 items: macros, port registers'
                                        leaves, chains 0 to 15 with the spares
                                        appended as the chain report gives
spare check                             27 used spares as listed, 34.3 um to
                                        the nearest cluster with a free
                                        flip-flop (limit 36 um)
feed points                             294 VDD and 252 VSS sources at their
                                        crossings
port slacks                             as in section 4, scan-input hold
                                        +8.1 ps (limit +8 ps)
make rev4-checks-demo                   each new check option fails once
======================================  ======================================

6. Release run
==============

release-9a ran make signoff in a clean clone of 7ed45f3 with an empty
build folder and an empty HOME. It rebuilt all eight levels and their
views in about 55 minutes, and the base's sign-off run gave SIGNOFF
PASS (29 passed) after 2,008 s. It was then stopped, because the
machine was shared with CI runs and the seven remaining sign-off runs
would have taken past the end of the session. The final DEFs that it
built are listed below, and the seven released levels keep release
1.6's SHA-256 sums.

=============  ==========  ===========
Level          release-9a  Release 1.6
=============  ==========  ===========
base           661b1a5e    661b1a5e
revision 2     579fecf4    579fecf4
revision 3     b40e425e    b40e425e
grade 1100     b66bdd4d    b66bdd4d
compact        ea914c25    ea914c25
low-power      906e9dcf    906e9dcf
eleven-macro   9eb153e1    9eb153e1
revision 4     2c9143d9    --
=============  ==========  ===========

Revision 4's DEF equals that of rev4-1.

release-9 then ran make signoff in a clean clone of the release commit
0a2110b beside the lock, with an empty build folder and an empty HOME,
alone on the machine. It took 255 minutes (15,305 s): about 55 minutes
to rebuild the eight levels and their views, 1,127 to 1,903 s for each
of the eight sign-off runs (1,903 s for revision 4), and then the own
checks. Every final DEF has the sum of the table above. Its verdicts
were::

    SIGNOFF PASS bhangra_css: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bhangra_css_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bhangra_css_rev3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bhangra_css_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bhangra_css_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bhangra_css_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS bhangra_css_m11: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS bhangra_css_rev4: 31 passed; not applicable: antenna, rebuilt, levels

Revision 4's run passed its record check (19 of 19 items against
rev4-so-2's record) and its faults item, and gave setup +42.279 ps at
SS, hold +8.097 ps at FF, 108.75 mW and 99 cells touched, as rev4-so-2
did. All 88 own checks passed, 13 of them revision 4's, among them
scan-input hold at +8.097 ps against the +8 ps limit. This is the
release run of release 1.7 (doc/releases.rst section 9).

7. Not checked
==============

* The routed netlist is proved equal to the patched RTL only through its
  synthesis, as in revision 3. The D comparison of derive.py is random,
  not a proof, and rests on the sign-off equiv check for the rest.
* The edit step's own timing is not a judgement (section 2), so the
  change was judged on the routed extraction.
* No scan test patterns exist for the new chain lengths.
