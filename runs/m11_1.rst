==================================================
bhangra-css eleven-macro derivative, first layout
==================================================

1. Runs
=======

The eleven-macro derivative bhangra_css_m11 is the low-power
derivative's function with each transform's 128 and 64 delay lines in
one 128x64 register file, laid out afresh at 1 GHz on the base's die
with revision 2's pins (doc/spec.rst section 20, doc/floorplan.rst
section 18). Its power goal is at most 86.5 mW at SS over the bench's
whole workload run. The runs are listed below.

==============  =====================================================================
Run             What was run
==============  =====================================================================
m11-rtl-1       make m11-src, the locked bench's twelve runs in the simulator, make
                m11-bench, m11-coverage and m11-mutants on eco/m11/rtl.patch
                (commits 6e7bffc and cfa4e85)
m11-1           make m11-gds on the derivative's synthesis, with the file at the
                foot of the register-file column at x = 26.460 um
m11-2           m11-1 with the file kept off M5 tracks that cross its pins off
                their centre (MACRO_PIN_EDGE_CLEAR, commit 688aa36), then make
                m11-own-checks
m11-pw-p        make m11-power-placed, the layout tool's power of m11-2's placement
m11-pw-c        make m11-power-cts, the same after the clock tree
m11-pw-2        make m11-steady-power, the sign-off power of m11-2 in the steady
                window
m11-so-1        signoff run signoff/bhangra_css_m11.toml on m11-2
m11-so-2        signoff run signoff/bhangra_css_m11.toml --record on m11-2
release-8       make signoff in a clean checkout of the release commit 6eb8871
                (tag v1.6) beside the lock, which rebuilds and judges all seven
                levels (5,027 s, doc/releases.rst section 8.2)
==============  =====================================================================

Run lp-so-2 and lp-pw-2 of runs/lp_1.rst are the low-power derivative's
figures against which the derivative is compared.

2. RTL
======

eco/m11/rtl.patch is applied after eco/lp/rtl.patch to a copy in
build/m11/src. It replaces css_rf_64x64 by css_rf_128x64, a wrapper of
fakeregfile_128x64 that serves two lines, and gives both transforms the
port schedule of doc/spec.rst section 20.3. The locked bench passed its
twelve runs on the patched RTL in the four-state simulator, at 500 MS/s
and a latency of 4,156 cycles, with no assertion fired, and passed in
the sign-off command (16 of 16 items, m11-so-2).

A scratch copy in which u_fft's lines took the high point from the
macro's read data at the second edge, as in the low-power RTL, failed the
workload run with 5,130 errors from output block 0 (doc/design_review.rst,
M1). A scratch copy with u_ifft's write owner inverted fired the new
assertion that the line without the port makes no request, 19,970 times
in r1_tone. Neither copy was kept.

The own bench tests/m11 (clk_reset, first_even, first_odd) passed, and
its runs reached both jump parities of the IFFT's position at the first
in_first (tests/m11/README.rst).

3. Synthesis
============

Synthesis at 1 GHz kept the settings of the low-power derivative, with
the 128x64 register file's view read beside the other macros. Cells
include the macros where the table says so, and the Vt shares are of the
standard cells alone.

=====================  ==================  ==================
Figure                 Low-power           Eleven-macro
=====================  ==================  ==================
cells, macros in       55,808              55,603
cells, macros out      55,795              55,592
macros                 13                  11
registers              11,048              11,206
area, macros in        14,958.9 um2        14,649.0 um2
LVT / RVT / SLVT (%)   39.1 / 48.1 / 12.8  40.3 / 47.1 / 12.6
estimate of layout     met, 2 ps           met, 0 ps
=====================  ==================  ==================

The 158 more registers are mostly the word registers of rule 1 of the
port schedule, 160 bits in all: 32 in each of u_fft's two lines, 32 in
u_ifft's 128 line and 64 in u_ifft's 64 line. The wrappers' eight enable
and owner registers take the place of the lines' eight request
registers. The registers of the two synthesis netlists were compared by
name, and the remaining two are registers of the low-power derivative
that lost their loads. u_ifft.position_7[0] is removed because u_stage_7
now takes bit 0 of its position from position_6, and
u_ifft.u_stage_6.g_two_points.address[5], a constant 0 that was kept
because it drove the top address bit of the 64 line's file, is removed
because the shared file takes only five address bits from that line.

4. Placement, clock tree and routing
====================================

Both attempts ran the low-power derivative's stages with
flow/settings_m11.tcl. Placement, clock tree and global routing of m11-1
were as in m11-2 but for the file's place. m11-1's stage reports after
its placement were overwritten by m11-2 and are not given. The attempts
are compared below. Slacks are the flow's own, with the placement
estimate up to the tree and the extracted parasitics after routing.

===============================  ================  ================
Figure                           m11-1             m11-2
===============================  ================  ================
u_fft.u_d128_64 at x             26.460 um         26.352 um
placed WNS / TNS, SS             0 / 0 ps          0 / 0 ps
worst placed path                +14.5 ps          +15.0 ps
after the tree, setup SS / FF    not kept          +20.3 / +307.3
after the tree, hold FF          not kept          +10.0 ps
global routing overflow          0                 0
tightest gcell                   not kept          88%
router markers                   3                 0
final setup SS / hold FF         --                +19.6 / +7.4 ps
hold buffers                     --                1,275
scan-input buffers               --                52
===============================  ================  ================

The ten worst placed paths of m11-2 are listed below. Six end in a
twiddle multiplier of a transform and four in the overlap-add's output
registers at the pins.

==========  ====================================================  ============================================
Slack (ps)  Start                                                 End
==========  ====================================================  ============================================
+15.0       u_fft.g_stage[7] ... u_twiddle.s[9]                   u_fft.g_stage[7] ... u_cmul.im_s_high[22]
+15.3       u_ola.sum_q[1]                                        u_ola.out_q[9]
+17.2       u_weight.ifft_data[17]                                u_ifft.u_stage_1 ... line[0][30]
+17.3       u_ola.sum_q[1]                                        u_ola.out_q[8]
+18.3       u_ola.sum_q[1]                                        u_ola.out_q[3]
+19.2       u_ifft.u_stage_6.out_data[21]                         u_ifft.u_rotate_3.u_cmul.re_s_low[22]
+19.7       u_ola.sum_q[1]                                        u_ola.out_q[7]
+20.1       u_ifft.u_rotate_2.u_twiddle.s[2]                      u_ifft.u_rotate_2.u_cmul.im_s_low[23]
+20.6       u_weight.ifft_data[17]                                u_ifft.u_stage_1 ... line[0][18]
+21.4       u_ifft.u_stage_8.out_data[16]                         u_ifft.u_rotate_4.u_cmul.re_c_low[23]
==========  ====================================================  ============================================

m11-1 routed with three markers on M4 at u_fft's rdata_out[0] (34.72 to
34.79 um, 12.97 to 13.06 um): one end-of-line and two metal spacings
against the file's own VSS stripe and its obstruction. An M5 track
crossed the file's pins 4 nm off their centre, the router dropped a via
there, and its M4 stub came within spacing of the stripe, which stands
24 nm from the pins. A reroute of that net alone, with the rest fixed,
gave the same three markers. u_ifft's file, where no M5 track crosses
its pins, routed cleanly. m11-2 moves a file whose pins such a track
crosses by whole sites, here two sites west, and routed with no marker
(doc/floorplan.rst section 18.1). The ECO stage had nothing to repair.

The tightest gcell of the flow's global routing, 88%, lies north of the
bin store at (99.2, 125.4) um. The open router's heat map of the same
placement (doc/bhangra_css_m11_congestion.png) is compared below with
the low-power derivative's.

===========================  ==============  ==============
Heat map                     Low-power       Eleven-macro
===========================  ==============  ==============
99th percentile              82.9%           79.4%
gcells at 90% or more        88              45
gcells at 100%               4               3
===========================  ==============  ==============

The full gcells stay at x = 194.1 um, on the pin edge of u_ifft's file
(y = 17.95, 28.79 and 39.61 um), where its pins enter. The low-power
derivative's fourth, at y = 53.3 um, lay at the pin edge of the second
64x64 file, and those rows are now free channel. The gcells at the pin
edge are the ones that hold the file's 212 pins, so they cannot empty
while the pins stand there, and detailed routing closed them with no
marker.

4.1 Clock tree
--------------

The tap rounds hung both gates of each file on the same tap point as the
256 delay's gate. The gates and macro pins stand as listed below (SS,
final layout, register mean 226.7 ps by the own clock check).

=================================  ================  ================
Gate                               Gate clock pin    Macro clock pin
=================================  ================  ================
u_fft.u_d128_64, write / read      99.3 / 99.2 ps    36.1 / 35.8 ps
                                   early             early
u_ifft.u_d128_64, write / read     97.1 / 96.1 ps    32.6 / 31.3 ps
                                   early             early
all 13 gates                       89.2 to 122.9 ps  24.4 to 45.1 ps
                                   early             early
=================================  ================  ================

The worst gate enable setup after the tree was +593.1 ps at SS, with no
exception.

4.2 Hold on the macro inputs
----------------------------

The own port query (flow/port_slacks.tcl, run by make port-slacks-lp and
its siblings) reads the hold at FF of every macro input pin with a timed
hold check, on each level's final layout with its sign-off run's
extraction. The figures are listed below.

=========================  =======  ===========  =======  ===========  ===========
Level (run)                Worst    10th worst   Median   Under 15 ps  Timed pins
=========================  =======  ===========  =======  ===========  ===========
low-power (lp-so-2)        +9.98    +12.49       +21.70   98           1,063
compact (compact-so-4)     +10.10   +11.83       +23.53   95           995
eleven-macro (m11-so-2)    +10.77   +13.60       +20.64   37           913
=========================  =======  ===========  =======  ===========  ===========

The derivative's macro inputs keep at least the low-power derivative's
hold, so the shared files kept the macros' early clock. The records of
the low-power derivative gave +12.2 ps as its worst, from a query on the
flow's extraction that was not kept. The hold repair inserted 1,275
buffers at the tree, against 1,417 in the low-power derivative.

5. Power
========

5.1 Low-power derivative against the derivative
-----------------------------------------------

m11-so-2 and m11-pw-2 measured m11-2 as lp-so-2 and lp-pw-2 measured
the low-power derivative. The sign-off figures are listed below, in mW.
They rest on the memories' typical-only views and are estimates.

================================  ==========  ==========  ==========  ==========
Figure                            Low-power,  Low-power,  Eleven,     Eleven,
                                  whole run   steady      whole run   steady
================================  ==========  ==========  ==========  ==========
total                             89.62       96.88       85.80       93.11
internal                          45.20       50.36       45.31       50.52
switching                         8.99        11.10       9.30        11.41
leakage                           2.43        2.42        2.19        2.18
clock                             5.15        5.16        5.31        5.32
sequential                        14.32       16.15       14.52       16.39
combinational                     8.91        11.64       9.08        11.80
macro, with the specification's   61.24       63.93       56.89       59.59
specification's macro powers      33.00       33.00       29.00       29.00
================================  ==========  ==========  ==========  ==========

make m11-power-against (flow/power_split.py with --macro-map) compares
each shared file with the two register files it replaces.

=============================  ===========  ===========  ===========  ===========
Part (instances)               Low-power,   Eleven,      Low-power,   Eleven,
                               whole run    whole run    steady       steady
=============================  ===========  ===========  ===========  ===========
u_fft's register files         5.68         5.51         5.70         5.53
u_ifft's register files        5.69         5.51         5.70         5.53
all macros                     28.24        27.89        30.93        30.59
clock buffers and gates        5.15         5.31         5.16         5.32
flip-flops                     14.32        14.52        16.15        16.39
the rest                       8.91         9.08         11.64        11.80
=============================  ===========  ===========  ===========  ===========

5.2 Saving of each change
-------------------------

The saving of each change is listed below, in mW, from the tables above.

=========================================  ==========  ==========
Change                                     Whole run   Steady
=========================================  ==========  ==========
two macros fewer, specification's power    4.00        4.00
two macros fewer, Liberty leakage          0.26        0.26
macro clock pins                           0.09        0.07
word and owner registers, multiplexers,    -0.53       -0.56
tree (clock, flip-flops, rest)
total                                      3.82        3.77
=========================================  ==========  ==========

The file's two clock pins are clocked in every cycle of steady traffic,
as the four half-busy pins they replace were, so the macro clock energy
stays within 0.1 mW. The new standard cells cost 0.53 mW over the whole
run, above the 0.2 to 0.4 mW of the plan: 0.20 mW in flip-flops, mostly
the word registers of u_ifft, 0.17 mW in other cells and 0.16 mW in the
clock tree that reaches the 158 new registers. The whole-run figure is
3.5% below the low-power derivative's 89.6 mW and 0.70 mW under the goal.

5.3 Stage power
---------------

The layout tool's power on the bench's activity (tools/power.mk) gave
80.81 mW on the placement (no clock tree yet) and 86.22 mW after the
tree, against the sign-off figure of 85.80 mW, with 29.0 mW of the
specification's macro powers in each.

6. Sign-off
===========

m11-so-2 passed every check, and wrote the derivative's rows of
runs/signoff.csv. m11-so-1, run before them, had failed only the record
check for want of those rows. Some lines of m11-so-2 are quoted below.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        10 of 10 items passed
   PASS  faults       1 of 1 items passed
   SIGNOFF PASS bhangra_css_m11: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its figures are listed below beside the low-power derivative's (lp-so-2).
The stream and scan-input figures are the own port query's on the
sign-off run's extraction, which equals every figure that the command
reports (section 6.1).

==============================  ============================  ============================
Figure                          Low-power derivative          Eleven-macro derivative
==============================  ============================  ============================
setup, SS                       +36.0 ps                      +30.3 ps (u_fft stage 3
                                                              twiddle c[9] to
                                                              cmul.im_c_high[22])
setup, FF                       +320.6 ps                     +316.3 ps
hold, FF                        +8.7 ps                       +7.4 ps (u_regs tbl_wdata[6]
                                                              to u_remap tbl_rdata[6], SI)
hold, SS                        +20.2 ps                      +21.1 ps
stream inputs, setup SS         +258.9 ps (in_q[1])           +270.4 ps (in_q[0])
stream outputs, setup SS        +220.1 ps (out_q[6])          +210.8 ps (out_i[3])
stream inputs, hold FF          +18.7 ps (in_i[8])            +15.2 ps (in_q[11])
stream outputs, hold FF         +47.6 ps (out_valid)          +51.0 ps (out_valid)
scan inputs, hold FF            +35.7 ps (scan_in[15])        +27.8 ps (scan_in[13])
insertion delay, SS (own)       234.1 to 251.2 ps             216.4 to 234.5 ps, macros
                                                              latest 203.0 ps (limit 350)
port registers (own)            within 2.7 ps of 240.3 ps     within 5.8 ps of 226.7 ps
                                                              (limit 30), 1.1 to 6.0 um
                                                              from their pins
macro clock offset (own)        32.2 to 47.9 ps early         24.4 to 45.1 ps early
                                                              (planned 40 +- 20)
SLVT share (own)                11.9%                         11.8% (7,227 of 61,109)
utilization                     51.90%                        51.05%
drop, VDD / VSS                 1.21% / 1.01%                 1.21% / 0.98% (7.61 mV /
                                                              6.18 mV at u_remap.u_slots)
power, whole run                89.62 mW                      85.80 mW (at most 86.5)
coverage, lines / branches      960/968, 459/464              998/1006, 485/490
mutants, all / control          29/30, 18/20                  29/30, 18/20
gate simulation                 24/24                         24/24
DRC                             0                             0
==============================  ============================  ============================

The fault owner_parity_broken was caught by test=workload with
"css_rf_128x64: write port asked for by both lines" in u_fft's file.

6.1 Stream slacks
-----------------

The records of release 1.5 gave the low-power derivative's stream input
slack as +223.1 ps, an own query's +258.8 ps less 35.7 ps, because that
query's output slack had read 184.4 ps against the command's 220.1 ps.
The cause was not the mean clock arrival. The router's timer, in which
the query ran, counts an output delay's reference pin as a capture clock,
with its early arrival and a reconvergence credit for setup, where the
sign-off timer counts its late arrival as for the data. Inputs agreed,
so the input figure needed no adjustment, and the command's own timing
gives +258.9 ps. The query now runs in openroad, one corner a session, on
the sign-off run's extraction, and gives the figures below. Every figure
that the command reports in its items equals the query's within 1 ps.

==========  ========================  ============  ============
Level       Figure                    Command       Query
==========  ========================  ============  ============
low-power   output setup, SS          +220.13       +220.129
low-power   output hold, FF           +47.637       +47.637
compact     output setup, SS          +232.10       +232.098
compact     scan-input hold, FF       +4.852        +4.852
eleven      output setup, SS          +210.78       +210.778
eleven      output hold, FF           +51.019       +51.019
==========  ========================  ============  ============

The input figures and the scan-input holds of the low-power and
eleven-macro derivatives are not items of the command. On the low-power
and compact layouts they equal the command's per-endpoint timing
(timing/func/SS and FF), which was compared by hand. The flow's own
stages in the router still read the stream outputs about 35 ps short at
SS, which only makes their repair cautious. They were left as they are,
so that the released levels rebuild to the same layouts.

7. Own checks
=============

make m11-own-checks passed every check, listed below.

=========================  ==========================================================
Check                      Result
=========================  ==========================================================
scan shift                 16 chains, 835 shift cycles, SCAN PASS; clk chains 738 to
                           739 flip-flops
four-state                 FOURSTATE PASS on the synthesis
clock check                insertion, port skew and macro clock offset as in
                           section 6, 11 macros of 11, 13 macro clock pins
SLVT share                 11.8%
floorplan                  0 failed, with the derivative's profile and records
feed points                294 on VDD, 252 on VSS
spares                     720 cells in 36 clusters, greatest distance 34.6 um
synthesis proof            EQUIVALENT, 15 s
layout proof               EQUIVALENT, 15 s
=========================  ==========================================================

make m11-floorplan-check-demo ran the check on the low-power
derivative's placed layout, which failed on its thirteen macros and its
foreign register-file master, as it must.

8. Open items
=============

* Mutants 29, 97 and 100 survive as in the low-power derivative. They are
  listed misses with an output comparison over 19 bench runs, not a
  proof (tests/m11/README.rst section 5).
* The staged variant of M2 was not simulated. The locked bench's latency
  and outputs are the test.
* m11-1's reports after placement were not kept.
* Hold at FF is +7.4 ps on an internal scan path, above 0 but under the
  low-power derivative's +8.7 ps. The scan inputs keep +27.8 ps, above
  the required +8 ps.
