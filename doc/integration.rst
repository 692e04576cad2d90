==========================================
bhangra-css integration notes
==========================================

1. Instance
===========

The chip holds eight instances of bhangra_css, two for each satellite
input. Every instance runs on the same clk (1.0 GHz) and sees the same
blk_strobe, so that all eight share one block grid. The register port runs
on its own reg_clk (100 MHz), asynchronous to clk. The block is one hard
macro, delivered as GDS, LEF abstract, Liberty for SS, TT and FF, netlist,
SPEF, SDC and pin-order file (section 5).

2. Revisions, pins and budgets
==============================

The block comes in three revisions with the same clocks, ports and
latency. The base revision places the output bus east of the centre.
Revision 2, made by eco/eco.tcl on the base's routed layout, moves it
west of the input bus for the top's revised floorplan and takes wider
stream budgets (doc/spec.rst section 15). Revision 3 is revision 2 with a
metal-only change of function: STATUS.CLIP and ID.VERSION 0x02
(doc/spec.rst section 16). It has revision 2's pins, budgets, outline,
cell placement and front-end layers, and its GDS differs from revision
2's on V1, M2, V2 and M3 only (runs/rev3_1.rst). The top uses the views
of the revision that matches its floorplan and its masks.

The stream ports and the strobe sit on the south edge in the spine's pin
order, the register port and scan on the north edge (doc/interface.rst
section 1, doc/floorplan.rst sections 4 and 12). Every port is registered
at the pin. The budgets count from the mean clock arrival of clk, which
the block's clock tree keeps within 350 ps of the clk pin. They are
listed below for both revisions.

================================  ================  ================  ==========
Ports                             Base              Revision 2        Clock
================================  ================  ================  ==========
in_valid, in_i, in_q, blk_strobe  input 400 ps      input 500 ps      clk
out_valid, out_i, out_q           output 420 ps     output 550 ps     clk
out_* pins, south edge            x 117.4-140.4 um  x 3.0-26.0 um     --
in_*, blk_strobe, clk, rst_n      x 88.6-115.5 um   x 88.6-115.5 um   --
reg_*                             4 ns each way     4 ns each way     reg_clk
scan_*, func mode                 400 and 420 ps    400 and 420 ps    clk
scan_*, shift mode                4 ns each way     4 ns each way     clk, reg_clk
================================  ================  ================  ==========

The pin-order files give each pin's edge, order and centre:
flow/bhangra_css.pins for the base and eco/bhangra_css.pins for revision
2. The drivers are taken as BUFx4f_ASAP7_75t_R and the loads as 10 fF.

The supplies enter on the block's M7 straps, VDD centred at x = 3.08 +
5.4 k um and VSS at x = 3.88 + 5.4 k um. The block draws nothing on M8 or
M9, which carry the top's power. Its static drop (1.91% on VDD and 1.56%
on VSS in the base's run signoff-5) assumes horizontal M8 straps of
1.6 um from the top, one for each net every 21.6 um, VDD centred at
y = 10.8 + 21.6 k um and VSS 10.8 um above each, with vias at every
crossing with the M7 straps. The top's own drop adds to the block's.

3. Bring-up
===========

A working sequence for software and the combiner is given below.

1. Release rst_n and reg_rst_n. Every bin is muted. The register port
   leaves reset only once reg_clk runs.
2. Write the staged table: SLOT_START[j] and then SLOT_WORD[j] with
   ENABLE set, for each slot that is used. Slots that are not written stay
   disabled.
3. Write COMMIT with HALF = 1 (the staged half after reset) on every
   instance, and read COMMIT until ARMED is 1 on all eight.
4. The combiner sends the first blk_strobe to all instances. It starts the
   schedule and takes the commit; the table is used from output block 0.
5. For a later change, write the staged half of each instance, write
   COMMIT naming that half, read ARMED as 1 on all eight, and only then
   send one blk_strobe on the block grid. Every instance changes on the
   same output sample, 1,597 cycles after the strobe.

The combiner must not send blk_strobe on every block: a strobe that falls
while only some instances are armed would switch them on different blocks
(doc/design_review.rst, S1). A strobe off the grid is ignored and flagged
in STATUS.OFFGRID.

4. Resets
=========

rst_n stops the schedule, mutes every bin and clears the enables, the
commit and the status; the table's fields survive. After rst_n the
instance waits for a new first strobe, which the combiner sends on its
grid. reg_rst_n alone resets only the register port's handshake; traffic
goes on. A request held across either reset is carried out after it, and
a write that was carried out before the reset is not carried out again
(doc/spec.rst section 10.2).

5. Views
========

``make views`` builds the hand-off views of every level into folders of
their own, build/views/base, rev2, rev3, grade, compact, lp, m11 and
rev4. Each folder
holds the views below. Revision 2's folder also holds the ECO script and
its constraints (eco.tcl, func.sdc), revision 3's the constraints, the
ECO table and the RTL patch (func.sdc, table.csv, rtl.patch), the
grade's its two constraint files (func_1100.sdc, shift_1100.sdc), and
the derivative's its two (func_compact.sdc, shift_compact.sdc, with the
shift.sdc that the latter reads). Revision 4's folder holds the ECO as
it ran: the RTL patch, the added logic, the derivation and ECO scripts,
the change list and the chain report (rtl.patch, logic.sv, derive.py,
eco.tcl, change.csv, scan_chains.rpt), with func.sdc.

===================  ==========================  ================================
View                 File                        Rests on
===================  ==========================  ================================
layout               bhangra_css.gds             the kit's cells; the memories are
                                                 empty cells, judged by their LEF
abstract             bhangra_css.lef             the routed layout
timing model         bhangra_css_SS.lib, _TT,    extracted parasitics and the
                     _FF                         memories' typical-only views
netlist              bhangra_css.v               the routed layout, without fill
parasitics           bhangra_css_SS.spef, _TT,   the kit's extraction rules
                     _FF
constraints          bhangra_css.sdc             the revision's func constraints
pin order            bhangra_css.pins            the routed layout
spare cells          bhangra_css.spares          the routed layout, after the
                                                 spare check passed
===================  ==========================  ================================

The Liberty views are written one corner a session, from constraints
without the driving cells, so that the top reads the block's own
clock-to-output at each corner. The memories have typical timing views
only, so every path through a memory in these views is an estimate, and
the memories' power is the Liberty figure plus the specification's macro
power. The SDC is written by the layout tool and reads without the
sign-off command's files.

From release 1.1 both revisions carry 36 clusters of 20 spare cells
(doc/floorplan.rst section 13). bhangra_css.spares lists every spare
instance with its master, place, orientation and cluster, and a
metal-only change starts from it. Every free spare input is tied to its
cluster's TIELOx1 and every other output is open. The spare flip-flops
are clocked from clk at leaves of the tree, and a free one is on no scan
chain.

From revision 3 on, bhangra_css.spares also marks each spare as used or
free. The 20 cells that revision 3 uses are listed in its ECO table with
their nets, and a later change starts from the free ones. The 720 spare
cells of revision 2, the grade and the derivatives are all free.

6. Revision 3 for integration
=============================

Revision 3 needs nothing new from the top. Its ports, pin places, pin
order, budgets, clocks, supplies, feed points and outline are those of
revision 2, so the top's floorplan, routing and constraints stay as they
are for revision 2. Its views replace revision 2's one for one. The
changes seen from outside are listed below.

=======================  ===================================================
Item                     Change from revision 2
=======================  ===================================================
register map             STATUS bit 4 CLIP, ID.VERSION 0x02 (doc/interface.rst
                         section 3.4)
masks                    V1, M2, V2 and M3; every other layer as in
                         revision 2
timing views             new Liberty, SPEF and netlist; the stream ports'
                         timing is that of revision 2 within the figures of
                         runs/rev3_1.rst
scan                     the same 16 chains; the two new flip-flops
                         (u_ola.out_clip in spare_c34_sdfhx1_0,
                         u_regs.u_core.sticky[4] in spare_c30_sdfhx1_0) are
                         on no chain (doc/floorplan.rst section 14.3), so a
                         test program must take them as uncontrolled (X)
                         sources; sticky[4] reaches the scanned
                         cross_rdata[4]
=======================  ===================================================

Software that runs on several revisions reads ID.VERSION first and uses
CLIP only where it reads 0x02. Where the eight instances of a chip mix
revisions, CLIP reads 0 on the instances of the base and revision 2.

7. Table switch across the eight instances
==========================================

All eight instances switch tables on the same output block, so the
latency of both revisions is exactly L = 4,156 cycles. The combiner sends
blk_strobe to start the schedules and then only to switch tables, and
only after software has read COMMIT.ARMED as 1 on all eight instances
(section 3, doc/spec.rst section 7.4). Every instance then changes on the
same output sample, 1,597 cycles after the strobe. A top may mix
revisions only if it keeps this rule, which holds for both.

8. Speed grade 1100 for integration
===================================

The speed grade bhangra_css_1100 is revision 3's function with clk at
909 ps (1.1 GHz), laid out afresh on the same die (doc/spec.rst section
17, doc/floorplan.rst section 15). It drops into the site of the other
levels. Bring-up, resets and the table switch of sections 3, 4 and 7 are
those of revision 3, counted in clk cycles. The items that the top sees
are compared below.

=======================  ===========================  ===========================
Item                     Revision 3                   Grade 1100
=======================  ===========================  ===========================
clk                      1,000 ps (1.0 GHz)           909 ps (1.1 GHz)
streams                  500 MS/s                     550 MS/s
latency L                4,156 cycles, 4.156 us       4,156 cycles, 3.778 us
in_*, blk_strobe         input 500 ps, 500 ps left    input 500 ps, 409 ps left
                         in the block                 in the block
out_*                    output 550 ps, 450 ps left   output 550 ps, 359 ps left
scan_*, func mode        400 and 420 ps               363.6 and 381.8 ps
reg_*, reg_clk           4 ns each way, 100 MHz       4 ns each way, 100 MHz
pins                     revision 2's                 revision 2's, placed by the
                                                      floorplan
register map             CLIP, ID.VERSION 0x02        CLIP, ID.VERSION 0x02
scan                     CLIP's two flip-flops on no  CLIP's two flip-flops on
                         chain                        the clk chains, with the
                                                      grade's own lengths and
                                                      patterns
spare cells              20 used, 700 free            720 free
macro power for the      the base's figures           1.1 times the base's
drop                                                  (doc/spec.rst section 17.4)
outline, supplies,       228.96 x 143.10 um, M7       the same
feed points              straps of section 2
masks                    revision 2's, with V1, M2,   every layer, from a layout
                         V2 and M3 changed            of its own
views                    build/views/rev3             build/views/grade
=======================  ===========================  ===========================

The stream budgets stay in picoseconds, because the top's wires do not
speed up with the grade, so the top's side of every stream path keeps
its time. They count from the mean clock arrival of clk at the port
registers, as before.

Every instance runs on the one clk of the chip, so a chip at 1.1 GHz
uses the grade for all eight. The other levels are signed off at 1.0 GHz
only. The register map does not tell the grade from revision 3, since
ID reads 0x4353_020A on both. Slots are set in bins, and a bin of the
grade spans 537.16 kHz against 488.28 kHz (doc/spec.rst section 17.4),
so software that converts frequencies to bins must use the grade's
spacing.

A test program of revision 3 does not fit the grade. Its chains hold
u_ola.out_clip and u_regs.u_core.sticky[4] as well, and their lengths
and order come from the grade's own layout, so the grade needs patterns
of its own. CLIP's logic is then covered by scan, unlike revision 3's.

make views writes the grade's views into build/views/grade, beside
build/views/base, rev2 and rev3, with the files of section 5. Its
pin-order file gives revision 2's places.

9. Compact derivative for integration
=====================================

The compact derivative bhangra_css_compact is revision 3's function at
1 GHz on a die of 80% of the base's area, for a chip whose spine is
shorter (doc/spec.rst section 18, doc/floorplan.rst section 16). Bring-up,
resets, register map and table switch are those of revision 3. The
items that the top sees are compared below.

=======================  ===========================  ===========================
Item                     Revision 3                   Compact derivative
=======================  ===========================  ===========================
outline                  228.960 x 143.100 um         204.768 x 127.980 um
                                                      (26,206 um2)
clk, reg_clk             1.0 GHz, 100 MHz             1.0 GHz, 100 MHz
in_*, blk_strobe         input 500 ps, 500 ps left    the same
out_*                    output 550 ps, 450 ps left   the same
reg_*, scan_*            4 ns each way                the same
output bus               x = 2.988 to 26.028 um       the same
input bus                x = 88.572 to 111.612 um     x = 76.476 to 99.516 um
blk_strobe, clk, rst_n   113.532 to 115.452 um        101.436 to 103.356 um
north pins               centred on x = 114.480 um    centred on x = 102.384 um
M7 supply straps         k = 0 to 41                  k = 0 to 37
feed points, VDD / VSS   294 / 252                    228 / 190
static drop, VDD / VSS   1.91% / 1.56%                1.51% / 1.92%
scan                     CLIP's flip-flops on no      CLIP's flip-flops on the
                         chain                        clk chains, own patterns
views                    build/views/rev3             build/views/compact
=======================  ===========================  ===========================

The top places the derivative in an outline of 204.768 x 127.980 um with
the south edge on the spine. Its pins stand on M5 at the places of
flow/bhangra_css_compact.pins, which the views folder holds as
bhangra_css.pins: the stream buses and blk_strobe, clk and rst_n on the
south edge in revision 2's order, the register port and scan centred on
the north edge. The stream budgets count from the mean clock arrival of
clk at the port registers, which stand within 7 um of their pins.

The block's supply pins are its M7 straps, VDD at x = 3.08 + 5.4 k um and
VSS at x = 3.88 + 5.4 k um for k = 0 to 37, and nothing is drawn on M8
or M9. Its drop (run compact-so-4) assumes the top's horizontal M8 straps
of section 2, 1.6 um wide, one for each net every 21.6 um, VDD centred at
y = 10.8 + 21.6 k um and VSS 10.8 um above each, with vias at every
crossing, which gives 228 feed points on VDD and 190 on VSS. The top's
own drop adds to the block's.

The derivative's hold slack at FF is +4.9 ps, on a scan input into a
flip-flop's SI pin in the func mode. A top that times the block flat
loses some picoseconds of hold against the block alone, so the top's
scan input paths to the derivative should keep that margin. The chains
hold the derivative's own lengths and order, so its test patterns are
its own.

10. Low-power derivative for integration
========================================

The low-power derivative bhangra_css_lp is revision 3's function at
1 GHz on the base's die with revision 2's pins, at lower power
(doc/spec.rst section 19, doc/floorplan.rst section 17). It drops into
the base's site. Bring-up, resets, register map and table switch are
those of revision 3. The items that the top sees are compared below.

=======================  ===========================  ===========================
Item                     Revision 3                   Low-power derivative
=======================  ===========================  ===========================
outline                  228.960 x 143.100 um         the same
clk, reg_clk             1.0 GHz, 100 MHz             the same
in_*, blk_strobe         input 500 ps, 500 ps left    the same
out_*                    output 550 ps, 450 ps left   the same
reg_*, scan_*            4 ns each way                the same
pin places               eco/bhangra_css.pins         the same, recorded in
                                                      flow/bhangra_css_lp.pins
port registers           inputs at their pins,        every stream register
                         outputs east of the centre   within 10 um of its pin
M7 supply straps         k = 0 to 41                  the same
feed points, VDD / VSS   294 / 252                    the same
power, whole workload    108.7 mW                     89.6 mW
run, SS
power, steady window     113.3 mW                     96.9 mW
static drop, VDD / VSS   1.91% / 1.56%                1.21% / 1.01%
scan                     CLIP's flip-flops on no      every flip-flop on the
                         chain                        chains, own patterns
views                    build/views/rev3             build/views/lp
=======================  ===========================  ===========================

The top places the derivative in the base's outline with the south edge
on the spine, and needs no change of its own wiring, straps or budgets.
The pins stand on M5 at the places of eco/bhangra_css.pins, which the
views folder holds as bhangra_css.pins. The block's supply pins are its
M7 straps, VDD at x = 3.08 + 5.4 k um and VSS at x = 3.88 + 5.4 k um for
k = 0 to 41, and the drop assumes the top's M8 straps of section 2 with
294 feed points on VDD and 252 on VSS, as for the base.

The power figures are the sign-off command's at SS over the bench's
workload run, with the specification's 33.0 mW of macro power included.
They rest on the memories' typical-only views and are estimates. The
block's current therefore falls by about 19 mW against revision 3 over
the workload run and by about 16 mW in steady traffic. The macros are
gated only while they are idle, so the saving depends on the traffic,
and a top that budgets its supply for the worst case should take the
steady figure.

Every macro is clocked through a clock gate whose test input is
scan_mode, so the macros are clocked in every shift cycle as before.
The scan inputs keep at least 30 ps of hold at FF inside the block, so
a top that times the block flat keeps margin on them. The chains hold
the derivative's own lengths and order, so its test patterns are its
own.

11. Eleven-macro derivative for integration
===========================================

The eleven-macro derivative bhangra_css_m11 is the low-power derivative's
function with each transform's two short delay lines in one 128x64
register file (doc/spec.rst section 20, doc/floorplan.rst section 18).
It suits a chip whose memory set has fakeregfile_128x64 and no 64x64
register file. It drops into the base's site as the low-power derivative
does. Bring-up, resets, register map and table switch are those of
revision 3. The items that the top sees are compared below.

=======================  ===========================  ===========================
Item                     Low-power derivative         Eleven-macro derivative
=======================  ===========================  ===========================
outline                  228.960 x 143.100 um         the same
clk, reg_clk             1.0 GHz, 100 MHz             the same
in_*, blk_strobe         input 500 ps, 500 ps left    the same
out_*                    output 550 ps, 450 ps left   the same
reg_*, scan_*            4 ns each way                the same
pin places               eco/bhangra_css.pins         the same, recorded in
                                                      flow/bhangra_css_m11.pins
port registers           within 10 um of their pins   the same
M7 supply straps         k = 0 to 41                  the same
feed points, VDD / VSS   294 / 252                    the same
macros                   13: four fakeregfile_64x64   11: two fakeregfile_128x64
                         and nine RAMs                and the same nine RAMs
power, whole workload    89.6 mW                      85.8 mW
run, SS
power, steady window     96.9 mW                      93.1 mW
static drop, VDD / VSS   1.21% / 1.01%                1.21% / 0.98%
scan                     every flip-flop on the       the same, the derivative's
                         chains                       own lengths and order
views                    build/views/lp               build/views/m11
=======================  ===========================  ===========================

The top places the derivative in the base's outline with the south edge
on the spine, and needs no change of its own wiring, straps, feed points
or budgets. The pins stand on M5 at the places of eco/bhangra_css.pins,
which the views folder holds as bhangra_css.pins.

The block has no memory test of its own. A top that puts a test collar
on each macro sees the eleven instances of doc/spec.rst section 20.2, two
fewer than in the low-power derivative. Each register file
(u_fft.u_d128_64.u_mem and u_ifft.u_d128_64.u_mem) is wrapped by
css_rf_128x64, which drives wclk and rclk through two clock gates whose
test input is scan_mode, so both are clocked in every shift cycle. Its
words 0 to 95 hold the two delay lines in mission mode and words 96 to
127 are never used by the function, so a memory test covers all 128
words as for any other macro. The collar must leave the wrapper's
enables and the gates' test input as they are, because each port's
enable drives both its gate and the macro.

The power figures are the sign-off command's at SS over the bench's
workload run, with the specification's 29.0 mW of macro power for eleven
macros included. They rest on the memories' typical-only views and are
estimates. The two register files are clocked in every cycle of steady
traffic, so the figures hold for any traffic that the low-power
derivative's steady figure holds for, less about 3.8 mW.

The scan inputs keep at least 27 ps of hold at FF inside the block, and
the stream ports the margins of runs/m11_1.rst section 6. The chains hold
the derivative's own lengths and order, so its test patterns are its
own.

12. Revision 4 for integration
==============================

Revision 4 needs nothing new from the top's floorplan. Its ports, pin
places, pin order, budgets, clocks, supplies, feed points and outline
are those of revision 3, and its views replace revision 3's one for one.
It is the revision for a chip whose LNB inverts each sub-band, such as
the C-band one. The changes seen from outside are listed below.

=======================  ===================================================
Item                     Change from revision 3
=======================  ===================================================
register map             SLOT_MODE (0x08) and ACTIVE_MODE (0x09),
                         ID.VERSION 0x03 (doc/interface.rst section 3.5)
masks                    every layer, front end included: 97 new cells and
                         221 nets routed again (runs/reset_2.rst)
timing views             new Liberty, SPEF, LEF and netlist; the stream
                         ports keep revision 3's slacks within 0.2 ps
scan                     the same 16 chains, with ten flip-flops appended:
                         chain 1 has 724 flip-flops and chain 3 has 731;
                         every other chain keeps its length and order
=======================  ===================================================

Software reads ID.VERSION first and uses SLOT_MODE only where it reads
0x03. To invert a half, write its slots as for any table change, write
SLOT_MODE with bit 0 set, and commit. The slots and INVERT switch
together at the pass boundary, so no block mixes an inverted slot table
with a plain one. Write SLOT_MODE 0 for a plain half, because the staged
half keeps whatever INVERT it held when it was last active. rst_n clears
both halves' INVERT, and reg_rst_n alone keeps them. ACTIVE_MODE tells
which the running half uses. Where the eight instances of a chip mix
revisions, only those of revision 4 can invert.

A test program for revision 4 must load chains 1 and 3 at their new
lengths. Chain 3 ends on the eight flip-flops below after
u_ifft.u_stage_9.g_two_points.word[63], and chain 1 on the two after
u_ifft.u_stage_9.g_two_points.word[33], in shift order. Every other
flip-flop keeps its place, so revision 3's patterns for chains 0, 2 and 4
to 15 apply unchanged. The chain report is among the views
(scan_chains.rpt).

=====  =====  ====================  ============================
Chain  Order  Spare                 Register
=====  =====  ====================  ============================
3      1      spare_c33_sdfhx1_0    u_remap.invert[0]
3      2      spare_c08_sdfhx1_0    u_remap.invert[1]
3      3      spare_c09_sdfhx1_0    u_remap.pass_invert
3      4      spare_c03_sdfhx1_0    u_remap.s6_conjugate
3      5      spare_c15_sdfhx1_0    u_remap.weight_conjugate
3      6      spare_c35_sdfhx1_0    u_weight.conjugate_1
3      7      spare_c10_sdfhx1_0    u_weight.conjugate_2
3      8      spare_c16_sdfhx1_0    u_weight.conjugate_3
1      1      spare_c34_sdfhx1_0    u_ola.out_clip
1      2      spare_c30_sdfhx1_0    u_regs.u_core.sticky[4]
=====  =====  ====================  ============================

The scan inputs keep +13.4 ps of hold at FF inside the block. The
spare list (bhangra_css.spares) marks the 27 spare cells in use.
Every cluster keeps a free flip-flop, so a later metal-only change finds
one within 36 um of every standard cell.
