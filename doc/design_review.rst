==========================================
bhangra-css design review
==========================================

1. Scope
========

The plan was reviewed against the requirements before design work, by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, clock and power
plans, and the design's own hazards. A second review of the plan followed
with the same method, and a third one reviewed the plan of revision 2
(doc/spec.rst section 15, doc/floorplan.rst section 12) against the
requirements alone. A fourth, independent reading of revision 3's change
(doc/spec.rst section 16, the RTL patch and the ECO table) covered
ordinary operation, limits, resets and modes, and the timing of the new
paths (section 5). A reading of the plan of the 1.1 GHz speed grade
(doc/spec.rst section 17) followed (section 6). A reading of the plan of
the compact derivative (the specification, section 18, and the floorplan
document, section 16) followed (section 7). Each finding below gives its
failing case, its severity, the fix, and the test or run that covers it.
A run named ``test=NAME`` is a run of the testbench tb/bhangra_css_tb.sv
(doc/spec.rst and tb/README.rst). The fixes are in the specification as
it stands.

2. First review
===============

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - A real, even weight centres each slot's filter kernel on time 0. Its
       negative half wraps to the end of the 1,024-point frame and is added
       two hops late: a slot at bins 100 to 163 with offset 200 and a tone
       at source bin 331.37 gives 22.6 dB against the ideal shifted tone.
     - serious
     - The weight gains the factor (-j)^k, a delay of 256 samples by
       swap and sign, so the kernel lies inside the 513 points of linear
       convolution. The weight is complex (spec 3.3).
     - model/measure_tone.py (55 dB or more), ``test=r1_tone``
   * - R2
     - A slot ended only at the next start: gaps cost entries, 32 entries
       held only 16 separate transponders, and a slot from bin 990 to 33
       was notched at bins 1,020 to 3.
     - serious
     - Each entry holds END, OFFSET and TRIM in the macro with START in
       registers. A bin outside every slot is muted, and the end-of-slot
       test is taken modulo N (spec 3.3).
     - ``test=r2_slots`` (cases r2_gaps and r2_wrap)
   * - R3
     - The block phase came from each instance's first in_valid, so
       instances started 300 cycles apart, or one reset alone, switched
       tables 150 output samples apart on one strobe.
     - serious
     - blk_strobe sets the schedule; later strobes must lie on the grid; a
       commit takes effect a fixed D_SWITCH after its strobe (spec 7.4, 8).
     - ``test=r3_grid``, ``test=r3_switch``
   * - R4
     - With only one domain reset, the handshake acknowledged nothing or
       replayed the held write, and reg_rst_n alone let the clk side run a
       transfer with torn address and data.
     - serious
     - Both sides of the handshake are held in reset while either domain
       is; a pending request waits with reg_ack low and is carried out
       after both are out of reset (spec 10.2).
     - ``test=r4_resets``
   * - R5
     - A one-cycle slip of in_valid put every later sample out of phase and
       silenced the output until a reset.
     - serious
     - Either phase is taken through a holding register; a missing sample
       is zero, an extra one is dropped, and sticky bits record both
       (spec 5.1).
     - ``test=r5_cadence``
   * - R6
     - A reset returned the active table to half 0, which could hold a
       superseded plan, so a reset instance sent transponders into other
       users' slots.
     - serious
     - rst_n clears every ENABLE, so every bin is muted until a commit of
       rewritten entries (spec 7.2).
     - ``test=r6_mute``
   * - R7
     - The first output block added an uninitialized tail.
     - minor
     - The tail is zero for the first block after the schedule starts.
     - ``test=r7_zero``; the four-state simulation of ``make own-checks``
   * - R8
     - The remap does not walk the output bins in natural order, as the
       requirement's sentence on the remap step describes: a natural walk
       needs 977 live samples after the IFFT against 512 in the tail.
     - minor
     - None to the order. The remap step is a pipeline with one address
       every cycle and no bubble at a slot boundary; the departure is
       written in spec section 4.
     - ``test=r8_oddslots``
   * - R9
     - Sixteen chains could not be balanced within 10%, since chain 15
       holds only the reg_clk registers.
     - minor
     - Chains 0 to 14 are balanced; chain 15 stands alone and is timed
       against reg_clk in shift (spec 10.3).
     - floorplan check on the placed design; scan shift through every
       chain of the final netlist
   * - R10
     - Four delay macros in one column left under 1 um of the die's depth.
     - minor
     - The register files form a short inner column on each side.
     - floorplan check on the placed design
   * - R11
     - Macro clock pins planned 40 ps early fail a 30 ps skew bound.
     - minor
     - Port registers within 30 ps of their mean; macro pins checked
       against their own offset, separately.
     - clock script of ``make own-checks`` on the final layout (port
       registers within 1.8 ps, macro pins 35.6 to 44.7 ps early)
   * - R12
     - The units' cell estimates did not add up to the requirement's split.
     - minor
     - Estimates reconciled to 18,000, 18,000, 6,000 and 8,000.
     - first synthesis, runs/synth_counts.rst
   * - R13
     - The 3% IR-drop limit is not split with the top.
     - minor
     - None to the limit: the block is one level with 3% per rail. Sources
       sit only at the modelled crossings of the top's M8 straps.
     - sign-off ir check: 1.91% on VDD and 1.56% on VSS in run
       signoff-5, after the grid changes of runs/ir_drop.rst

3. Second review
================

The second review found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - S1
     - A combiner that sends blk_strobe every block lets the eight
       instances, armed one after another over about 420 ns, switch on
       different blocks, so two stackers drive one user slot for a block.
     - serious
     - The combiner sends blk_strobe only to start the schedules and to
       switch tables, after software has read COMMIT.ARMED on all eight
       instances (spec 7.4, interface 2.3).
     - integration rule; ``test=r3_grid`` checks that the switch sample
       lies D_SWITCH after the strobe for every start phase and reset
       history
   * - S2
     - Table writes between an accepted strobe and the switch alter the
       table in use or the one just committed.
     - serious
     - The remap and the port change halves together at the pass
       boundary, and table accesses are held from the accepted strobe
       until then (spec 7.4).
     - ``test=r3_switch``
   * - S3
     - reg_rst_n alone between the execution of an arm write and its
       acknowledge repeats the commit after release and swaps back to the
       old table.
     - serious
     - COMMIT names the half to activate and is ignored when that half is
       active, armed or pending (spec 7.3).
     - ``test=r4_replay``
   * - S4
     - A 4 ns rst_n pulse between two reg_clk edges is missed by the reg_clk
       side, whose request toggle then replays the last write.
     - serious
     - Either pin asserts the handshake's reset on both sides. The clk
       side leaves reset only after it has seen the reg_clk side's
       released output low and then high, so the reg_clk side has been
       through its reset first, also with reg_clk stopped. A write whose
       acknowledge one or more resets cut off after it was carried out is
       not carried out again: the clk side keeps the last write it carried
       out, and its unchanged repeat is acknowledged without effect. Any
       other request that the reg_clk side takes clears the record, so a
       write that was never carried out is never acknowledged (spec 10.2,
       rtl/css_rst_sync.sv, rtl/css_regs_core.sv).
     - ``test=r4_resets``; ``make unit-regs-reset``: short reg_rst_n
       pulses during a pending switch after a table read and a table
       write, short rst_n pulses after acknowledged writes of SCRATCH,
       SLOT_WORD and COMMIT, release with reg_clk stopped over 200 forced
       power-up states, a table write cut off around a switch, two
       pulses in a row, and four sweeps of a second reg_rst_n pulse
       around a write: the next write after an acknowledged one, a table
       write before a switch, a STATUS write while a table access is
       held, and an equal write presented again (tb/README.rst section
       10)
   * - S5
     - rst_n during a table load leaves a staged half of old and new
       entries, and a commit activates the mixture.
     - serious
     - Each entry has an ENABLE flip-flop in both halves, cleared by rst_n
       and set only by a write of the entry (spec 7.2).
     - ``test=r6_mute``
   * - S6
     - An asynchronously asserted reset reaches the synchronous resets of
       different registers in different cycles, so a slot write can land at
       a torn address.
     - serious
     - The reset synchronizer's output passes two plain flip-flops, so the
       assertion is aligned to the clock and timed like any path
       (spec 10.2, rtl/css_rst_sync.sv).
     - setup and hold of the reset paths in the sign-off timing (run
       signoff-3); no simulation shows it

4. Review of revision 2
=======================

The review of revision 2's plan found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - E1
     - The base's pin check fails on revision 2 (out_valid moves from
       order 29 at x = 117.372 um to order 1 at x = 2.988 um, and the
       spine's order is broken), and a check against a pin file written
       by the same script would compare the layout with itself.
     - medium
     - The floorplan check has a profile for revision 2 (outputs first,
       then inputs, blk_strobe, clk, rst_n; the 25 output pins and no
       other west of the input bus) and compares the layout with the
       committed eco/bhangra_css.pins, whose places equal the plan's table
       (floorplan section 12.1). The base profile fails on the base's
       layout with the revision's rules, as it must.
     - own check floorplan_rev2 in ``make signoff``
   * - E2
     - Raising the shares in constraints/stream.sdc would raise the shift
       mode's budgets to 5,000 and 5,500 ps and would change the base's
       own budgets, which must stay as signed off.
     - medium
     - eco/func.sdc sources constraints/func.sdc unchanged and then sets
       500 and 550 ps on the stream ports from the same reference; the
       shift mode reads constraints/shift.sdc unchanged; every base file
       stays as it is.
     - sign-off of revision 2 (port budget items); the base's record
       check in ``make signoff``
   * - E3
     - One set of hand-off views cannot hold both pin places, and a top
       timed with the base's Liberty misses the revision's longer output
       paths; the integration notes give only the base's budgets.
     - high
     - ``make views`` builds each revision into its own folder
       (build/views/base, build/views/rev2) with GDS, LEF, Liberty at SS,
       TT and FF, netlist, SPEF, SDC and pin order, and the revision's
       folder carries the ECO script; doc/integration.rst gives both
       revisions side by side; ``make signoff`` rebuilds and judges both.
     - ``make signoff``, which builds the views of both revisions
   * - E4
     - No script counts the touched cells against a named start, and
       refilling the whole block after removing its fill would count
       thousands of fill cells.
     - medium
     - The sign-off configuration of revision 2 freezes the clock tree,
       logic, ports and outline against the base's final DEF and bounds
       cells_added + cells_removed + cells_resized + cells_moved by
       1,500; fill is not counted by that check. eco/check_eco.py adds
       the macros' masters, places and orientations and each port
       register's clock leaf and scan position.
     - frozen check and goal of the revision's sign-off; own check
       eco_check_rev2

5. Revision 3
=============

5.1 Change and coverage
-----------------------

The items of revision 3's change are listed below with the test or run
that covers each. A run named ``test=registers (rev. 3)`` is the
registers run of the patched bench with REVISION 3 (tb/README.rst
section 8), which runs the clip case from two schedules.

.. list-table::
   :header-rows: 1
   :widths: 5 45 50

   * - ID
     - Item
     - Test or run
   * - C1
     - CLIP set by a saturated sample in I, at +2,048 and at -2,049
     - test=registers (rev. 3), peaks of blocks 2 and 3 of case clip
   * - C2
     - CLIP set by a saturated sample in Q, at both limits
     - test=registers (rev. 3), peaks of blocks 4 and 5
   * - C3
     - no set at the largest unsaturated values, +2,047 and -2,048, in I
       and in Q
     - test=registers (rev. 3), peaks of blocks 0 and 1, CLIP reads 0
   * - C4
     - a write of 1 to bit 4 clears CLIP alone; a write of 0 clears
       nothing; bits 0 to 3 leave it set
     - test=registers (rev. 3), STATUS reads 0x11F, then the single clears
   * - C5
     - a set wins over a clear in the same cycle
     - test=registers (rev. 3), reads and clears raised 15 to 24 cycles
       ahead of each plateau's first and last saturated sample
   * - C6
     - rst_n clears CLIP, reg_rst_n does not
     - test=registers (rev. 3); four-state bench of revision 3 (CLIP 0
       after reset)
   * - C7
     - ID.VERSION 0x02 in revision 3, 0x01 in the base and revision 2
     - test=registers (rev. 3) and the base's test=registers; four-state
       benches of both
   * - C8
     - nothing else of the function changes: outputs bit-exact, 500 MS/s,
       4,156 cycles
     - the 12 runs of the patched bench on the RTL, the synthesis and the
       final netlist (sign-off bench and gatesim of revision 3)
   * - C9
     - the gate-level change equals the patched RTL
     - make check-nets; sign-off equiv and rtl of revision 3; the
       equivalence proof of the patched RTL's synthesis
   * - C10
     - metal only: no cell added, moved, removed or resized; layers above
       M3 unchanged
     - sign-off frozen of revision 3 (cells touched 0, V3 to M9 held);
       make masks-rev3; make spares-check-rev3
   * - C11
     - timing of the new paths at SS and FF
     - sign-off slack of revision 3 (runs/rev3_1.rst section 4)

5.2 Review of the change
------------------------

The reading review of revision 3 found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - F1
     - The first table took u_ola._0772_ and u_ola._0700_ for the bottom
       limit. They are the sign of the rounded sum, so CLIP was set by
       every sum from -4,097 to -2, output -2,048 included.
     - fault
     - The bottom limit is built from bits 12 to 14 and the rounding
       carry (doc/floorplan.rst section 14.1). Every tapped net is held
       to its function by the net check, which fails on the first table.
     - make check-nets and check-nets-demo; sign-off equiv and rtl of
       revision 3
   * - F2
     - The timing, routing and equivalence evidence covered the first
       table only.
     - fault
     - The layout was rebuilt from the final table and judged again.
     - rev3-1, rev3-so-0, rev3-so-1 (runs/rev3_1.rst)
   * - F3
     - The bench of revision 3 was the base's bench, which expects ID
       0x4353010A and never reads CLIP.
     - fault
     - eco/rev3/tb.patch, applied to a copy, adds REVISION and the CLIP
       tests of section 5.1.
     - test=registers (rev. 3); make rev3-bench in CI
   * - F4
     - Without a reset on u_ola.out_clip, a one-edge reset (scan_mode
       bypass, or a runt pulse that resets one synchronizer stage) can
       leave CLIP set after the reset.
     - risk
     - out_clip is reset by srst_n in the RTL, and the table gates the
       set with net2231 (clk-side reset) in a NAND2.
     - sign-off equiv of revision 3; make check-nets (net2231)
   * - F5
     - The shortest new paths have about 25 ps of hold at FF.
     - risk
     - None needed: hold at FF is +24.8 ps into sticky[4] and +38.2 ps
       into out_clip, against +8.7 ps for the whole block.
     - sign-off slack of revision 3
   * - F6
     - The specification said that chains 0 to 14 hold the clk
       registers, and a test program must know that the two new
       flip-flops are not scanned.
     - documentation
     - doc/spec.rst section 10.3 names the exception; doc/integration.rst
       section 6 names both flip-flops as uncontrolled sources.
     - --
   * - F7
     - "Decode cycle" was not defined where section 16.2 pointed.
     - documentation
     - Section 16.2 defines it.
     - --


The review also evaluated the next value of CLIP, read-data bits 4, 8
and 9 and the ID-read term for every value of their cones in the final
table's netlist, found clips12 equal to the saturation condition of
round_sat12, the QN polarities and the tie-held AND right, and every new
net with one driver and at least one load. It did not read the layout's
geometry or run a simulation.

6. Speed grade 1100
===================

The reading of the speed grade's plan found the cases below. The runs
named in the last column are described in runs/bench_periods_1.rst
(tbp-*) and runs/grade_1.rst (grade-*).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - G1
     - clk was made by waiting period / 2 at 1 ps precision, so 909 ps
       ran as 910 ps. The workload measured 4,096 samples in 7,454.7 ns,
       549.45 MS/s, outside its own window of 550.055 MS/s within 0.1%,
       and printed FIGURE msps 549.5 against the grade's goal of 550.0.
     - fault
     - The bench steps in 100 fs, takes the period as whole picoseconds
       and fails on any other value, so both half periods are exact
       (tb/README.rst section 1.1). The rate is measured between clk
       edges as before.
     - test=workload at 0.909 ns in make grade-bench (FIGURE msps
       550.1), runs tbp-0 and tbp-2
   * - G2
     - Revision 3's CLIP trials took their offsets from the phase of
       reg_clk, which moves by 4 cycles from one plateau to the next only
       when reg_clk is ten clk cycles. At 0.909 ns they covered 17 to 21
       with a gap and at 1.25 ns 19 to 20, and the registers run failed.
       An audit of the whole bench found further reliance on the ratio
       (tb/README.rst section 1.3), among them a cut in r4_replay that
       came one reg_clk cycle early at 0.909 and 1.25 ns.
     - fault
     - The bench stretches one low phase of reg_clk before each trial, so
       that the trials cover L - 4 to L + 5 at any period from 0.7 ns,
       and the clear must meet the set at u = L (tb/README.rst section
       8.3). Each other item of the audit was made to hold at any period
       from 0.774 to 2.5 ns.
     - test=registers (rev. 3) and all twelve runs at 1.0, 0.909, 0.937
       and 1.25 ns (make bench-periods); make rev3-clip-probe; runs
       tbp-1 and tbp-2
   * - G3
     - Area and aspect goals do not fix the site: a die of 226.00 x
       141.25 um meets both, and the die script sizes the die from the
       synthesized area, which a fresh synthesis moves.
     - fault
     - The grade's locked limits hold die_width_um and die_height_um
       within 5 nm of the base's 228.96 x 143.10 um.
     - sign-off goals of the grade: die_width_um 228.96 and
       die_height_um 143.10, run grade-so-2; the floorplan holds the core
       in sites and rows (doc/floorplan.rst section 15.2)
   * - G4
     - The base's four-state bench expects ID 0x4353_010A, and the grade
       reads 0x4353_020A, so the base's four-state check fails on the
       grade's netlist.
     - fault
     - The grade runs revision 3's four-state check, whose patch
       eco/rev3/fourstate.patch is frozen with the bench.
     - four-state check of revision 3 (run tbp-3), and the grade's own
       four-state check on its synthesis netlist, FOURSTATE PASS (run
       grade-1)

7. Compact derivative
=====================

The reading of the compact derivative's plan found the cases below. The
runs named compact-* in the last column are described in the run record
of the derivative's first layout.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - C1
     - The routing estimate counted the macros' area as supply of tracks,
       but the fakeram views block M1 to M4. The core outside the macros
       falls from 24,942 um2 to 18,469 um2 (0.74 of the base's), so
       demand over supply on M2 to M4 rises by about 0.89 / 0.74 = 1.2,
       and the grade's tightest gcell of 79% comes to about 95%, against
       the rise of 12% first estimated. The first gate, no overflow on
       the first global routing, was also stricter than the base. The
       base's run spares-1 left 5 tracks to detailed routing, which
       routed them clean, and was signed off.
     - fault
     - Routing demand is estimated per layer against the supply outside
       the macros, and the relief is planned before the first run.
       Global routing is judged as in the base, after its iterations,
       and detailed routing must end with 0 markers.
     - compact-1, the first global routing (no overflow, tightest gcell
       82%, usage on M2 to M4 1.34 to 1.48 times the base's), with the
       usage per layer and the congestion map in its record
   * - C2
     - The 80% area bound and the base's 52% utilization cannot both
       hold. At 52%, the base's 16,532 um2 of cells, taps, spares and
       macros need a core of 31,792 um2 and a die of about 32,600 um2,
       99.5% of the base's.
     - fault
     - The utilization follows from the outline, about 65%. The
       specification states the departure and its reason (section 18.5),
       the floorplan check holds the derivative to 63% to 67%, and the
       released levels keep 50% to 54%.
     - the derivative's floorplan check, make compact-floorplan-check,
       in CI
   * - C3
     - Without the south band the output registers would have no rows at
       their pins. In revision 2's order, out_valid to out_q[0] stand at
       x = 3.0 to 26.0 um, under the FFT's 256x64 macro u_fft/u_d512
       (x = 1.08 to 17.80 um) and beside the halo of u_fft/u_d128 at
       25.38 um. The registers would move up to 16 um away into the
       6.5 um of free rows in the channel of d512, and the rule that
       every port is registered at its pin would fail.
     - fault
     - The band is kept under the west column for the output registers.
       Its height and density cap are derived in the floorplan document,
       section 16. In the first layout global placement still left the
       output registers by u_ola, so the flow moves each stream register
       to the free site nearest its pin and fixes it there.
     - the floorplan check's distance rule for port registers (at most
       10 um, x plus y, from pin to register), failed on compact-1 (up to
       123 um) and passed on compact-4 (1.1 to 6.8 um); the output slack
       at placement, +170.8 and +234.9 ps
   * - C4
     - The base's floorplan check would fail the derivative on every
       macro, because it holds each macro to flow/bhangra_css.macros.
       u_ifft/u_d512 must stand at x = 186.948 um rather than 211.140 um,
       where its right edge would lie 24 um outside the core, and the
       banks move by 12.1 um.
     - fault
     - The derivative has macro and pin records of its own,
       flow/bhangra_css_compact.macros and flow/bhangra_css_compact.pins,
       written from its layout. The check takes the derivative's
       utilization window and band rule with --profile compact.
     - make compact-floorplan-check in CI; make
       compact-floorplan-check-demo, which must fail on the base's macro
       record

8. Low-power derivative
=======================

The reading of the low-power derivative's plan found the cases below.
The runs named lp-* and rev3-pw-* in the last column are described in
the run record of the derivative's first layout.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - P1
     - A macro clock gate placed as a leaf of the tree loses the macros'
       early clock. The base's tree takes the macro clock pins off the
       clk net and hangs each macro on a tuned tap buffer. Behind a gate
       the pins are no longer on that net, so the tree builder would
       balance the gate with the registers (222.5 to 238.1 ps in the
       grade). Every gated pin would then arrive at or after the
       register mean and fail the offset of 20 to 60 ps early, and the
       50 ps hold of the macro inputs would rest on launch and wire
       alone (58 ps or more at FF on about 770 input pins), with hold
       buffers that cost power.
     - fault
     - Each gate stands where the tap buffer stood, beside its macro's
       clock pin. Its clock pin is taken off the clk net before the tree
       is built, and it is hung on a tap point and tuned by the same tap
       rounds. The gate's enable is timed as a period less the gate's
       lead, its setup and the uncertainty, with no exception
       (doc/floorplan.rst section 17).
     - lp-0, whose gates alone at the taps left every macro pin 4 to
       92 ps late, and lp-3: macro clock pins 32.2 to 47.9 ps early on
       the final layout (own clock check, one line a gate), macro-input
       hold at FF +12.2 ps against revision 3's +13.3 ps, 1,417 hold
       buffers against the compact derivative's 1,498; a copy with one
       gate on a register leaf failed the clock check
   * - P2
     - The whole-run power figure credits the bench's idle time. The
       schedule starts at cycle 4,068 of about 18,000, and the banks,
       slot table, overlap tail and input frame begin their steady
       access up to S0 + 3,645. Gating them therefore saves about
       2.6 mW more over the whole run than in steady traffic, and a
       design that saves only about 10% in steady traffic would have met
       a goal of 95.0 mW. The input frame's saving had also been
       misread as 0.7 mW, where the frame is idle half of each block
       (1.35 mW).
     - fault
     - The goal stays on the whole run, as every other level's power
       figure, and is tightened by the idle credit to 92.5 mW, which
       gating alone (about 95 mW) does not reach. Revision 3 and the
       derivative are also measured in one steady window, from S0 +
       3,645 to the end of output block 9, and both figures are
       recorded (doc/spec.rst section 19).
     - rev3-pw-1, rev3-pw-2, lp-pw-1 and lp-pw-2: 108.74 to 89.62 mW
       over the whole run, 113.32 to 96.88 mW in the steady window, an
       idle credit of 2.69 mW (runs/lp_1.rst section 6)
   * - P3
     - The lost-access check could not run where it was first planned. A
       sign-off bench may not reach inside the design, and the locked
       bench already has its twelve runs, so a check of the gated clocks
       against the macros' enables in a new bench would either break the
       bench rules or not count.
     - fault
     - Each memory wrapper drives its gate's enable and its macro's
       enable, write and read inputs from the same register, and
       carries an assertion that the gated clock runs in every cycle in
       which the macro is accessed, so every run of the locked bench
       checks it.
     - the 12 runs of the locked bench on the derivative's RTL (make
       lp-bench), with no assertion fired; the sign-off fault
       gate_enable_dropped, caught by test=workload with "css_ram_64x28:
       access without a macro clock edge"

9. Eleven-macro derivative
==========================

The reading of the eleven-macro derivative's plan found the cases below.
The runs named m11-* in the last column are described in the run record
of the derivative's first layout (runs/m11_1.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - M1
     - A read port busy in every cycle overwrites each line's second
       point. In the low-power RTL each paired line reads one word and
       takes its two points from the macro's read data at two successive
       edges (read_point in css_fft_stage's g_paired, read_data in
       css_ifft_stage's two-point branch), which holds only because the
       port is idle on the edge between. In the shared file the other
       line reads on that edge, so every second point of all four lines
       would be the other line's.
     - fault
     - Each line keeps the word it read at the first edge after the read
       and takes both points from there: a 32-bit register of the high
       point in u_fft's lines and of the low point in u_ifft's 128 line,
       and a 64-bit word register in u_ifft's 64 line, which reads one
       edge earlier (doc/spec.rst section 20.3). The synthesis has 158
       registers more than the low-power derivative's.
     - the 12 runs of the locked bench on the patched RTL (make
       m11-bench, 16 of 16 items); a scratch copy whose u_fft lines took
       the high point from the read data at the second edge failed the
       workload run with 5,130 errors from output block 0
   * - M2
     - Moving one line to the other parity by a staging register
       lengthens it. In the IFFT both lines write on odd edges of their
       own positions and read on even ones (their starts are 68 cycles
       apart). Staging u_stage_6's write and read by one edge lets its
       first point leave no earlier than 2w + 65, so the line would hold
       65 points, every IFFT output would be wrong, and the latency would
       become 4,157 cycles.
     - fault
     - u_stage_6 writes each word at 2w + 2 from the completed word
       register it already has and reads it at 2w + 61, one edge earlier
       than before, into its word register. No register delays a request
       or a write, and the specification lists the write and read edges
       of all four lines (doc/spec.rst section 20.3).
     - the locked bench, whose latency (4,156 cycles) and every output
       sample are checked in each of its runs; the staged variant itself
       was not simulated
   * - M3
     - Both lines ask for one port from reset to the first block. The
       count registers of u_fft's 128 and 64 stages both reset to 0 and
       are realigned only by in_first at the first FFT block, and the
       IFFT stages' request registers have no reset. A one-requester
       assertion would fire in every bench run and see unknown values in
       the first cycles.
     - fault
     - One owner bit a transform (doc/spec.rst section 20.3, rule 2),
       with the 64 line's parity in u_fft and the 128 line's in u_ifft
       taken from it, the 64 stage's count reset 129 behind the 128
       stage's, requests given out as position bits and each port's
       enable registered once after the owner's choice, reset low. The
       wrapper asserts that no port is asked for by both lines and that
       the line without the port makes no request, disabled while
       srst_n is low or unknown.
     - every run of the locked bench, with no assertion fired; the own
       bench tests/m11 (clk_reset, first_even, first_odd), which takes a
       clk-domain reset alone in output block 4 and a first in_first at
       both jump parities of the IFFT position; the sign-off fault
       owner_parity_broken, caught by the locked bench through the
       wrapper's assertion (run m11-so-2)

10. Revision 4
==============

The reading of revision 4's plan found the cases below. The last column
names the test or run that shows each fix (runs/rev4_1.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - V1
     - New registers at 0x04 and 0x05 break revision 3's bench. The
       bench writes all ones to eight unmapped addresses, 0x04 and 0x05
       among them, and expects 0 back; with SLOT_MODE at 0x04 the write
       sets INVERT and the read returns 0x1. The control unit bench's
       check that 0x04 and 0x05 stay off the table bus fails too.
     - serious
     - SLOT_MODE and ACTIVE_MODE at 0x08 and 0x09, which no released
       bench probes (doc/spec.rst section 21.1). The new bench writes
       all ones to SLOT_MODE and reads back 0x1.
     - the revision 4 bench (rev4-so-2, 16 of 16 items): revision 3's
       unmapped-address checks pass, all ones written to SLOT_MODE read
       back 0x1, and 0x07 and 0x0A stay unmapped while a switch is
       pending
   * - V2
     - Splicing spare flip-flops into the chains fails revision 3's
       own checks. The ECO check passes a chain only if its flip-flops
       equal revision 3's in order, the port-register check fails every
       port register behind a spliced flip-flop, the floorplan check's
       clock map leaves out spare names, and the mask check requires a
       metal-only change.
     - serious
     - Each used spare is appended after its chain's last flip-flop,
       ahead of scan_out, in the nearest clk chain; the checks take
       revision 3's chains with the listed additions, the floorplan
       check maps used spares to their clock, and the mask check does
       not apply (doc/spec.rst section 21.6).
     - the level's own checks (rev4-own-1): ECO check with the revision's
       chain report, floorplan check with --used-spares, SCAN PASS on 16
       chains; make rev4-checks-demo shows each new option failing
   * - V3
     - Legal placement can move clock-tree cells. The tree stage leaves
       taps, gates, feed and tree buffers placed but not fixed, so a new
       cell dropped into a full row beside a leaf buffer shifts it by a
       site, and the frozen clock_tree item fails.
     - serious
     - Every clock-tree cell, macro, port register and spare cell is
       fixed before legal placement; only ordinary data cells move, and
       each move is counted in the cell goal.
     - the frozen check of rev4-so-2: clock_tree, ports, pins, pin_order
       and outline with 0 changes, cells moved 0 (only new cells are
       legalized, every other cell locked)
   * - V4
     - The stated exception to the rotation table was incomplete. For
       Q' = -32,768, I' = 5 and r = 3, conj then (-j)^3 gives
       (-32,767, 5) while the table gives (-32,768, 5); r = 2 differs in
       the same way.
     - minor
     - The exception is Q' = -32,768 with r = 2 or 3, and the
       specification, model and RTL use the table (doc/spec.rst section
       21.2; css_weight's case on conjugate_3 and rotation_3).
     - the bench's wideband inverted run (r2_slots, invert_wide: Q' at
       -32,768 with r = 2 and 3, 14 samples that conj then (-j)^r would
       change), equal to the model
   * - V5
     - Revision 3's four-state patch expects ID = 0x4353020A, and
       revision 4 returns 0x4353030A.
     - minor
     - eco/rev4/fourstate.patch after revision 3's.
     - the level's four-state check (rev4-own-1): FOURSTATE PASS on the
       patched RTL and its synthesis
   * - V6
     - The spare distance could hide a region without a free register.
       The four clusters of u_remap's box hold eight flip-flops; if the
       change takes all of them, a cell near (92, 86) um is about 42 um
       from a cluster with a free flip-flop, while the spare check counts
       every cluster.
     - serious
     - At most one flip-flop is taken from a cluster, and the spare check
       measures each cell's distance to a cluster with a free flip-flop,
       with the used spares listed (doc/spec.rst section 21.6).
     - the level's spare check with --free-flops (rev4-own-1): 34.3 um
       at the worst site, one flip-flop taken from each of eight clusters;
       with five western clusters used up it fails at 108.4 um
