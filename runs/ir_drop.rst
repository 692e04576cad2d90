============================================
bhangra-css static drop: diagnosis and grid
============================================

1. Starting point
=================

Run signoff-3 (route-3, commit f780885) passed every check but the static
drop, with sources at the 147 VDD and 126 VSS crossings of the modelled
M8 straps with the M7 straps::

    fail drop/VDD: 4.5459 % (at most 3), 28.6 mV at u_remap.u_slots.u_mem
    fail drop/VSS: 4.09 % (at most 3), 25.8 mV at u_remap.u_slots.u_mem

2. Method
=========

The drop was split by layer from the run's own files. flow/ir_network.tcl
reads the run's layout (layout/final.odb) and writes the resistor network
of one supply with the layer resistances of the run's ir script.
flow/ir_layers.py loads each instance with the current of the run's ir
script, holds the run's source points at the supply and solves the
network. Its terminal voltages agree with the run's voltage file within
1.8 mV everywhere and within 0.2 mV at the worst terminal, so the split
below is that of the run. From a terminal the path of largest current is
followed back to a source, and each step's drop is booked to its layer or
via level. Both scripts run by ``make ir-layers RUN=folder``; the grid-2 figures
below came from it on the run folder of that grid.

The drop analysis feeds a macro's current into each of its supply bars at
the bar's middle, through one node on the macro's centre line. The drop
along a bar from the nearest strap to that node is booked as M4.

3. Diagnosis of signoff-3
=========================

The drop along the path of largest current is listed below in mV, for
the worst macro, the worst standard cell and both bin store banks.

=========================  =====  =====  =====  =====  =====  =====  =====  ======
VDD                        M7     V6     M6     V5     V4     M4     lower  total
=========================  =====  =====  =====  =====  =====  =====  =====  ======
u_remap.u_slots.u_mem      10.62  4.33   0.78   1.13   1.56   9.96   --     28.39
u_fft.u_d128.u_mem         3.38   2.08   7.01   0.77   2.49   2.34   --     18.06
u_store.u_bank0.u_mem      0.86   0.80   1.21   0.16   0.35   0.30   --     3.67
u_store.u_bank1.u_mem      0.98   0.94   0.72   0.25   0.57   0.37   --     3.84
worst cell (hold5969)      2.20   1.26   2.76   0.11   0.24   --     3.71   10.28
=========================  =====  =====  =====  =====  =====  =====  =====  ======

=========================  =====  =====  =====  =====  =====  =====  =====  ======
VSS                        M7     V6     M6     V5     V4     M4     lower  total
=========================  =====  =====  =====  =====  =====  =====  =====  ======
u_remap.u_slots.u_mem      6.85   4.97   4.38   1.43   2.74   5.29   --     25.66
u_fft.u_d128.u_mem         3.26   2.21   6.08   0.71   2.18   2.77   --     17.20
u_store.u_bank0.u_mem      0.97   0.69   1.31   0.16   0.37   0.20   --     3.70
u_store.u_bank1.u_mem      1.28   0.93   0.35   0.31   0.74   0.29   --     3.91
worst cell (clock tap)     2.36   2.19   0.16   0.04   0.16   --     6.01   10.91
=========================  =====  =====  =====  =====  =====  =====  =====  ======

V6 is the M6-M7 via level, V5 M5-M6 and V4 M4-M5. "lower" is the drop
along M5 and below M4, which a standard cell's path has. The slot table draws
4.8 mW (2.0 mW of it the specification's macro power) through a macro of
14.6 by 6 um, and its drop builds up in three places:

* M7, 10.6 mV. The table's centre lies 7.3 um north of the nearest VDD
  feed at y = 32.4 um, and 2.1 mA runs down that one M7 strap (0.74 ohm
  per um at 0.544 um) to the single VDD M6 strap that crosses the macro.
* M6 to M7, 4.3 mV. That strap meets the M7 strap through an array of 6
  cuts (1.37 ohm), because the cuts are spread to the kit's V6 spacing.
  3.2 mA passes through it.
* M4, 10.0 mV. The nearest macro-grid M5 strap lies 1.12 um from the
  bars' middle, and the bars are 0.096 um wide (5.7 ohm for that length).

The M4 to M5 arrays carry 2 cuts each (5.9 ohm) and add 1.6 mV. The
64 by 64 register files lose 7 mV on M6 instead, where the current runs
5.3 um along M6 from the M7 strap to their first M5 strap. The bin store
banks, at 6.9 mW each, are under 4 mV: they are tall enough to meet 15
M6 pairs. The drop map of signoff-3 (VDD, green 0 to red 18.9 mV, that
is 3%, macros drawn as 5 um squares at their one terminal) is
doc/ir_drop_before.png.

4. Grid changes
===============

grid-1 changed two things, each at a cause found above:

* Each macro master has a grid of its own with a VSS and VDD pair of
  0.312 um M5 straps on its centre line (0.072 um apart), and the
  0.120 um pairs half a pitch to either side. The bars are then fed
  within 0.19 um of their middle.
* The M7 straps are placed every 5.4 um instead of 10.8 um. Each strap
  carries half the current, the number of V6 arrays doubles, and the
  crossings with the modelled M8 straps, and so the feed points, double
  to 294 on VDD and 252 on VSS. The M8 model itself is unchanged.

grid-2 adds, for macros lower than two M6 pitches (only the slot table),
M6 pairs of the macro's own grid at a 1.5 um pitch, each joined to the M7
straps above it, so that the table no longer hangs from one M6 pair.

5. Results
==========

The figures of each grid are listed below. Drop is from
``signoff run --only power,ir`` on the routed layout; slack, overflow and
router markers are from the flow's own final reports (extracted
parasitics, both corners); slack and hold are in ps.

==========  =======  =======  ========  =======  =======  ========  =======
Grid        VDD      VSS      Worst     SS       FF       Overflow  Router
            drop     drop     macro     setup    hold               markers
==========  =======  =======  ========  =======  =======  ========  =======
route-3     4.54%    4.09%    28.6 mV   +34.0    +8.8     10        0
grid-1      2.92%    2.57%    18.4 mV   +24.2    +8.9     12        0
grid-2      1.91%    1.56%    12.1 mV   +29.1    +8.6     1         0
==========  =======  =======  ========  =======  =======  ========  =======

grid-1 reached the limit with little margin: the slot table still lost
7.7 mV on M7, 3.2 mV in the M6-M7 arrays and 4.7 mV on its single M6 VDD
strap. grid-2 gave the table several M6 paths to the M7 straps, and the
split after it is listed below in mV.

=========================  =====  =====  =====  =====  =====  =====  =====  ======
grid-2                     M7     V6     M6     V5     V4     M4     lower  total
=========================  =====  =====  =====  =====  =====  =====  =====  ======
VDD u_remap.u_slots.u_mem  6.87   1.26   2.19   0.34   1.36   0.00   --     12.02
VDD u_fft.u_d128.u_mem     3.25   2.25   1.41   0.51   1.91   0.00   --     9.32
VDD u_store.u_bank0.u_mem  0.63   0.64   0.32   0.13   0.34   0.00   --     2.06
VDD u_store.u_bank1.u_mem  0.61   0.61   0.50   0.11   0.28   0.00   --     2.10
VDD worst cell             0.80   0.48   0.60   0.08   0.22   --     4.59   6.77
VSS u_remap.u_slots.u_mem  2.92   1.97   2.74   0.38   1.50   0.00   0.31   9.81
VSS u_fft.u_d128.u_mem     2.94   2.26   0.89   0.52   1.92   0.00   --     8.54
VSS u_store.u_bank0.u_mem  0.80   0.61   0.29   0.12   0.33   0.00   --     2.16
VSS u_store.u_bank1.u_mem  0.86   0.68   0.00   0.15   0.39   0.00   --     2.09
VSS worst cell             1.14   0.29   0.66   0.04   0.23   --     4.52   6.87
=========================  =====  =====  =====  =====  =====  =====  =====  ======

The slot table's largest share is now M7, 6.9 mV between the VDD feed at
y = 32.4 um and the table. The register files, at 9.5 mV, are next. The
drop map after grid-2 (same scale) is doc/ir_drop_after.png. Setup at
the flow's final report moved from +34.0 to +24.2 and +29.1 ps; the
change comes with a new placement, which the grid changes, and the
whole sign-off run on grid-2 (signoff-5, runs/signoff_full.rst) judges
it. Global routing ended with 1 overflowing track and detailed routing
with no marker.

6. Feed points
==============

The sources in signoff/bhangra_css.toml are written by flow/feed_points.py
(make feed-points) from the routed DEF's M7 straps and the modelled M8
grid, and make feed-points-check compares them with the layout. With one
VDD source moved 0.5 um east, off its strap, the check failed::

    FAIL  VDD source at (111.58, 32.4) lies off every VDD M7 strap
    FAIL  VDD crossing at (111.08, 32.4) has no source
    feed_points: FAIL 2 faults in the sources of .../off_strap.toml

7. Not checked
==============

The split follows one path, the one of largest current, and so shows
where the drop builds up, not how the current divides between parallel
paths. Electromigration is not judged, since the kit gives no current
limits. The macros' power is the Liberty figure plus the specification's
macro power, which makes every drop figure an estimate.
