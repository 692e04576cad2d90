==========================================
bhangra-css first synthesis
==========================================

1. Run
======

The first synthesis of the whole RTL was run with ``make synth``, with
every unit at N_LOG2 = 10, the func constraints without their reset and
crossing exceptions (tools/README.rst) and the slow corner. The netlist
has 55,519 cells, 10,918 of them registers, and 14,920 um2 of cell
area, of which 6,863 um2 are the 13 macros. All flops are LVT, and SLVT
cells make up 7.4% of the standard cells, against a limit of 25%. The
netlist was proved equal to the RTL, with the macros compared at their
pins.

2. Counts against the estimate
==============================

The table below compares the cells of each unit with the estimate of
the specification (section 2). u_sched has no estimate of its own and is
counted with the rest. The u_regs row includes the few gates of the top
level, and the wrappers' row holds the 13 macros, the 64 clock gates and
the synchronizers' registers.

=========  ========  ========  ===========
Unit       Estimate  Cells     Difference
=========  ========  ========  ===========
u_frame       1,200       623       -48%
u_fft        18,000    21,963       +22%
u_store       2,000       484       -76%
u_remap       3,500     4,006       +14%
u_weight      2,500     1,743       -30%
u_ifft       18,000    24,796       +38%
u_ola         1,800       866       -52%
u_regs        2,500       858       -66%
u_sched           0        85
wrappers        500        95       -81%
total        50,000    55,519       +11%
=========  ========  ========  ===========

By the specification's groups the counts are as follows.

==================  ========  ========  ===========
Group               Estimate  Cells     Difference
==================  ========  ========  ===========
transforms            36,000    46,759       +30%
remap and weight       6,000     5,749        -4%
the rest               8,000     3,011       -62%
==================  ========  ========  ===========

The transforms take all of the excess, the inverse one 2,800 cells more
than the forward one. The rest came in well below its estimate, so the
total is 11% over the planned 50,000 and well within the limit of
100,000 cells.

3. Transform length
===================

N_LOG2 stays at 10. A synthesis of the same RTL with N_LOG2 = 9, which
was not simulated, gave 55,699 cells and 12 macros: no fewer cells, and
5% less area only by the macro it drops. The 1,024-point transform
therefore costs no logic over the 512-point one.

4. Timing
=========

The synthesis estimate of the layout meets 1 GHz with 2 ps to spare.
With ideal clocks and without wires, OpenSTA on the netlist and the func
constraints finds 73 ps of setup slack, in an FFT twiddle multiplier.
The reset and crossing bounds of 1,000 ps hold with at least 470 ps to
spare. The func and shift constraints pass the early sign-off run on
the netlist (sdc, constrained and exceptions), and every pattern in
them matches an object.

Synthesis builds the scan_mode bypass of the reset synchronizers for
srst_n and hs_reg_rst_n as a multiplexer with a consensus term. In func,
rst_n and reg_rst_n therefore still reach about 530 and 40 endpoints
behind these nets as far as the timer can tell. Sign-off's reset
crossing check has not been run and may count them.

5. Not checked
==============

Layout timing, hold, scan and power were not part of this run, and the
N_LOG2 = 9 netlist was neither simulated nor proved.

6. Synthesis of each level
==========================

The synthesis netlists of the base, revision 3, the grade and the
compact derivative were counted again on 21 December 2026 by a short
script over the netlist files, with no flow stage run. It counts the
instances by master name, takes the masters fakeram* and fakeregfile*
as the macros and the DFF masters as registers, and reads the Vt
flavour of every other cell from its suffix (_ASAP7_75t_L, _R or _SL).
Its counts of cells with the macros and of registers equal the counts
line that synthesis wrote to counts.txt beside each netlist. On altered
copies of the base's netlist it reported the difference of one removed
flip-flop, and it stopped on an unreadable statement, on an unknown
suffix and on a missing counts.txt.

The netlists are listed below with the target that built them.

==========================================  ====================================================
Netlist                                     Built by
==========================================  ====================================================
base, rtl/ at 1 GHz                         make synth (build/synth)
revision 3, patched RTL at 1 GHz            make rev3-synth, in the build of run
                                            release-5 (build/rev3/synth there)
grade, patched RTL at 909 ps                make grade-synth (build/grade/synth)
compact, patched RTL at 1 GHz with          make compact-synth (build/compact/synth)
revision 2's stream budgets
==========================================  ====================================================

The counts are compared below. Every netlist holds 13 macros. The first
cell column and the area count them, and the second cell column and
the Vt shares leave them out. The area is the one on the counts line,
which includes the 13 macros' 6,840.3 um2 (cell usage report, the same
in all four).

==============  ========  ========  =========  ============  ======  ======  ======
Netlist         Cells     Cells     Registers  Area, macros  LVT     RVT     SLVT
                with      without              included      (%)     (%)     (%)
                macros    macros               (um2)
==============  ========  ========  =========  ============  ======  ======  ======
base            54,874    54,861    10,918     14,850.3      39.1    49.7    11.2
revision 3      55,003    54,990    10,920     14,868.3      42.6    46.3    11.1
grade           56,807    56,794    10,920     15,012.2      35.9    55.0     9.1
compact         54,679    54,666    10,920     14,846.6      39.2    48.6    12.2
==============  ========  ========  =========  ============  ======  ======  ======

The Vt shares are of the standard cells by count. The three syntheses of
the patched RTL hold the same 10,920 registers, two more than the base's
(u_ola.out_clip and u_regs.u_core.sticky[4]). At 1 GHz the compact
derivative has 324 standard cells fewer than revision 3's synthesis and
a higher SLVT share. The grade's synthesis at 909 ps has the most cells
and the lowest SLVT share of the four.

These are counts of the synthesis netlists only. Layout, clock tree,
repair buffers and spare cells are not in them.
