==========================================
bhangra-css whole sign-off runs
==========================================

1. Runs
=======

Three whole runs of ``signoff run signoff/bhangra_css.toml`` judged the
routed layout, in the func and shift modes at SS, TT and FF. signoff-1
and signoff-2 judged route-2 (runs/route_1.rst); signoff-3 judged route-3,
the same stages on the netlist with the reset synchronizers' scan bypass
built from fixed cells, and wrote runs/signoff.csv (--record). Each took
22 to 26 minutes.

2. signoff-1
============

Seven checks could not read the final netlist::

    ERROR equiv  yosys exited with 1: final.v:69640: ERROR: Cannot add cell
          `\clk_feed_u_fft_u_d128' because a signal with the same name was
          already created

The clock stage gave its macro feed and tap buffers and their output nets
the same names, which a Verilog netlist cannot hold, and the 26 nets read
no parasitics. The nets now carry a suffix of their own. The gate-level
bench also failed every run from random starts with ``reg_ack high
without a request`` in cycle 3, before the power-up reset had reached the
register port; the bench now judges the port once the reset has held it
for four reg_clk edges (interface 3.2).

3. signoff-2
============

Three checks failed::

    fail reset/rst_n: rst_n to u_fft.armed: stage 1 of 2 (u_fft.armed) must
         feed one flip-flop of its own clock and nothing else ... and 495 more
    fail drop/VDD: 4.5459 % (at most 3), 28.6 mV at u_remap.u_slots.u_mem
    error run: runs/signoff.csv has no row for bhangra_css

Synthesis had built the scan bypass of css_rst_sync as a multiplexer with
a consensus term, through which rst_n reaches every synchronous reset even
with scan_mode held at 0. The bypass is now an inverter and an AO22 cell
instantiated in css_rst_sync, and the crossing check passed on the
rebuilt layout. The record check needs a run with --record, which
signoff-3 made.

4. signoff-3
============

Every check but ir passed; the verdict line read::

    SIGNOFF FAIL bhangra_css (not signed off): 27 passed; failed: ir;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

The two ir items now stand in signoff/pending; no whole run has been made
with that list in place. The main figures are listed below.

==============================  ====================  =================
Figure                          signoff-2             signoff-3
==============================  ====================  =================
setup slack, func SS            +32.6 ps              +44.0 ps
hold slack, func FF             +8.9 ps               +8.7 ps
setup slack, shift SS           +746 ps               +752.5 ps
clock latency, clk SS           215 ps (mean)         220.7 ps (mean)
clock skew                      --                    17.1 ps
port skew                       --                    5.2 ps
clock slew at TT                --                    24.0 ps
synthesized cells               55,500                54,861
cell area                       9,360 um2             9,286 um2
wire length                     274,161 um            271,658 um
power (workload, TT)            108.4 mW              108.6 mW
IR drop, VDD                    4.55%                 4.54%
IR drop, VSS                    4.10%                 4.09%
coverage, lines / branches      --                    99.2% / 98.9%
mutants, all / control          --                    29/30, 17/20
==============================  ====================  =================

The ir check fed each rail only at the modelled crossings of the top's
M8 straps (147 VDD and 126 VSS points) and found the worst drop at the
slot table between the bin store banks::

    fail drop/VDD: 4.536 % (at most 3), 28.6 mV at u_remap.u_slots.u_mem (114.451, 39.84)
    fail drop/VSS: 4.094 % (at most 3), 25.8 mV at u_remap.u_slots.u_mem (114.451, 39.456)

The power figure counts the macros' Liberty energies on top of the
specification's macro power, so power and drop are estimates. The drop
map has not been analysed yet; a stronger grid over the centre macros is
the next change to try.

5. Own checks
=============

``make own-checks`` on route-3's final layout passed every project check:
the scan shift through all 16 chains (719 to 720 flip-flops on chains 0 to
14, 122 on chain 15), the four-state simulation of the RTL and the
synthesis netlist, insertion delay 215.0 to 231.9 ps at the clk registers
and at most 184.9 ps at the macros, port registers within 1.8 ps (clk)
and 0.8 ps (reg_clk) of their mean, the 17 macro clock pins 35.6 to
44.7 ps early, SLVT 11.4% of the cells, and the floorplan check
(utilization 51.7%, outline 1.600).

6. signoff-4, make signoff from a clean checkout
================================================

``make signoff`` was run once in a fresh clone of commit 718c428 with an
empty build folder. It rebuilt synthesis, the layout to GDS and the
views, ran the whole sign-off command with signoff/pending in place, and
then the own checks, in 25 minutes. Its verdict and summary::

    SIGNOFF OPEN bhangra_css (not signed off): 28 passed; open: ir;
    not applicable: frozen, antenna, rebuilt, levels, faults
    pass  scan_shift  four_state  clock_insertion  port_skew
    pass  macro_clock_offset  slvt_share  floorplan

Its figures equal signoff-3's, and the record check passed against
runs/signoff.csv, so the layout rebuilds exactly from the committed files.

7. signoff-5, the grid-2 layout
===============================

After the power grid changes of runs/ir_drop.rst (commit dba26b8), the
layout was rebuilt from the floorplan and judged by one whole run with
--record, which renewed runs/signoff.csv. Every check passed::

    PASS  ir           2 of 2 items passed
          drop/VDD: 1.9146 % (at most 3), 12.1 mV at u_remap.u_slots.u_mem
          drop/VSS: 1.5611 % (at most 3), 9.84 mV at u_remap.u_slots.u_mem
    SIGNOFF PASS bhangra_css: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Its figures beside signoff-3's are listed below.

==============================  ====================  =================
Figure                          signoff-3             signoff-5
==============================  ====================  =================
setup slack, func SS            +44.0 ps              +39.9 ps
hold slack, func FF             +8.7 ps               +5.9 ps
setup slack, shift SS           +752.5 ps             +768.5 ps
port skew, clk SS               5.2 ps                9.2 ps
clock slew at TT                24.0 ps               23.9 ps
cell area                       9,286 um2             9,283 um2
wire length                     271,658 um            274,124 um
power (workload)                108.6 mW              108.6 mW
IR drop, VDD                    4.54%                 1.91%
IR drop, VSS                    4.09%                 1.56%
DRC deck markers                0                     0
==============================  ====================  =================

The worst hold path at FF is now scan_in[8] into a chain's first flop
(+5.9 ps), the worst functional one u_remap's start table (+20.8 ps at
SS). The worst setup path is in the IFFT's last twiddle multiplier.

8. release-1, make signoff from a clean checkout
================================================

``make signoff`` was run once in a fresh clone of the release commit
40843fd with an empty build folder. In 63 minutes it rebuilt synthesis,
the base to GDS, revision 2 with ``make eco``, the views of both
revisions, ran the whole sign-off command on both configurations, and
then the own checks of each revision. Its summary::

    pass  scan_shift  four_state  clock_insertion  port_skew
    pass  macro_clock_offset  slvt_share  floorplan  feed_points
    pass  scan_shift_rev2  clock_insertion_rev2  port_skew_rev2
    pass  macro_clock_offset_rev2  slvt_share_rev2  floorplan_rev2
    pass  feed_points_rev2  eco_check_rev2  equivalence_rev2
    SIGNOFF PASS bhangra_css: 28 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults
    SIGNOFF PASS bhangra_css_eco: 29 passed; not applicable: lock,
    antenna, rebuilt, levels, faults

The record check passed on both (18 and 19 figures within 2% of
runs/signoff.csv), so both layouts rebuild from the committed files with
the figures of signoff-5 and eco-so-1. The clone lies outside the
project's parent folder, where no locked copy of the limits is found, so
the lock check had nothing to compare (N/A); CI's lock check runs in
place.

9. Not checked
==============

The DRC deck ran on 69 of the die's 345 windows, as the command draws
them. The memory macros have typical timing views only, so paths through
them are estimates, and their power is taken from Liberty and the
specification's figures.
