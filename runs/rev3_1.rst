==========================================
bhangra-css revision 3 runs
==========================================

1. Runs
=======

Revision 3 adds STATUS.CLIP and map version 0x02 (doc/spec.rst section
16) by rewiring spare cells on revision 2's routed layout
(doc/floorplan.rst section 14). Base and revision 2 are those of release
1.1 and rebuild to the same DEFs. The runs are listed below.

=============  ==============================================================
Run            What was run
=============  ==============================================================
rev3-t1        first table: 17 spares, the bottom limit taken from
               u_ola._0772_ and u_ola._0700_, touched nets routed again
               whole on M2 to M4
rev3-t2        bottom limit built from bits 12 to 14 and the rounding carry,
               touched nets routed again whole on M2 to M4
rev3-1         the final table (20 spares, make rev3): branches onto the 16
               nets that only gain a pin, the three ties cut at 40 vias, the
               23 new and cut nets routed on M2 and M3
rev3-so-0      sign-off of rev3-1 with --only equiv, rtl, frozen, structure,
               routing, drc, lvs, slack, electrical
rev3-so-1      whole sign-off run of revision 3 with --record (27 minutes)
release-3      make signoff from a clean checkout of a5068ef, stopped after
               the own checks of revision 3 failed (section 7)
release-4      make signoff from a clean checkout of the release commit
               f6611b3 (tag v1.2): three SIGNOFF PASS and 31 own checks
               passing (section 7)
=============  ==============================================================

make rev3 takes about a minute and a half after synthesis: the net check
13 s, the freeze 20 s, the routes 9 s and the final session 13 s, with
8 threads, and the GDS merge.

2. Cause and fix
================

The first table (rev3-t1) read u_ola._0772_ as "sum_valid low, or I
below -2,048". Its cone is in fact the sign of the rounded sum, which the
sat12 logic uses for bit 11, so CLIP would have been set by every
negative sample from -1 to -2,048. The routed netlist's proof against
the RTL ended with no answer (exit 2), and the independent review of the
change found the fault by evaluating the set logic for every value of
sum_i. No net of the layout carries the bottom limit, so the final table
builds it from bits 12 to 14 of sum_i and sum_q and the rounding carry
(u_ola._0758_, u_ola._0686_), in two NOR2, an OAI22 and an INV. The net
check (make check-nets) now evaluates every tapped net's cone for every
value of its leaves against a function written from the RTL. On the
first table it fails::

    FAIL  u_ola._0772_   sum_valid low, or I below -2048: 16 leaves, 65536 patterns, 4096 differ

and make check-nets-demo keeps that failure in view.

rev3-t2 routed the 41 touched nets again whole. Their old wires reached
M4, so the GDS differed from revision 2 on six layers (V1, M2, V2, M3,
V3, M4). A trial with the router held to M3 showed that the new routes
fit on M2 and M3 (0 markers). In rev3-1 the nets that only gain a pin
keep their wires and get a branch, and the ties, which only lose pins,
keep theirs too and lose the vias onto the inputs taken into use. The
first version of that cut left 11 dead ends on the ties, which the
finish step's wiring trace reported; the splice now removes the wire
pieces that lead only to a cut via. The mask list then fell to four
layers. One branch (u_ola._0758_) left 3 end-of-line markers against
u_ola._0238_'s wire at its nearest pin, u_ola._1504_/B3, and joins at the
net's driver instead.

The first RTL patch reset u_ola.out_clip, and an intermediate table did
not, which the sign-off's equiv check would have failed. The review
noted that without the reset a one-edge reset (scan_mode bypass, or a
runt pulse that resets one synchronizer stage only) could leave CLIP
set. The final patch keeps the reset, and the table gates the set with
the clk-side reset through a NAND2 on net2231.

3. The change in figures
========================

The ECO table's cells, nets and layers are listed below, from rev3-1.

==================================  ==============================================
Item                                rev3-1
==================================  ==============================================
spare cells used                    20 of 720: c34 9 (SDFHx1, AO22x1, AOI21x1,
                                    OAI22x1, NOR2x1 x2, NAND2x1, INVx1, BUFx4f),
                                    c30 6 (SDFHx1, AO22x1, AOI21x1, OAI21x1,
                                    INVx1 x2), c20 5 (AO22x1, NOR2x1, NAND2x1 x2,
                                    INVx1)
pins of other cells moved           3 (cross_rdata[4]/D, cross_rdata[9]/D,
                                    _1825_/C)
nets touched                        42: 20 new, 16 with a branch, 3 ties cut,
                                    3 cut nets routed again
vias cut, stubs removed             40 vias, 11 wire pieces (ties)
new wire                            212.8 um on M2, 236.9 um on M3
router markers                      0 on the routed nets, 0 in the spliced layout
wiring faults, antennas             0, 0
cells added, removed, resized,      0, 0, 0, 0 (sign-off frozen)
moved
GDS layers changed (mask list)      V1, M2, V2, M3; every other layer, M1 and
                                    the front end included, the same
==================================  ==============================================

The mask list (make masks-rev3, 9 min) read every GDS layer of both
revisions and reported::

    MASK LIST PASS 4 layers changed: M2 drawing 20/0, V1 drawing 21/0, V2 drawing 25/0, M3 drawing 30/0

4. Before and after
===================

Revision 2's figures are those of eco-so-2 (release 1.1), revision 3's
those of rev3-so-1, the sign-off command's at SS and FF in the func mode
(rev3-so-0 gave the same slacks).
The worst slack through the touched nets comes from the final session's
report (build/rev3/reports/final_touched.rpt).

==================================  =================  =================
Figure                              Revision 2         Revision 3
==================================  =================  =================
setup, SS                           +42.2 ps           +42.2 ps
hold, FF                            +8.7 ps            +8.7 ps
stream inputs, setup SS             +262.6 ps          +262.2 ps
                                    (blk_strobe)       (blk_strobe)
stream outputs, setup SS            +182.7 ps          +183.1 ps
                                    (out_q[11])        (out_q[11])
u_ola.out_clip D, setup SS / hold   --                 +277.7 ps / +38.2 ps
FF
sticky[4] D, setup SS / hold FF     --                 +490.9 ps / +24.8 ps
cross_rdata[4], [8], [9] D, setup   +468.8, +488.5,    +408.3, +412.1,
SS                                  +426.3 ps          +348.4 ps
worst through a touched net (flow)  --                 setup +247.2 ps SS
                                                       (u_ola._0686_), hold
                                                       +23.9 ps FF
                                                       (u_ola._0239_)
wire length (sign-off)              276,601 um         277,045 um
wire on M2 / M3 / M4 (sign-off)     52,134 / 91,330 /  52,344 / 91,563 /
                                    52,238 um          52,238 um
nets rerouted (sign-off frozen)     --                 42
cells (final netlist)               60,340             60,340
drop VDD / VSS                      1.91% / 1.56%      1.91% / 1.56%
power                               108.74 mW          108.75 mW
==================================  =================  =================

The whole sign-off run rev3-so-1 ended as below, and wrote revision 3's
17 figures to runs/signoff.csv::

    SIGNOFF PASS bhangra_css_rev3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its frozen check read 18 items against revision 2's final DEF, all with
no change: base_layers, clock_tree, ports, pins, pin_order, outline, and
the wires, vias and fill of V3 and M4 to M9. Its figures are cells
added, removed, resized and moved 0, and nets_rerouted 42. The DRC deck
ran on 69 of the die's 345 windows, as for the other revisions.

5. Function
===========

The function checks of revision 3 are listed below.

======================================  ======================================
Check                                   Result
======================================  ======================================
net check, 19 tapped nets (make         pass, every cone evaluated for every
check-nets)                             value of its leaves
sign-off equiv (rev3-so-1)              pass, 6 of 6 items: routed netlist
                                        equal to the synthesis of the patched
                                        RTL, register by register
sign-off rtl (rev3-so-1)                pass, 7 of 7 items; 1,770 of 34,156
                                        compare points rest on 20,000 random
                                        cycles
synthesis of the patched RTL against    EQUIVALENT in 29 s
the RTL (make equivalence)
routed netlist against the patched      no answer (exit 2) in every form
RTL, direct search (make                tried, tools/README.rst section 6
equivalence-layout)
scan shift                              SCAN PASS 16 chains, 816 shift cycles
four-state simulation                   FOURSTATE PASS on the patched RTL and
                                        its synthesis (ID 0x4353020A, CLIP 0
                                        after reset)
bench and gate-level bench (rev3-so-1)  16 of 16 and 24 of 24 items: 500
                                        MS/s, 4,156 cycles, on the RTL, the
                                        synthesis and the final netlist
mutants, coverage (rev3-so-1)           29/30 and 18/20 caught; 99.2% of
                                        lines, 98.9% of branches
======================================  ======================================

6. Not checked
==============

* The routed netlist is proved equal to the patched RTL only through the
  synthesis netlist (the equivalence tool, then sign-off equiv). The
  tool's direct search ends with no answer. No open tool was tried in
  its place: the patched RTL, read into Yosys, elaborates to 76
  multiplier cells, which a SAT-based search would have to match against
  the synthesis's differently built ones with no shared structure.
* The two flip-flops taken into use and the gates in front of them are on
  no scan chain, so scan does not test them (doc/floorplan.rst section
  14.3).
* The net check proves each tapped net alone. The combined set logic is
  proved only by the equivalence checks above.
* The sign-off DRC deck judged 69 of 345 windows, so not every piece of
  the new wiring was under it. The router's check of the whole spliced
  layout found 0 markers, and LVS traced every wire.
* The bench cannot see the exact clk edge on which CLIP is set, and does
  not assert rst_n in the cycle of a saturated sample (tb/README.rst
  section 8.5).
* The branch and cut method was seen on this one change. The markers
  between a branch and its own net in the scratch layout are set aside by
  name; the check of the spliced layout is the one that counts.

7. Release runs
===============

release-3 ran ``make signoff`` in a clean checkout of commit a5068ef. It
rebuilt the three revisions to the same final DEFs, byte for byte, as
the development build, and the three sign-off runs ended as below::

    SIGNOFF PASS bhangra_css: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bhangra_css_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bhangra_css_rev3: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check of the base and revision 2 passed (19), and of revision
3 scan_shift, four_state, clock_insertion, port_skew, macro_clock_offset,
slvt_share, floorplan and feed_points. The own checks of revision 3 were
then given RTL_FILES set to the patched copy, for the equivalence proof.
The base's synthesis depends on RTL_FILES, so make synthesized the base
from the patched RTL and rebuilt base and revision 2 from it, and the
net check refused the new netlist::

    FAIL  u_ola._0759_   30 leaves, more than 22
    net check: 19 nets, 15 failed

so spares_rev3, eco_check_rev3, equivalence_rev3 and masks_rev3 failed,
and the run was stopped. Commit f6611b3 passes the patched RTL to the
proof in a make variable of its own (tools/README.rst section 6), which
nothing else depends on, and is the release
commit (tag v1.2). release-4 is ``make signoff`` in a clean checkout of
it.

A first start of release-4 was cut off when its machine was shut down,
and its results were lost with the machine. release-4 was then run in
full: ``make signoff`` in a clean checkout of f6611b3 (tag v1.2), in 59
minutes (3,553 s; the three sign-off runs took 959 s, 912 s and 952 s).
It ended with exit 0 and the three verdicts below::

    SIGNOFF PASS bhangra_css: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bhangra_css_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bhangra_css_rev3: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each run's record check passed (18, 19 and 19 items), so its figures
equal those in runs/signoff.csv. Setup at SS was +42.2 ps in all three,
and hold at FF +8.8, +8.7 and +8.7 ps. All 31 own checks passed::

    base        scan_shift, four_state, clock_insertion, port_skew,
                macro_clock_offset, slvt_share, floorplan, feed_points,
                spares
    revision 2  the same but four_state, and eco_check, equivalence
                (routed netlist against the RTL, EQUIVALENT)
    revision 3  the same as revision 2 and four_state, with spares
                against the ECO table, equivalence (synthesis of the
                patched RTL against it, EQUIVALENT) and masks
                (MASK LIST PASS 4 layers changed: M2, V1, V2, M3)

The three final DEFs of release-4 are the same, byte for byte, as those
of a second build of the layouts in another checkout (commit e3c1862,
which changes only documents; 252 s). The DEFs of the base and revision
2 are also the same as those of a build from a clean checkout of release
1.1's commit 83ef5e8 (188 s). Their SHA-256 sums, for later
comparisons::

    base        661b1a5e16e4bf2a0f37c4fe3d9814bfd24c8c6dcd662383a30061985ef30348
    revision 2  579fecf4d1307e26549ea4393bc9f0413f9fd45b8112bf8d45cbcf3fb4d185fc
    revision 3  b40e425e758a62641474615c12bdf020941de2e9044c888dd97e89efbf4c0613
