==============================================
bhangra-css low-power derivative, first layout
==============================================

1. Runs
=======

The low-power derivative bhangra_css_lp is revision 3's function with
gated macro clocks and repacked 64-delay register files, laid out afresh
at 1 GHz on the base's die with revision 2's pins (doc/spec.rst section
19, doc/floorplan.rst section 17). Its power goal is at most 92.5 mW at
SS over the bench's whole workload run. The runs are listed below.

==============  =====================================================================
Run             What was run
==============  =====================================================================
rev3-pw-1       signoff run signoff/bhangra_css_rev3.toml --only power on revision
                3's routed layout (DEF b40e425e), rebuilt by make rev3 (make
                rev3-power)
rev3-pw-2       the same in the steady window, signoff/steady/bhangra_css_rev3_steady.toml
                (make rev3-steady-power)
lp-rtl-1        make lp-src, lint, make lp-bench, make lp-synth, the fault run and
                make lp-coverage and lp-mutants on eco/lp/rtl.patch (commit 49d7368)
lp-0            trial to the final layout on a hand-made netlist: revision 3's
                synthesis with 17 gates and their enable registers, to develop the
                tap rounds before the patched RTL was synthesized
lp-1            make lp-gds on the derivative's synthesis, with the gates' tap
                buffers behind them and taps measured along the net
lp-2            lp-1 with the scan-input hold margin, whose zero wire values the
                placement estimate ignored (not counted)
lp-3            lp-1 with the scan-input hold margin measured on wires of 1e-10
                (commit afa20a3), then make lp-own-checks
lp-pw-1         signoff run signoff/bhangra_css_lp.toml --only power on lp-3
                (make lp-power)
lp-pw-2         the same in the steady window (make lp-steady-power)
lp-so-1         signoff run signoff/bhangra_css_lp.toml on lp-3
lp-xb-1         signoff run --only mutants,coverage with the extra bench of
                tests/lp (commit a056d32)
lp-so-2         signoff run signoff/bhangra_css_lp.toml --record on lp-3, with the
                extra bench
release-7       make signoff in a clean checkout of the release commit 302f50e
                (tag v1.5) beside the lock, which rebuilds and judges all six
                levels (4,394 s)
==============  =====================================================================

2. Where revision 3's power goes
================================

2.1 Sign-off figures
--------------------

The sign-off power check runs the locked bench's workload run on the
final netlist, takes the activity of every pin and reports the power at
SS with extracted parasitics. The specification's macro powers (33.0 mW
for the 13 macros) are added to the macros' own Liberty figures. Both
runs on revision 3's layout gave the figures below, in mW. The steady
window holds the rising edges of cycles 7,713 to 17,951 of the workload
run, from S0 + 3,645 (S0 = 4,068) to the end of output block 9.

=========================  =============  ==============
Figure                     Whole run      Steady window
=========================  =============  ==============
power                      108.74         113.32
internal                   64.27          66.77
switching                  9.05           11.13
leakage                    2.42           2.41
clock                      5.20           5.20
sequential                 14.15          15.98
combinational              8.77           11.46
macro, with 33.0 mW of     80.62          80.68
specification power
length                     18,048 ns      10,239 ns
=========================  =============  ==============

The steady window draws 4.6 mW more than the whole run, because the
datapath switches more once every unit is in traffic. The macros draw
the same in both, since their clock pins are charged on every edge.

2.2 Split by class
------------------

power/instances.tsv, summed by class with flow/power_split.py, gives the
table below (mW). It excludes the 33.0 mW of specification power.

=========================  ===========  =============  ================
Class                      Whole run    Steady window  Plan's estimate
=========================  ===========  =============  ================
macros, 17 clock pins      45.87        45.89          45.7
macros, leakage            1.68         1.68           1.7
clock buffers and gates    5.20         5.20           } 28.3
flip-flops                 14.15        15.98          }
the rest                   8.77         11.46          }
sum                        75.74        80.32
=========================  ===========  =============  ================

The measurement agrees with the plan's estimate within 0.2 mW in every
class. Each macro clock pin draws 2.70 mW (1.345 pJ on each edge at
1 GHz), whether its macro is accessed or not, so each 64x64 register file
draws 5.41 mW and every other macro 2.70 mW, plus 0.129 mW of leakage
each. The measures of the plan are therefore kept as planned.

2.3 Split by unit
-----------------

The standard cells alone, by unit, are listed below (mW, whole run).

=========================  ===========  =============
Unit                       Whole run    Steady window
=========================  ===========  =============
u_ifft                     9.76         12.22
u_fft                      9.34         10.55
clock tree                 5.18         5.18
top-level cells            1.62         2.13
u_remap                    0.70         0.79
u_weight                   0.45         0.57
u_ola                      0.34         0.41
u_frame                    0.29         0.31
u_store                    0.23         0.25
u_regs                     0.18         0.18
=========================  ===========  =============

Most of the flip-flop power lies in registers that change in every
cycle. Of the 10,990 flip-flops (14.15 mW, 1.29 uW each on average), the
register delay lines of the short FFT and IFFT stages hold 4,000
(5.68 mW) and the pipelines of the multipliers and stages 5,386
(6.71 mW). These take a new value in every cycle, so a gate cannot stop
their clocks. Only the 1,604 flip-flops with an enable (1.76 mW) hold
for part of each block, and gating them could save about 1 mW at best,
against the gates' own power and the skew that the tree builder leaves
on gated branches. No register-group gating was added to the RTL.

3. RTL
======

eco/lp/rtl.patch is applied after revision 3's patch to the copy in
build/lp/src (make lp-src). Each change and its reason from section 2 are
listed below.

=================================  ==================================================
Change                             Reason
=================================  ==================================================
a gate in front of each of the     each pin draws 2.70 mW whether or not its macro
17 macro clock pins, in the        is accessed; the pins were pulsed 17,408 times
memory wrapper                     per 1,024 cycles for fewer accesses
store's bank enables registered    they were an OR of a write and a read term, and a
a cycle earlier                    gate's enable must come straight from a register
enables of the four 256x64 and     constants before; a gate's enable must come from
128x64 delay macros from           a register, and they now stop in reset
registers
u_d64 of both transforms           one point a word, each port in every cycle
repacked to two points a word      (10.76 mW for the two register files); now each
                                   port works every second cycle
an assertion in each wrapper       a lost access must fail the locked bench (P3)
=================================  ==================================================

No register-group gating was added (section 2.3). The pulses of each
macro are listed in doc/spec.rst section 19.5: 11,022 per 1,024 cycles
against 17,408. Run lp-rtl-1 gave the results below.

==================================  ==================================================
Check                               Result
==================================  ==================================================
lint of the copy                    no warning
locked bench, 12 runs               PASS bench 16 of 16, msps 500.0, latency 4,156
                                    cycles, no assertion fired
fault gate_enable_dropped           PASS faults 1 of 1, caught by test=workload:
                                    "css_ram_64x28: access without a macro clock
                                    edge"; by hand, FAIL bench 0 of 12 with the fault
                                    and the bench passing without it
coverage                            lines 960/968 (99.2%), branches 459/464 (98.9%)
mutants                             29 of 30 and 17 of 20 (revision 3: 29/30, 18/20)
==================================  ==================================================

A comparison of every macro's enables and addresses in each cycle,
revision 3 against the derivative over the 12 runs (reset and its first
cycle left out), found differences only at the two u_d64, as intended.
In reset, u_d256 and u_d512 no longer read.

The mutants that survive are 29 (css_cmul, bit 0 of the negative
saturation constant of FFT stage 7), 97 (u_fft.started inverted), 100
(the reset value of u_remap.s4_valid) and 112 (the load condition of
u_regs.u_core.tbl_we inverted). 29, 97 and 100 also survive in revision
3's draw, which was run again for the comparison. 112 is new to the
draw, in code that the patch does not touch: the patch moved the draw.
Mutant 24, bank1_enable stuck at 1, was set aside by the sign-off
command's rule for a RAM's idle pins.

4. Synthesis
============

Synthesis at 1 GHz kept the settings of the base. Its counts are
compared below with revision 3's and the compact derivative's. Cells and
registers are those of the synthesis log, which counts the 13 macros,
and the Vt shares are of the standard cells alone.

=====================  ==================  ==================  ==================
Figure                 Revision 3,         Compact, patched    Low-power, patched
                       patched, 1 GHz      RTL, 1 GHz          RTL, 1 GHz
=====================  ==================  ==================  ==================
cells, macros in       55,003              54,679              55,808
cells, macros out      54,990              54,666              55,795
registers              10,920              10,920              11,048
area, macros in        14,868.3 um2        14,846.6 um2        14,958.9 um2
LVT / RVT / SLVT (%)   42.6 / 46.3 / 11.1  39.2 / 48.6 / 12.2  39.1 / 48.1 / 12.8
estimate of layout     met, 1 ps           met, 2 ps           met, 2 ps
=====================  ==================  ==================  ==================

The 128 more registers are the two repacked u_d64 stages (65 in the FFT,
62 in the IFFT), the store's bank enables (2) and the remap's read enable
(1 less), and the 17 new clock gates bring the block's gates to 81.

5. Placement, clock tree and routing
====================================

Every attempt ran the base's stages with flow/settings_lp.tcl, in about
two minutes on 8 threads. Placement was the same in lp-1 and lp-3 (placed
DEF 962a34b9). The attempts are compared below. Slacks are the flow's
own, with the placement estimate up to the tree and the extracted
parasitics after routing.

===============================  ================  ================  ================
Figure                           lp-0 (trial)      lp-1              lp-3
===============================  ================  ================  ================
placed WNS / TNS, SS             0 / 0 ps          0 / 0 ps          0 / 0 ps
worst placed path                +8.3 ps           +19.3 ps          +19.3 ps
global routing overflow          0                 0                 0
tightest gcell                   91%               87%               88%
after the tree, setup SS / FF    +18.4 / +295.0    +19.2 / +303.3    +19.2 / +303.3
after the tree, hold FF          +10.0 ps          +10.0 ps          +10.0 ps
hold buffers, tree / final       1,242 / --        904 / 1,416       904 / 1,417
final setup SS / hold FF         +25.3 / +8.6 ps   +26.3 / +8.5 ps   +26.0 / +8.6 ps
router markers                   0                 0                 0
worst scan-input hold, routed    +9.4 ps           +10.9 ps          +33.8 ps
===============================  ================  ================  ================

The ten worst placed paths of lp-3 are listed below. All of them end
in a twiddle multiplier of a transform, as in every level at 1 GHz.

==========  ==================================================  ============================================
Slack (ps)  Start                                               End
==========  ==================================================  ============================================
+19.3       u_fft.g_stage[7].u_stage.stage_out[0]               u_fft.g_stage[7] ... u_cmul.im_s_low[23]
+20.8       u_ifft.u_stage_8.out_data[0]                        u_ifft.u_rotate_4.u_cmul.im_c_high[22]
+22.2       u_fft.g_stage[1].u_stage.stage_out[16]              u_fft.g_stage[1] ... re_s_low[23]
+23.3       u_fft.g_stage[7].u_stage.stage_out[0]               u_fft.g_stage[7] ... im_c_low[23]
+24.0       u_ifft.u_rotate_1.u_twiddle.c[11]                   u_ifft.u_rotate_1.u_cmul.im_c_high[22]
+24.4       u_ifft.u_stage_9.out_data[23]                       u_ifft.u_rotate_last.u_cmul.re_c_low[23]
+25.4       u_fft.g_stage[5] ... u_twiddle.s[2]                 u_fft.g_stage[5] ... im_s_low[23]
+26.6       u_fft.g_stage[1] ... u_twiddle.c[2]                 u_fft.g_stage[1] ... re_c_low[23]
+26.8       u_ifft.u_stage_9.out_data[19]                       u_ifft.u_rotate_last.u_cmul.re_s_high[22]
+26.8       u_ifft.u_stage_9.out_data[23]                       u_ifft.u_rotate_last.u_cmul.re_c_low[22]
==========  ==================================================  ============================================

The tightest gcell of the flow's global routing, 88%, lies at the west
pin edge of bank 0 (x = 95.8, y = 120.8 um), against 79% to 81% in the
grade and the compact derivative. The open router's heat map of the same
placement (doc/bhangra_css_lp_congestion.png) has its 99th percentile at
82.9% and 4 gcells at 100%, all at x = 194.1 um, in the channel of the
IFFT's register files. Detailed routing ended with 0 markers in every
attempt, and the ECO stage had nothing to repair.

5.1 Gates at the taps
---------------------

lp-0 showed the case of doc/design_review.rst P1 in its first form. With
the gate alone at the tap, every macro pin arrived 4 to 92 ps late
against the register mean, because an ICGx1 gave 180 ps of delay and a
slew of 357 ps into a macro clock pin at SS (66 ps and 79 ps for an
ICGx5). With the tap buffer kept behind the gate, u_ifft/u_d256 came in
only 19.5 ps early, because gate and buffer take about 40 ps more than a
buffer alone and the nearest tap points were one level too low. Measuring
a tap without a feed from the nearest cell on its net let the rounds
find the higher tap points. In lp-3 the tap rounds ended within 2.5 ps of
their target, and the gates stand as listed below (SS, register mean
254.9 ps after the tree).

=================  ==================  ==================  ==============  ==============
Figure             Gate clock pins     Macro clock pins    Enable setup,   Enable hold,
                                                           SS              FF
=================  ==================  ==================  ==============  ==============
after the tree     100.5 to 130.9 ps   35.6 to 50.0 ps     +572.0 ps       +109.2 ps
                   early               early               worst           worst
final, extracted   96.2 to 132.9 ps    32.2 to 47.9 ps     +578.6 ps       --
                   early               early               worst
=================  ==================  ==================  ==============  ==============

The taps hang mostly on clknet_2_0_0 (west) and clknet_2_1_0 (east)
through a feed buffer. A copy of the final layout with one gate moved
onto a register leaf net failed the clock check, with the macro pin
82.6 ps late and the gate 1.2 ps late.

5.2 Hold on the macro inputs
----------------------------

The same query was run on revision 3's and the derivative's databases.
It finds 1,321 macro input pins, of which 1,063 have a timed hold check
in the derivative and 995 in revision 3, more than the 770 that the plan
counted. The figures at FF are listed below.

=========================================  =======  ============  =======  ============
Database                                   Worst    10th worst    Median   Under 15 ps
=========================================  =======  ============  =======  ============
derivative after the tree, estimate        +12.3    +13.6         +22.2    69
revision 3 routed, placement estimate      +13.7    +14.6         +22.9    15
derivative final, extracted                +12.2    +14.3         +23.7    25
revision 3 final, extracted                +13.3    +14.1         +22.4    31
=========================================  =======  ============  =======  ============

The macro inputs keep revision 3's hold within about 1 ps, so the gated
macros did not lose their early clock. The hold repair inserted 1,417
buffers in all, against 1,498 in the compact derivative and 1,497 in the
grade.

5.3 Scan inputs
---------------

In lp-1 scan_in[15] had +36.1 ps of hold at FF after the tree by the
placement estimate, but +10.9 ps routed, because the estimate gave its
long net far more delay than the route. lp-3 therefore measures the scan
inputs' margin of 16 ps on wires without resistance or capacitance. It
inserted 54 buffers (BUFx2, about 5 um2) on the scan inputs, and the
worst scan-input hold of the routed layout rose to +33.8 ps.

6. Power
========

6.1 Revision 3 against the derivative
-------------------------------------

lp-pw-1 and lp-pw-2 measured lp-3 as rev3-pw-1 and rev3-pw-2 measured
revision 3. The sign-off figures are compared below in mW. They rest on
the memories' typical-only views and are estimates.

=========================  ==========  ==========  ==========  ==========
Figure                     Revision 3  Derivative  Revision 3  Derivative
                           whole run   whole run   steady      steady
=========================  ==========  ==========  ==========  ==========
power                      108.74      89.62       113.32      96.88
internal                   64.27       45.20       66.77       50.36
switching                  9.05        8.99        11.13       11.10
leakage                    2.42        2.43        2.41        2.42
clock                      5.20        5.15        5.20        5.16
sequential                 14.15       14.32       15.98       16.15
combinational              8.77        8.91        11.46       11.64
macro, with 33.0 mW        80.62       61.24       80.68       63.93
=========================  ==========  ==========  ==========  ==========

The derivative draws 89.62 mW over the whole run, 2.88 mW under the goal
of 92.5 mW and 17.6% below revision 3. In the steady window it draws
96.88 mW, 14.5% below revision 3. The whole run saves 2.69 mW more than
the steady window, the idle credit of doc/spec.rst section 19.3, against
about 2.6 mW estimated.

6.2 Saving of each measure
--------------------------

The saving of each measure is read from the two runs' instances
(flow/power_split.py --against), macro by macro and, for the standard
cells, by class. It is listed below in mW, beside the plan's estimate for
steady traffic.

======================================  ==========  ==========  ==========
Measure                                 Plan,       Whole run   Steady
                                        steady                  window
======================================  ==========  ==========  ==========
gates on both u_d128                    5.4         5.39        5.38
u_d64 repacked and gated                5.4         5.35        5.34
gates on both banks                     2.0         3.22        2.02
gate on the input frame                 1.35        1.66        1.34
gate on the overlap tail                1.3         1.92        1.35
gate on the slot table                  >= 1.2      1.82        1.32
gates on the four 256x64 and 128x64     --          0.04        0.00
delay macros
macros, sum                             16.7        19.38       16.75
standard cells (gates, staging and      --          -0.26       -0.32
enable registers, tree)
total                                   about 16.7  19.12       16.43
======================================  ==========  ==========  ==========

The flip-flops cost 0.17 mW more over the whole run, the two repacked
stages and the enable registers, and the other cells 0.14 mW more. The
clock tree's cells draw 0.05 mW less, because the 17 tap buffers behind
their gates switch only with their macros. Every macro that the plan
expected to gain gained within 0.1 mW of its estimate in the steady
window, so the plan's means reached the goal without the register-group
gating or the tree and sizing measures that it held in reserve.

The placement and clock-tree stages were judged with the stage power of
tools/power.mk, which runs the locked bench's workload on the stage's own
netlist. On lp-3 it gave the figures below (mW, whole run).

===============================  ==========  ==========  ==========
Stage                            Base        Derivative  Sign-off
===============================  ==========  ==========  ==========
placed                           103.60      84.80       --
after the tree                   109.12      90.03       --
routed, final                    108.87      89.76       89.62
===============================  ==========  ==========  ==========

At placement the estimate reads about 5 mW low, which is the clock
tree's power before the tree exists, and after the tree it reads about
0.4 mW high. On revision 3's routed layout it gave 108.90 mW against the
sign-off command's 108.74 mW. flow/power_split.py fails on a run folder
without power/instances.tsv (seen on build/signoff/lp_bench).

6.3 Extra bench
---------------

Mutant 112 of the derivative's draw survived the locked bench, so a
bench beside the locked files was written from the specification,
tests/lp/bhangra_css_lp_tb.sv with four runs (tests/lp/README.rst). It
drops table reads in a register-port reset while a pending switch holds
them, which the locked bench never does, and checks every output cycle.
With it the mutant check gave the figures below (run lp-xb-1, signoff
run --only mutants,coverage).

==========================  =========================  =========================
Draw                        Locked bench (lp-rtl-1)    With tests/lp (lp-xb-1)
==========================  =========================  =========================
all                         29 of 30, survivor 29      29 of 30, survivor 29
control                     17 of 20, survivors 97,    18 of 20, survivors 97,
                            100, 112                   100
==========================  =========================  =========================

The repeated run of mutant 112 (word_chain) failed with 4 errors, and
passed without the mutant. Mutants 29, 97 and 100 change no output, for
the reasons that tests/lp/README.rst gives with their evidence, and stay
as listed misses: the negative saturation of FFT stage 7 cannot be
reached by a 12-bit input, the inverted started flag toggles in a fixed
parity that leaves the block start unchanged (shown by a model check),
and the reset value of s4_valid only reads banks into muted bins before
the first remap pass.

7. Sign-off
===========

lp-so-1 ran the whole sign-off command on lp-3 before the derivative's
rows existed in runs/signoff.csv, and failed only on record. lp-so-2,
with tests/lp in the configuration, wrote the derivative's 16 rows of
runs/signoff.csv with --record and ended with::

    SIGNOFF PASS bhangra_css_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Some lines of its report are given below::

    PASS  power        4 of 4 items passed, 409 s
          total: 89.62 mW on the run test=workload, mode func, corner SS
          annotated: 100 % (at least 95), of 251572 pins
    PASS  ir           2 of 2 items passed, 533 s
          drop/VDD: 1.2057 % (at most 3), 7.6 mV at u_remap.u_slots.u_mem (114.451, 39.84)
          drop/VSS: 1.0073 % (at most 3), 6.35 mV at clk_tap_u_fft_u_d512 (19.494, 54)
    PASS  goals        10 of 10 items passed, 0 s
          power_mw: 89.624 (at most 92.5)
          die_width_um/min: 228.96 (at least 228.96)
          die_height_um/max: 143.1 (at most 143.1)
    PASS  faults       1 of 1 items passed, 97 s

Its figures are listed below beside revision 3's (rev3-so-1). All are
the sign-off command's, except the stream input slack and the scan-input
hold, which are read by the own port query (flow/port_slacks.tcl, make
port-slacks-lp) on the final layout with lp-so-2's extraction. The
query equals every port figure that the command reports within 1 ps
(runs/m11_1.rst section 6.1).

The first records of this run gave the input slack as +223.1 ps: an own
query in the router's timer read +258.8 ps in and 184.4 ps out, and the
35.7 ps by which its output fell short of the command's 220.1 ps was
taken off the input as well. That timer counts an output delay's
reference pin as a capture clock, which the sign-off timer does not, so
only its output figure was short, and the input needed no adjustment.
The figures below were corrected in release 1.6 from the current query.

==============================  ============================  ============================
Figure                          Revision 3                    Low-power derivative
==============================  ============================  ============================
setup, SS                       +42.2 ps                      +36.0 ps (u_fft stage 3
                                                              twiddle c[2] to
                                                              cmul.re_c_low[22])
setup, FF                       --                            +320.6 ps
hold, FF                        +8.7 ps                       +8.7 ps (u_fft stage 2
                                                              word[32] to word[3], SI)
hold, SS                        --                            +20.2 ps
stream inputs, setup SS         +262.2 ps                     +258.9 ps (in_q[1] to
                                                              u_frame.sample_pin[1]), own
                                                              query
stream outputs, setup SS        +183.1 ps                     +220.1 ps (out_q[6])
scan inputs, hold FF            --                            +35.7 ps (scan_in[15] to
                                                              u_rst_hs_reg.aligned SI),
                                                              own query
clock skew, clk                 --                            17.5 ps
mean clock latency, SS          --                            237.2 ps
power, SS, whole run            108.7 mW                      89.6 mW
static drop, VDD / VSS          1.91% / 1.56%                 1.21% / 1.01% (7.6 mV at
                                                              u_remap/u_slots, 6.35 mV
                                                              at the tap of u_fft/u_d512)
standard-cell area              9,376 um2                     9,434 um2
utilization                     51.72%                        51.90%
wire length                     --                            283,816 um
bench                           500 MS/s, 4,156 cycles        500 MS/s, 4,156 cycles
coverage, lines / branches      958/966, 457/462              960/968, 459/464
mutants, all / control          29/30, 18/20                  29/30, 18/20 (with tests/lp)
gate simulation                 24 of 24                      24 of 24
DRC                             0                             0 (69 of 345 windows)
faults                          --                            1 of 1 (gate_enable_dropped)
==============================  ============================  ============================

The thinnest hold path at FF is an internal shift path of the scan
chains in the func mode, as in the base. The scan inputs keep +34.9 ps,
well over the base's +8 ps, so the compact derivative's thin scan-input
hold is not repeated.

8. Own checks
=============

make lp-own-checks ran the grade's own checks on lp-3 with the
derivative's files. All eleven passed, with the figures below.

=========================  ==================================================
Check                      Result
=========================  ==================================================
scan shift                 16 chains, 824 shift cycles; 15 clk chains of 728
                           flip-flops and chain 15 with the 122 reg_clk
                           registers
four-state                 RTL and synthesis, FOURSTATE PASS
clock insertion            clk registers 234.1 to 251.2 ps, macros latest
                           207.0 ps, reg_clk registers 107.6 to 109.9 ps,
                           limit 350 ps
port skew                  51 clk port registers within 2.7 ps of their mean
                           240.3 ps, limit 30 ps
macro clock offset         17 pins 32.2 to 47.9 ps early; every gate's clock
                           pin 96.2 to 132.9 ps early, ahead of its macro pin
SLVT share                 7,220 of 60,830 cells, 11.9%, limit 25%
floorplan                  --profile lp: utilization 51.90%, port registers
                           1.1 to 6.0 um from their pins, records and pins
                           as recorded
feed points                294 on VDD and 252 on VSS, as in the configuration
spares                     720 in 36 clusters, greatest distance 34.3 um
proof of the synthesis     EQUIVALENT to the patched RTL, 16 s
proof of the routed        EQUIVALENT with scan_en at 0, 18 s
netlist
=========================  ==================================================

make lp-floorplan-check-demo gave the derivative's profile the grade's
placed layout, and the check failed on the port-register rule alone (39
items, out_q[0] at 125.3 um). make views-lp wrote the hand-off views into
build/views/lp.

9. Open items
=============

The items below stay open. None of them is on signoff/pending.

* The power figures rest on the memories' typical-only views and are
  estimates. The saving depends on the traffic, because the macros are
  gated only while idle (the steady window saves 16.4 mW, the whole run
  19.1 mW).
* An ICGx1 cannot drive a macro clock pin, so the tap buffer stays
  behind each gate (section 5.1). No other size of the gate was tried in
  the layout, because synthesis may use ICGx1 alone.
* Mutants 29, 97 and 100 survive and change no output. Their evidence
  (a tone sweep, a model check and a monitor over the runs) was run in
  scratch and is quoted in tests/lp/README.rst, not committed.
* The stream input slack and the scan-input hold are read by an own
  query. Its first version ran in the router's timer and was 35.7 ps
  short on the outputs alone. The current one equals the command's port
  figures within 1 ps, and the figures of section 7 were corrected from
  it in release 1.6.
* The macro input hold was compared on 1,063 timed pins, not the 770 of
  the plan. After the tree the placement estimate put 69 of them under
  15 ps at FF against revision 3's 15, which the routed layout brought
  to 25 against 31 (section 5.2).
* No scan test patterns were generated for the derivative's chains.
* The sign-off DRC deck judged 69 of the die's 345 windows.

10. Release run
===============

release-7 ran ``make signoff`` in a clean checkout of commit 302f50e
(tag v1.5) beside the lock, with an empty build folder and 8 threads. In
4,394 s (73 minutes) it rebuilt the six levels from synthesis to GDS with
their views, ran the whole sign-off command on each configuration and
then the own checks of each. It exited 0 with all 64 own checks passing
(9 for the base, 10 for revision 2, 12 for revision 3 and 11 for each of
the grade and both derivatives) and the verdicts below::

    SIGNOFF PASS bhangra_css: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bhangra_css_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bhangra_css_rev3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bhangra_css_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bhangra_css_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bhangra_css_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The lock and record checks passed for every level, the derivative's
record with 18 figures within 2% of runs/signoff.csv, and its fault was
caught. The final DEFs have the SHA-256 sums listed below. The five
released levels keep those of release 1.4, and the derivative's is that
of lp-3.

====================  ============
Level                 final.def
====================  ============
base                  661b1a5e...
revision 2            579fecf4...
revision 3            b40e425e...
grade 1100            b66bdd4d...
compact derivative    ea914c25...
low-power derivative  906e9dcf...
====================  ============

CI (.ci/run in a clean clone with an empty HOME) passed on ed91cb1 in
814 s, with the derivative's bench, synthesis, flow to placement,
floorplan check and demonstration and early sign-off run. The commits
from ed91cb1 to 302f50e change records only.
