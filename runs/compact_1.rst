============================================
bhangra-css compact derivative, first layout
============================================

1. Runs
=======

The compact derivative is revision 3's function laid out afresh at 1 GHz
on a die of 80% of the base's area (doc/spec.rst section 18,
doc/floorplan.rst section 16). Its netlist is a new synthesis of the
patched RTL, and its layout runs the base's stages with
flow/settings_compact.tcl in build/compact. The runs are listed below.
Each layout run went from the floorplan to the final database in about
two minutes on 6 to 8 threads.

============  =====================================================================
Run           What was run
============  =====================================================================
compact-1     make compact-synth (30 s), then the layout with the plan of
              doc/floorplan.rst section 16 as first committed (09d5291)
compact-0     trial to global routing: compact-1 with the base's centre stack
              (north gap 12.42 um, slot gap 4.32 um), the east columns on the
              band and placement by timing alone
compact-1b    trial to global routing: compact-1 with placement by timing alone
compact-2     compact-1 with the stream port registers moved to their pins after
              global placement
compact-3     compact-2 with the derivative's spare plan (24 grid and 12 unit
              clusters, u_ola's box without its output registers)
compact-4     compact-3 with each port register fixed at the free site nearest
              its pin (commit 9e958c0), then make compact-own-checks
compact-so-1  signoff run on compact-1, stopped after its 24th passed check
              (mutants), once the port-register failure had made compact-2
              necessary
compact-so-2  signoff run on compact-2, stopped after 17 passed checks for
              compact-3
compact-so-3  signoff run on compact-3, stopped after 21 passed checks for
              compact-4
compact-so-4  signoff run signoff/bhangra_css_compact.toml --record on compact-4
layouts-7     make final eco rev3, make grade-gds and make compact-gds in a clean
              clone of commit 7e021ec (4 threads, 370, 148 and 145 s)
release-6     make signoff in a clean checkout of the release commit df1f31c
              (tag v1.4) beside the lock, which rebuilds and judges all five
              levels (3,766 s)
============  =====================================================================

2. Synthesis
============

Synthesis at 1 GHz kept the settings of the base, and the tool kept its
build of effort 3, as for the base (the grade's kept effort 2). Its
counts are compared
below with the other syntheses (runs/synth_counts.rst section 6). Cells
and registers are those of the synthesis log, which counts the 13
macros; the Vt shares are of the standard cells alone.

=====================  ==================  ==================  ==================  ==================
Figure                 Base, rtl/, 1 GHz   Revision 3,         Grade, patched      Compact, patched
                                           patched, 1 GHz      RTL, 909 ps         RTL, 1 GHz
=====================  ==================  ==================  ==================  ==================
cells, macros in       54,874              55,003              56,807              54,679
cells, macros out      54,861              54,990              56,794              54,666
registers              10,918              10,920              10,920              10,920
area, macros in        14,850.3 um2        14,868.3 um2        15,012.2 um2        14,846.6 um2
LVT / RVT / SLVT (%)   39.1 / 49.7 / 11.2  42.6 / 46.3 / 11.1  35.9 / 55.0 / 9.1   39.2 / 48.6 / 12.2
estimate of layout     met, 4 ps           met, 1 ps           missed by 245 ps    met, 2 ps
=====================  ==================  ==================  ==================  ==================

The derivative's constraints differ from revision 3's synthesis only in
the stream budgets (500 and 550 ps absolute against 40% and 42% of the
period), so the two netlists are close. The extra registers against the
base are u_ola.out_clip and u_regs.u_core.sticky[4].

3. Placement and global routing
===============================

Each attempt was judged at placement and after global routing before it
was routed. The figures are listed below. Placed slack is at SS with
ideal clocks and placement parasitics, global-route slack after the
repair on global routes, and the tightest gcell is the router's share of
what detailed routing can fill.

==========  ============  ==============  ========  ===============  =================
Attempt     Placed WNS /  Output slack,   Overflow  Tightest gcell   After global
            TNS (ps)      placed (ps)               (um)             route, SS / FF
==========  ============  ==============  ========  ===============  =================
compact-0   0.0 / 0.0     --              0         84% (161.9,      +21.8 / +10.0
                                                    6.8)
compact-1   -6.2 / -6.2   +170.8          0         82% (82.1,       +26.4 / +10.0
                                                    110.6)
compact-1b  -6.2 / -6.2   +170.8          0         82% (82.1,       +26.4 / +10.0
                                                    110.6)
compact-2   -3.3 / -3.3   --              0         79% (82.1,       +22.1 / +10.0
                                                    110.6)
compact-3   -3.5 / -3.5   --              0         81% (82.1,       +29.2 / +10.0
                                                    110.6)
compact-4   -5.0 / -5.0   +234.9          0         81% (133.4,      +24.7 / +10.0
                                                    35.3)
==========  ============  ==============  ========  ===============  =================

The placed slack lay within 7 ps of the period in every attempt, far
inside the 50 ps allowed before routing. The ten worst placed paths of
compact-4 all end in a product register of a twiddle multiplier, six
of them in the IFFT's fourth rotator, as in the base::

    slack_ps   startpoint                                       endpoint
    -5.0       u_ifft.u_rotate_4.u_twiddle.s[3]$_DFF_P_/QN      u_ifft.u_rotate_4.u_cmul.im_s_low[22]$_DFF_P_/D
    3.7        u_ifft.u_rotate_4.u_twiddle.s[3]$_DFF_P_/QN      u_ifft.u_rotate_4.u_cmul.im_s_low[23]$_DFF_P_/D
    14.9       u_ifft.u_rotate_4.u_twiddle.c[1]$_DFF_P_/QN      u_ifft.u_rotate_4.u_cmul.im_c_low[22]$_DFF_P_/D
    16.4       u_ifft.u_rotate_4.u_twiddle.s[10]$_DFF_P_/QN     u_ifft.u_rotate_4.u_cmul.re_s_high[22]$_DFF_P_/D
    17.0       u_ifft.u_rotate_4.u_twiddle.s[10]$_DFF_P_/QN     u_ifft.u_rotate_4.u_cmul.im_s_high[22]$_DFF_P_/D
    17.4       u_ifft.u_stage_9.out_data[16]$_DFF_P_/QN         u_ifft.u_rotate_last.u_cmul.re_c_low[23]$_DFF_P_/D
    17.7       u_fft.g_stage[5].u_stage.g_twiddle.u_twiddle.c[10]$_DFF_P_/QN u_fft.g_stage[5].u_stage.g_twiddle.u_cmul.re_c_high[22]$_DFF_P_/D
    19.2       u_ifft.u_rotate_3.u_twiddle.s[2]$_DFF_P_/QN      u_ifft.u_rotate_3.u_cmul.im_s_low[23]$_DFF_P_/D
    19.6       u_ifft.u_rotate_4.u_twiddle.s[3]$_DFF_P_/QN      u_ifft.u_rotate_4.u_cmul.im_s_low[21]$_DFF_P_/D
    22.3       u_ifft.u_stage_9.out_data[16]$_DFF_P_/QN         u_ifft.u_rotate_last.u_cmul.re_c_low[22]$_DFF_P_/D

The router's per-layer figures of compact-4 after global routing are
listed below, in tracks of the gcell grid. The tightest gcell, (133.4,
35.3) to (135.7, 37.6) um, was filled to 81% of what detailed routing can
fill, no gcell was over 100%, and the wire length was 392,088 um.

=====  ==========  ==========  ==========
Layer  Supply      Demand      Usage
=====  ==========  ==========  ==========
M2     408,082     58,149      14.25%
M3     661,262     147,846     22.36%
M4     495,671     106,403     21.47%
M5     616,490     64,905      10.53%
M6     408,511     75,502      18.48%
M7     356,690     36,917      10.35%
=====  ==========  ==========  ==========

doc/floorplan.rst section 16.8 compares them with the base's.
Usage on M2 to M4 rose by 1.34 to 1.48 times, more than the 1.2 planned,
because the wire length did not fall with the area. The tightest gcell
stayed at 79% to 84% in every attempt, against 80% in the base and 79%
in the grade, and no attempt overflowed. The congestion map of compact-4
is doc/bhangra_css_compact_congestion.png, and its placed layout
doc/bhangra_css_compact_placed.png (routed: doc/bhangra_css_compact_routed.png).

3.1 Centre stack and band (compact-0)
-------------------------------------

compact-0 kept the base's centre stack and its east columns on the band.
It placed and routed as well as compact-1 in figures (0 overflow, +21.8
ps after global routing), but its tightest gcell (84%) lay at the foot of
the channel between the overlap tail and the IFFT's register files, in
the band's rows, and its south centre had 19.1 um of rows under the slot
table against 29.2 um. The re-planned stack and the band given back east
were kept.

3.2 Routing-driven placement (compact-1b)
-----------------------------------------

compact-1b placed by timing alone and gave a placed DEF identical to
compact-1's byte for byte. The placer's routing estimate put its top 1%
of gcells at 0.867 of its target, under the level at which it inflates
cells, so PLACE_ROUTABILITY did not move a cell. It stays set, because
it acts only where the estimate passes the target.

3.3 Port registers (compact-2 to compact-4)
-------------------------------------------

compact-1 met every timing figure, but its floorplan check failed 44
items, all of them on the port-register rule (doc/design_review.rst,
C3). The output registers stood by the rounding logic of u_ola, 102.8 to
123.2 um from their pins (out_valid 16.0 um), and 19 input registers
12.2 to 46.3 um from theirs. An output path has 450 ps inside the block
and a +170.8 ps slack at placement, so nothing drew them to the pins.

compact-2 moved each register, with the inverters and buffers between it
and its pin, to the pin after global placement, and left them to legal
placement. The placed check then passed at 1.4 to 9.0 um, but the spare
check failed (section 5) and, once compact-3 had mended that, the final
layout of compact-3 failed the floorplan check at in_i[2], whose register
had drifted to 10.49 um during the clock-tree and routing repairs.

compact-4 puts each register on the free site nearest its pin, row by
row from the south edge, and fixes it there, so that no later legal
placement moves it. Its registers stand 1.1 to 6.8 um from their pins on
the final layout, and the output slack at placement rose from +170.8 to
+234.9 ps, since the long wire now lies on the register-to-register path
from u_ola, which has the whole period.

4. Routing and final layout
===========================

Detailed routing ended with 0 markers, 0 antenna violations and 0 wiring
faults in every attempt, and the ECO stage found nothing to repair at
either corner. The flow's final figures are listed below.

==========  ==============  ==============  ==============  ============
Attempt     Setup SS (ps)   Hold FF (ps)    Design area     Utilization
==========  ==============  ==============  ==============  ============
compact-1   +32.9           +9.3            16,517 um2      65%
compact-2   +28.0           +9.0            16,517 um2      65%
compact-3   +34.1           +8.9            16,516 um2      65%
compact-4   +31.3           +8.1            16,482 um2      65%
==========  ==============  ==============  ==============  ============

layouts-7 rebuilt every level from a clean clone of 7e021ec. The final
DEFs of the base, revision 2, revision 3 and the grade have release
1.3's SHA-256 sums (661b1a5e..., 579fecf4..., b40e425e..., b66bdd4d...),
and the derivative's equals compact-4's (ea914c25...).

5. Spare cells
==============

compact-2 kept the base's spare plan, 30 clusters on a grid of 6 by 5 and
two at each of u_regs, u_remap and u_ola. Its spare check failed three
items::

    FAIL  density      u_regs: 3 clusters in the box of its 275 registers (78-112 x 94-126 um), 2.69 against 2.06 a 1,000 um2 overall
    FAIL  density      u_remap: 4 clusters in the box of its 1146 registers (59-83 x 53-96 um), 3.87 against 2.06 a 1,000 um2 overall
    FAIL  density      u_ola: 8 clusters in the box of its 247 registers (26-143 x 4-39 um), 1.97 against 2.06 a 1,000 um2 overall

The smaller core raises the mean density that the unit boxes must
double, and u_ola's box now stretched from its output registers at the
west pins to the overlap logic in the east. compact-3 gave each unit
four clusters and the grid 6 by 4, and leaves the output registers out
of u_ola's targets and box. On compact-4 the check passes::

    pass  distance     greatest distance 35.8 um (x plus y) at (1.1, 1.2), limit 36.0 um
    pass  density      u_regs: 5 clusters in the box of its 275 registers (79-113 x 94-126 um), 4.45 against 2.06 a 1,000 um2 overall
    pass  density      u_remap: 5 clusters in the box of its 1146 registers (59-83 x 53-96 um), 4.89 against 2.06 a 1,000 um2 overall
    pass  density      u_ola: 4 clusters in the box of its 222 registers (135-143 x 4-40 um), 14.24 against 2.06 a 1,000 um2 overall

The same layout checked without --port-registers-apart fails on u_ola
(7 clusters in a box of 25-143 x 4-40 um, 1.69 per 1,000 um2), which
shows the option at work. The greatest distance, 35.8 um at the
south-west corner, lies 0.2 um inside the limit.

6. Sign-off
===========

compact-so-4 wrote the derivative's 16 rows of runs/signoff.csv with
--record and ended with::

    SIGNOFF PASS bhangra_css_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are listed below, in the func mode, beside the grade's
(grade-so-2). Both are the sign-off command's, except the stream input
slack, which is read by the own port query (flow/port_slacks.tcl, make
port-slacks-compact) on the final layout with compact-so-4's extraction.
The first records gave +254.2 ps from an earlier query in the router's
timer, whose output slack read 234.9 ps, 2.8 ps off the command's. The
current query equals the command's port figures within 1 ps, and the
input figure was corrected from it in release 1.6.

==============================  ============================  ============================
Figure                          Grade, 909 ps                 Compact, 1 GHz
==============================  ============================  ============================
setup, SS                       +30.6 ps                      +37.4 ps (u_ifft rotator 4
                                                              twiddle s[2] to
                                                              cmul.im_s_low[22])
setup, FF                       +208.5 ps                     +370.5 ps (in_valid)
hold, FF                        +8.3 ps                       +4.9 ps (scan_in[13] to an
                                                              SI pin)
hold, SS                        +23.7 ps                      +21.6 ps
stream inputs, setup SS         +162.8 ps (in_q[7])           +257.0 ps (in_valid), own
                                                              query
stream outputs, setup SS        +107.5 ps (out_q[5])          +232.1 ps (out_i[3])
port skew, clk                  3.9 ps                        7.5 ps (limit 50 ps)
drop, VDD / VSS                 2.10% / 1.71%                 1.51% / 1.92% (9.5 mV at
                                                              u_fft/u_d128, 12.1 mV at
                                                              the slot table)
power, SS                       120.0 mW                      108.7 mW
standard-cell area              9,608 um2                     9,342 um2
wire length                     282,133 um                    280,388 um
bench                           550.1 MS/s, 4,156 cycles      500 MS/s, 4,156 cycles
coverage, lines / branches      958/966, 457/462              958/966, 457/462
mutants, all / control          29/30, 18/20                  29/30, 18/20
gate simulation                 24/24                         24/24
DRC                             0                             0 (55 of 273 windows)
==============================  ============================  ============================

The goals held: die 26,206 um2 (at most 26,211), aspect 1.60, 500 MS/s
and 4,156 cycles. The drop estimated before the first run was about
2.6%, and 1.92% was measured. The hold slack at FF, +4.9 ps, is the
thinnest of the five levels; it lies on a scan input into a flip-flop's
SI pin in the func mode, which the top's own scan timing covers, and
doc/integration.rst section 9 names it.

7. Own checks
=============

make compact-own-checks ran the base's own checks on compact-4 with the
derivative's files, and every one passed::

    pass  scan_shift_compact
    pass  four_state_compact
    pass  clock_insertion_compact
    pass  port_skew_compact
    pass  macro_clock_offset_compact
    pass  slvt_share_compact
    pass  floorplan_compact
    pass  feed_points_compact
    pass  spares_compact
    pass  synthesis_proof_compact
    pass  equivalence_compact

Their main figures are listed below.

=========================  ==================================================
Check                      Figure
=========================  ==================================================
scan shift                 16 chains (719 to 720 on clk, 122 on reg_clk),
                           816 shift cycles, 0 mismatched
four-state                 FOURSTATE PASS on the patched RTL and on the
                           derivative's synthesis
insertion delay, SS        216.6 to 235.2 ps at the clk registers, macros
                           latest 195.9 ps, limit 350 ps
port registers             53 on clk within 4.1 ps of their mean (229.6 ps),
                           limit 30 ps
macro clock pins           28.6 to 52.5 ps early, planned 40 +- 20 ps
SLVT share                 11.9% (7,149 of 60,021 cells), limit 25%
floorplan                  utilization 64.65%, band density 8.5%, port
                           registers 1.1 to 6.8 um from their pins
feed points                228 on VDD and 190 on VSS, as in the configuration
spares                     section 5
proofs                     synthesis and routed netlist (scan_en at 0) equal
                           to the patched RTL, 21 s each
=========================  ==================================================

make compact-floorplan-check-demo runs the check with the base's macro
record and fails, as it must (doc/design_review.rst, C4)::

    FAIL  macros       u_ifft.u_d128.u_mem at 169.938 2.160 R0 fixed, recorded 194.130 12.960 R0
    FAIL  macros       u_ifft.u_d256.u_mem at 186.948 45.360 R0 fixed, recorded 211.140 56.160 R0
    FAIL  macros       u_ifft.u_d512.u_mem at 186.948 2.160 R0 fixed, recorded 211.140 12.960 R0
    floorplan check: 30 failed

8. Open items
=============

* The sign-off DRC deck sampled 55 of the die's 273 windows.
* The hold slack at FF is +4.9 ps, on scan_in[13] into an SI pin in the
  func mode. It passes, but the grade's notes give 4 to 6 ps lost at a
  top that times the block flat.
* The spare distance is 35.8 um against 36.0 um.
* The routing-driven placement of the plan did not act on this netlist
  (section 3.2).
* Reading the grade's layout with the port-register rule showed that its
  output registers stand 125 to 150 um from their pins and 14 of its
  input registers 10.0 to 21.4 um, where doc/floorplan.rst section 15.2
  said that the placer puts them at the pins. The grade is released and
  frozen, so its layout is not changed; the floorplan document now says
  what was measured.
* Figures through the memories rest on their typical-only views and are
  estimates.

9. Release run
==============

release-6 ran ``make signoff`` in a clean checkout of df1f31c and exited
0 after 3,766 s. Every level ended with SIGNOFF PASS, lock and record
included, the derivative with::

    SIGNOFF PASS bhangra_css_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

All 53 own checks passed, 11 of them the derivative's. The final DEFs of
the base, revision 2, revision 3 and the grade have release 1.3's sums,
and the derivative's equals compact-4's (ea914c25...). Its figures equal
compact-so-4's.

