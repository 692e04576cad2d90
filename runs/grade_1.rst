==========================================
bhangra-css speed grade 1100, first layout
==========================================

1. Runs
=======

The speed grade 1100 is revision 3's function laid out afresh with clk at
909 ps (doc/spec.rst section 17, doc/floorplan.rst section 15). Its
netlist is a new synthesis of revision 3's patched RTL at 909 ps, and its
layout runs the base's stages with the grade's constraints and settings
in build/grade. The runs are listed below.

===========  ===================================================================
Run          What was run
===========  ===================================================================
grade-1      make grade-synth and make grade-final at commit c64af42
             (synthesis 37 s, layout 125 s on 8 threads), then make
             grade-gds, make views-grade and make grade-own-checks
grade-so-1   signoff run signoff/bhangra_css_1100.toml on grade-1 (897 s)
grade-so-2   the same run with --record, which wrote the grade's rows of
             runs/signoff.csv
release-5    make signoff in a clean checkout of the release commit 0bb37c1
             (tag v1.3), which rebuilds and judges all four levels
             (4,734 s)
layouts-6    make final eco rev3 in a clean clone of commit 588ea23, which
             carries the grade's changes to constraints/, flow/ and tools/
             (4 threads, 362 s), then make grade-gds in the same clone
             (277 s)
===========  ===================================================================

Every stage ran once. No setting was tried and dropped, and the RTL was
not changed, so this record has one attempt only.

2. Synthesis
============

Synthesis at 909 ps kept the settings of the base (LVT first, flops held
to LVT), but of the two builds that the script asks for, the tool kept
the one of effort 2, which it rated 11.5% better than that of effort 3,
where the base kept effort 3. Its counts are compared below with the synthesis
of the same patched RTL at 1 GHz (make rev3-synth, from release-5's
build) and with the base's synthesis of rtl/ at 1 GHz (make synth).
Each netlist holds the 13 macros. The cell and area rows say whether
they count them, and the unit counts and Vt shares are of the standard
cells alone.

===================================  ====================  ====================  =====================
Figure                               Base synthesis        Revision 3 synthesis  Grade synthesis
                                     (rtl/), 1 GHz         (patched RTL), 1 GHz  (patched RTL), 909 ps
===================================  ====================  ====================  =====================
cells, macros included               54,874                55,003                56,807
cells, macros excluded               54,861                54,990                56,794
registers                            10,918                10,920                10,920
area, macros included                14,850.3 um2          14,868.3 um2          15,012.2 um2
u_fft, u_ifft cells, no macros       21,619, 24,539        21,672, 24,636        22,512, 25,504
LVT / RVT / SLVT of std. cells (%)   39.1 / 49.7 / 11.2    42.6 / 46.3 / 11.1    35.9 / 55.0 / 9.1
estimate of layout                   met, 4 ps             met, 1 ps             missed by 245 ps
===================================  ====================  ====================  =====================

Both syntheses of the patched RTL hold two registers more than the
base's, u_ola.out_clip and u_regs.u_core.sticky[4]. Revision 3 took them
from spare flip-flops, and the grade synthesizes them. Synthesis's
estimate of the layout was 245 ps short, and its ideal-clock report put
the worst path on the reset net srst_n (115 loads from one AO22), which
the layout buffers. Layout timing decides (section 3).

3. Placement and routing
========================

The placed design was judged before the clock tree. The placed WNS at SS,
with ideal clocks and placement parasitics, was -30.4 ps (3.3% of the
period, TNS -270.8 ps), inside the 5% (45 ps) that the plan allows
before routing. At 1 GHz the base had -6.6 ps at the same point. The
worst placed paths are listed below, from
build/grade/flow/reports/placed_summary.rpt.

::

    slack_ps   startpoint                                        endpoint
    -30.4      u_fft.g_stage[7].u_stage.count[3]$_SDFF_PP0_/QN   u_fft.g_stage[7].u_stage.stage_out[30]$_DFF_P_/D
    -18.2      u_ifft.position_m3[1]$_SDFF_PP0_/QN               u_ifft.u_rotate_3.u_twiddle.address[5]$_DFF_P_/D
    -15.8      u_fft.g_stage[7].u_stage.g_twiddle.u_twiddle.c[2]$_DFF_P_/QN u_fft.g_stage[7].u_stage.g_twiddle.u_cmul.im_c_low[22]$_DFF_P_/D
    -15.3      u_fft.g_stage[7].u_stage.g_twiddle.u_twiddle.c[2]$_DFF_P_/QN u_fft.g_stage[7].u_stage.g_twiddle.u_cmul.im_c_low[23]$_DFF_P_/D
    -14.9      u_ifft.u_rotate_3.u_twiddle.c[3]$_DFF_P_/QN       u_ifft.u_rotate_3.u_cmul.re_c_low[22]$_DFF_P_/D

Eight of the ten worst placed paths run from a twiddle register into the
first product registers, as at 1 GHz, and the other two into the stage 7
output and a rotator's twiddle address. The setup repair after the clock
tree and on the global routes, which is the base's, brought every one of
them above zero.

Global routing found 1,848 tracks of overflow on its first routes and 9
after its main passes. One extra iteration removed them, and its final
report gave 0 overflow on every layer, in both the first routing and the
incremental routing after repair. The tightest area, at (84.4, 130.0) um
near the north edge, was 79% of what detailed routing can fill.
Detailed routing ended with 0 router markers, 0 antenna violations and 0
wiring faults. The ECO stage found nothing to repair at either corner and
passed the routed layout on unchanged.

The flow's own timing of the final layout (final_summary.rpt) was +24.1
ps setup at SS and +9.0 ps hold at FF.

4. Sign-off
===========

grade-so-1 ended with every check passed but one, record, which failed
because runs/signoff.csv had no row for the grade yet::

    SIGNOFF FAIL bhangra_css_1100 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

grade-so-2 wrote the grade's 16 rows of runs/signoff.csv with --record
and ended with::

    SIGNOFF PASS bhangra_css_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal grade-so-1's. They are compared below with revision
3's at 1 GHz (rev3-so-1). Both are the sign-off command's, in the func
mode.

==============================  ============================  ============================
Figure                          Revision 3, 1 GHz             Grade, 909 ps
==============================  ============================  ============================
setup, SS                       +42.2 ps                      +30.6 ps (u_fft stage 1
                                                              twiddle s[4] to
                                                              cmul.re_s_low[22])
hold, FF                        +8.7 ps                       +8.3 ps (reg_wdata[30])
stream inputs, setup SS         +262.2 ps (blk_strobe)        +162.8 ps (in_q[7])
stream outputs, setup SS        +183.1 ps (out_q[11])         +107.5 ps (out_q[5])
clock latency, SS               --                            226.6 ps (mean)
port skew, clk                  --                            3.9 ps (limit 45.5 ps)
drop, VDD / VSS                 1.91% / 1.56%                 2.10% / 1.71% (13.2 and
                                                              10.8 mV, at the slot table)
power, SS                       108.75 mW                     120.02 mW
standard-cell area              9,376 um2                     9,608 um2
placed cells                    --                            63,153
utilization (own check)         51.72%                        52.44%
wire length                     277,045 um                    282,133 um
bench                           500.0 MS/s, 4,156 cycles      550.1 MS/s, 4,156 cycles
coverage, lines / branches      958/966, 457/462              958/966, 457/462
mutants, all / control          29/30, 18/20                  29/30, 18/20
gate simulation                 24/24                         24/24
DRC                             0                             0
==============================  ============================  ============================

The die goals held: 228.96 x 143.10 um, 32,764 um2, aspect 1.60. The
drop is the highest on both rails at the slot table, u_remap.u_slots, as
at 1 GHz, with the macro powers scaled by 1.1.

5. Own checks
=============

make grade-own-checks ran the base's own checks on the grade's layout,
with the two proofs against the patched RTL. Every check passed. The main lines are listed below.

==================  ============================================================
Check               Result
==================  ============================================================
scan_shift          SCAN PASS 16 chains, 816 shift cycles; clk chains of 719
                    and 720 flip-flops, chain 15 of 122; out_clip and
                    sticky[4] on clk chains
four_state          FOURSTATE PASS on the patched RTL and on the grade's
                    synthesis netlist (revision 3's bench, ID 0x4353_020A)
clock_insertion     clk registers 222.5 to 238.1 ps, macros latest 194.7 ps,
                    limit 350 ps
port_skew           clk port registers: 56, farthest 2.1 ps from their mean
                    (u_ola.out_q[11]), limit 30 ps
macro_clock_offset  17 macro clock pins 32.3 to 45.5 ps early, planned 40 +-
                    20 ps
slvt_share          SLVT 9,035 of 63,153 cells, 14.3%, limit 25%
floorplan           utilization 52.44%; macros as recorded; every pin at
                    revision 2's place and in its order; corridor density
                    under 50%; 16 chains
feed_points         VDD 294 and VSS 252 sources, one at each crossing
spares              36 clusters of 20 cells, greatest distance 34.3 um
synthesis_proof     the grade's synthesis proved equal to the patched RTL,
                    EQUIVALENT, exit 0 after 20 s
equivalence         the grade's routed netlist, with its chains, clock tree
                    and repair buffers, proved equal to the patched RTL
                    with scan_en at 0, EQUIVALENT, exit 0 after 22 s
==================  ============================================================

The means 2 to 5 of the timing plan (doc/floorplan.rst section 15.3) were
not needed. The SLVT share rose from 9.1% in synthesis to 14.3% through
the repair after the clock tree, with no setting of the grade's own.

6. Layouts of the other levels
==============================

The grade's changes to constraints/ (stream budgets and crossing bound
set by each mode file), flow/ (a level's own settings file, the output
bus placed by the floorplan) and tools/ keep the base, revision 2 and
revision 3 as released. layouts-6 rebuilt the three in a clean clone of
commit 588ea23, and their final DEFs have the SHA-256 sums of release
1.2 (runs/rev3_1.rst section 7)::

    661b1a5e16e4bf2a0f37c4fe3d9814bfd24c8c6dcd662383a30061985ef30348  build/flow/final.def
    579fecf4d1307e26549ea4393bc9f0413f9fd45b8112bf8d45cbcf3fb4d185fc  build/eco/final.def
    b40e425e758a62641474615c12bdf020941de2e9044c888dd97e89efbf4c0613  build/rev3/final.def

The grade's synthesis netlist and final DEF from the same clone equal
those of grade-1 byte for byte::

    d9a172565dde368af096c8995a1ed95ddcc01a9aeaa4c5363d5b2b18d097a045  build/grade/synth/bhangra_css.v
    b66bdd4d1d58f0634e978bce33b3f944bf872cc5369257f30bdda749e3d2c587  build/grade/flow/final.def

7. Release
==========

release-5 ran ``make signoff`` in a clean checkout of commit 0bb37c1
(tag v1.3). It rebuilt the four levels from synthesis, wrote their views,
ran the sign-off command on each configuration and then the own checks of
each, and exited 0 after 4,734 s. The sign-off runs took 816, 927, 908
and 1,026 s and ended as below::

    SIGNOFF PASS bhangra_css: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bhangra_css_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS bhangra_css_rev3: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS bhangra_css_1100: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every record check passed against runs/signoff.csv, and the grade's
figures equal grade-so-2's. All 42 own checks passed: 9 for the base, 10
for revision 2, 12 for revision 3 and 11 for the grade. The final DEFs
have the sums of section 6, so the base, revision 2 and revision 3 are
byte for byte those of release 1.2.

The checkout stood in a folder with no lock beside it, so the lock check
was not applicable in release-5. In a second clean checkout of 0bb37c1
beside the lock, ``signoff run CONFIG --only lock`` passed for all four
configurations (3, 2, 2 and 3 items).

8. Not run or open
==================

* The four-state bench runs at its own fixed clock of 1 ns on the grade's
  synthesis netlist, without delays, as for revision 3. The sign-off
  command's gate simulation runs the bench at 909 ps on the synthesis and
  final netlists.
* At 550 MS/s the bin spacing becomes 537.16 kHz instead of 488.28 kHz
  (doc/spec.rst section 17.4). The slot plan of a top that runs the grade
  must use the grade's spacing.
* The scan chains of the grade are its own. No test pattern set was
  generated for them, as for the base.
* Unlike revision 3's, the grade's routed netlist is proved directly
  against its RTL. The proof covers functional mode (scan_en at 0), not
  the shift, glitches, the macros' contents or timing
  (tools/README.rst section 4).
