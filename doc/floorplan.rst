==========================================
bhangra-css floorplan
==========================================

1. Design
=========

bhangra_css is laid out flat as one rectangle whose long south edge faces
the front-end and combiner spine. The data flow is a U that starts and ends
at the centre of the south edge. Samples enter west of the centre and run
west through the forward transform, return to the bin store at the centre,
run east through the inverse transform and come back to the output pins
east of the centre. The delay memories of each transform stand in columns
at its own edge, the bin store stands on the centre line, and the logic of
each unit fills the space between its memories and the centre.

.. image:: bhangra_css_placed.png
   :width: 800

The layout scripts are in flow/, one Tcl file per stage, with every size
and margin of this document in flow/settings.tcl. Macros, flip-flops,
ports and clock domains are found by query (instance path, master name or
clock), never by lists of names. doc/bhangra_css_placed.png is drawn from
the placed design (make layout-picture).

2. Die
======

2.1 Area
--------

The die follows from 52% utilization of the core by standard cells, taps
and macros. The cell area is taken from the synthesized netlist, here of
55,519 cells. Every plain flip-flop becomes its scan twin after the
floorplan, which adds the difference of the two masters' areas. The
allowance of 6% on top covers the clock tree, the hold buffers at the
macro inputs and the timing repair after placement. The derivation is
given below (make die-size prints it from the current netlist).

============================  ==============
Item                          Value
============================  ==============
Netlist cells                 8,079.7 um2
Plain flip-flops              10,912
Scan swap adds                795.5 um2
Cells after scan              8,875.2 um2
Allowance                     6%
Cells at the end              9,407.7 um2
Taps, estimated               168.4 um2
Macros (13)                   7,023.2 um2
Core at 52%                   31,922 um2
============================  ==============

The core was sized at an earlier synthesis (55,709 cells, 31,960 um2) and
is held while the netlist settles, so that the macro places and pins stay
put. With the netlist above it gives 51.9% at the end.

2.2 Outline
-----------

The south edge is 1.6 times the depth. The core keeps a margin of 1.08 um
(20 sites, 4 rows) to the die on every side, and its width and height are
whole numbers of sites (0.054 um) and rows (0.27 um). The resulting sizes
are listed below.

============================  ==============================
Item                          Value
============================  ==============================
Core                          4,200 sites x 522 rows
Core size                     226.800 x 140.940 um
Die size                      228.960 x 143.100 um
South edge over depth         1.6000
Utilization, end estimate     51.9%
Utilization, placed           50.7%
============================  ==============================

The placed design carries the port buffers, the scan enable tree and the
repair of placement, but not yet the clock tree and hold buffers, so it
sits about one point under the target.

3. Macros
=========

3.1 Placement
-------------

Every macro has its pins on one vertical edge in M4, on the left edge in
R0. Each is placed with its pins towards the logic that uses them.

* Forward transform, west edge. u_fft/u_d512 and u_fft/u_d256 form the
  outer column on the core's west edge, and the two register files
  u_fft/u_d128 and u_fft/u_d64 form a short inner column one channel
  further east. All four are mirrored (MY), so that their pins face east.
  In each column the largest stage stands at the south, next to the
  butterflies and rotators that fill the south-west quadrant. Four
  memories in one column would take 119.6 um, and with the corridor
  would leave 10.5 um of the 140.9 um core height.
* Inverse transform, east edge. The same columns, mirror-symmetric, in R0
  so that the pins face west.
* Frame buffer and overlap tail. u_frame/u_buf stands one channel east of
  the forward transform's inner column, pins east towards the input port
  registers. u_ola/u_tail stands one channel west of the inverse
  transform's inner column, pins west towards the output port registers.
* Bin store. u_store/u_bank0 (R0, pins west) and u_store/u_bank1 (MY,
  pins east) stand back to back on the centre line, 12.66 um below the
  core's north edge, so that each bank's lane select sits in its own
  channel.
* Slot table. u_remap/u_slots stands under the banks, 2.64 um below them,
  with the bank select, remap and weight logic around it.

The transform columns, the frame buffer and the overlap tail stand on the
corridor (section 5), 11.88 um above the core's south edge. Each macro is
raised by whole rows until its pins lie on M4 tracks, which rows and
tracks share every 8 rows (runs/route_1.rst), and the two banks stand one
site apart, so that their M4 obstructions keep the M4 spacing. Every macro
origin lies on the placement grid. The places are listed below.

======================  ==================  =========  =========  ======  =====
Instance                Master              x (um)     y (um)     Orient  Pins
======================  ==================  =========  =========  ======  =====
u_fft/u_d512            fakeram_256x64      1.080      12.960     MY      east
u_fft/u_d256            fakeram7_128x64     1.080      56.160     MY      east
u_fft/u_d128            fakeregfile_64x64   26.460     12.960     MY      east
u_fft/u_d64             fakeregfile_64x64   26.460     41.040     MY      east
u_frame/u_buf           fakeram7_128x64     43.470     12.960     MY      east
u_store/u_bank0         fakeram_256x128     97.740     45.360     R0      west
u_store/u_bank1         fakeram_256x128     114.534    45.360     MY      east
u_remap/u_slots         fakeram7_64x28      107.136    36.720     R0      west
u_ola/u_tail            fakeram_256x64      168.750    12.960     R0      west
u_ifft/u_d128           fakeregfile_64x64   194.130    12.960     R0      west
u_ifft/u_d64            fakeregfile_64x64   194.130    41.040     R0      west
u_ifft/u_d512           fakeram_256x64      211.140    12.960     R0      west
u_ifft/u_d256           fakeram7_128x64     211.140    56.160     R0      west
======================  ==================  =========  =========  ======  =====

3.2 Channels and gaps
---------------------

Every pin edge keeps a channel of at least 8 um for the hold buffers that
the macro inputs need. The channel is set to 8.64 um (160 sites), and the
measured gaps differ from it by up to 0.02 um because macro widths are not
whole sites. Rows stop 1.08 um beside and 0.54 um above and below each
macro. Stacked macros of one column abut within the rounding of their
heights to whole rows and the track alignment. The gap from each macro to its nearest neighbour,
or to the core edge, on each side is listed below. Pin edges are marked
with an asterisk.

======================  ==========  ==========  ==========  ==========
Instance                West (um)   East (um)   South (um)  North (um)
======================  ==========  ==========  ==========  ==========
u_fft/u_d512            0.000       8.660 *     11.880      1.200
u_fft/u_d256            0.000       8.660 *     1.200       64.260
u_fft/u_d128            8.660       8.650 *     11.880      0.080
u_fft/u_d64             8.660       62.920 *    0.080       72.980
u_frame/u_buf           8.650       108.560 *   11.880      107.460
u_store/u_bank0         62.920 *    0.074       2.640       12.660
u_store/u_bank1         0.074       37.496 *    2.640       12.660
u_remap/u_slots         72.316 *    46.984      35.640      2.640
u_ola/u_tail            37.496 *    8.660       11.880      87.060
u_ifft/u_d128           8.660 *     8.650       11.880      0.080
u_ifft/u_d64            8.660 *     8.650       0.080       72.980
u_ifft/u_d512           8.650 *     0.020       11.880      1.200
u_ifft/u_d256           8.650 *     0.020       1.200       64.260
======================  ==========  ==========  ==========  ==========

flow/bhangra_css.macros records the same places and gaps, written from
the placed design (make flow-records), and the floorplan check compares
every placed design against it.

4. Pins
=======

Signal pins are on M5, one per 0.96 um (20 tracks), with 1.92 um between
groups. The south edge carries the streams in the spine's order from west
to east: in_valid, then in_i and in_q interleaved from the MSB (in_i[11],
in_q[11], ..., in_i[0], in_q[0]), blk_strobe, clk on the centre line,
rst_n, and the output stream in the same order from out_valid. The north
edge carries the scan inputs, scan_mode and scan_en, the register port
inputs, reg_ack with reg_rdata, and the scan outputs, centred on the
centre line. No pin stands on the south edge west of the input bus, nor on
the west and east edges. The groups are listed below.

==========================================  ======  ===================
Group                                       Edge    x (um)
==========================================  ======  ===================
in_valid, in_i, in_q                        south   88.572 to 111.612
blk_strobe, clk, rst_n                      south   113.532 to 115.452
out_valid, out_i, out_q                     south   117.372 to 140.412
scan_in[0] to scan_in[15]                   north   59.772 to 74.172
scan_mode, scan_en                          north   76.092 to 77.052
reg_clk, reg_rst_n, reg_req, reg_we,        north   78.972 to 120.252
reg_addr[7:0], reg_wdata[31:0]
reg_ack, reg_rdata[31:0]                    north   122.172 to 152.892
scan_out[0] to scan_out[15]                 north   154.812 to 169.212
==========================================  ======  ===================

flow/bhangra_css.pins is the pin-order file that goes with the netlist.
It is written from the placed pins and lists every signal pin with its
edge, its order along the edge, its centre and its layer.

5. Corridor
===========

The revised top floorplan moves the output bus about half the edge west,
past the input bus, to the west end of the band below (section 12). Its
25 nets then run from the output registers along the south edge. A band
along the south edge, from the core's west edge to one pin pitch short of
the input bus and 10.8 um (40 rows) high, is kept for them. The band's
area is listed below.

============================  ================================
Item                          Value
============================  ================================
Band                          x 1.080 to 87.600, y 1.080 to 11.880 um
Density cap                   50% of the band
Final density                 0.3%
============================  ================================

The band holds the 25 tracks that the bus needs on M4 and M6 many times
over, and at half density leaves at least 467 um2 for the revision's
buffers. Global placement sees the band as a blockage with a density cap
of 50%. Legalization would treat a capped blockage as a hard one and move
the band's taps, so the cap is turned into a soft blockage before detailed
placement, and the floorplan check measures the band's density instead.

6. Power grid
=============

The grid uses M1 to M7 only, because M8 and M9 carry the top's grid. The
layers are listed below, with pitches between straps of one net.

======  ================  ========  ==========  ========  =========
Layer   Use               Width     Spacing     Pitch     Offset
                          (um)      (um)        (um)      (um)
======  ================  ========  ==========  ========  =========
M1      rails             0.018                 rows
M2      rails             0.018                 rows
M5      vertical straps   0.120     0.072       5.4       0.300
M6      horizontal        0.288     0.096       5.4       0.513
M7      vertical, pins    0.544     0.256       5.4       2.000
======  ================  ========  ==========  ========  =========

Each macro master has a grid of its own that joins the macro's horizontal
M4 supply bars and meets the core's M6 straps. A VSS and VDD pair of
0.312 um M5 straps, 0.072 um apart, sits on the macro's centre line,
because the drop analysis feeds each bar at its middle. Pairs of 0.120 um
straps follow every 2.7 um, half a pitch to either side. The slot table,
6 um high, would meet a single pair of the core's M6 straps, so its grid
adds M6 pairs of 0.288 um every 1.5 um, each joined to the M7 straps
above. The reasons and the drop before and after are recorded in
runs/ir_drop.rst.

The M7 straps are the block's supply pins. VDD straps are centred at
x = 3.08 + 5.4 k um and VSS straps at x = 3.88 + 5.4 k um (k = 0 to 41).
The vias between M6 and M7 are spread to a cut pitch of 0.34 by 0.08 um,
because the default array breaks the kit's V6 spacing rule. The grid's
halo above and below macros is zero, so that the rails next to a macro
keep their vias to M5.

The top's grid is assumed to run horizontal M8 straps of 1.6 um, one for
each net every 21.6 um, with VDD centred at y = 10.8 + 21.6 k um and VSS
10.8 um above each. The block is fed only where these cross its M7 pins,
which gives 42 by 7 feed points on VDD and 42 by 6 on VSS. The static
drop is judged by sign-off with sources at these crossings, which
flow/feed_points.py writes into signoff/bhangra_css.toml from the routed
layout (make feed-points) and checks against it (make feed-points-check).

7. Scan
=======

After the floorplan every plain flip-flop (DFFHQN) is replaced by the
scan flip-flop of the same drive and threshold (SDFH). SE joins scan_en,
and SI is tied low. The reset synchronizers' flip-flops with asynchronous
reset and the clock gates keep their masters. After the first global
placement the chains are stitched by location. The clk flip-flops are
sorted from south to north and cut into 15 bands of equal count, and each
band is walked west to east in three strips that turn at the ends. Chain
15 holds the reg_clk flip-flops alone. A synchronizer's first stage never
ends a chain. Port buffering and repair give scan_en its buffer tree,
since the functional constraints' case analysis on scan_en is lifted for
them. The chains of the first synthesized netlist are listed below.

==========  ========  ==================
Chains      Clock     Flip-flops each
==========  ========  ==================
0 to 14     clk       719 or 720
15          reg_clk   122
==========  ========  ==================

8. Checks
=========

Each stage stops with an error on a constraint that matches nothing or
reads with a warning, an unconstrained endpoint, a macro that is not
fixed, lies outside the die or overlaps another, a supply pin on no net
and a supply net that is not connected. flow/check_floorplan.py then holds
the placed design and flow/settings.tcl to the targets below (make
floorplan-check). It fails when an input is missing.

============  ===============================================================
Group         Held to
============  ===============================================================
utilization   52% plus or minus 2 points, every cell placed
outline       south edge over depth 1.6 within 0.5%, rows filling the core
macros        recorded place, orientation and gaps, placement grid, inside
              the core, no overlap, every pin channel at least 8 um
keep-outs     no cell in a macro's row halo
corridor      band present, density under 50%, no pin west of the input bus
pins          recorded edge, order and place, the spine's order on the south
              edge, register port and scan on the north edge, clk centred
scan          no plain flip-flop left, every SE fed from scan_en through
              buffers, 16 chains from scan_in to scan_out, clk chains
              balanced within 10%, chain 15 holding every reg_clk register,
              no chain ending on a synchronizer's first stage, the spare
              flip-flops of section 13 aside
spares        clusters, masters, ties, open outputs, clocks, area and
              distance of section 13, by flow/check_spares.py
layers        routing on M2 to M7, supply pins on M7, nothing on M8 or M9
============  ===============================================================

9. Clock tree
=============

9.1 Plan
--------

clk enters on the centre line of the south edge and reaches every
register of the datapath and control, the 64 clock gates of u_remap with
the registers behind them, and the 17 clock pins of the 13 macros (the
register files have one each for reading and writing). reg_clk enters on
the north edge and reaches the 124 registers of the register port. The
tree is built after placement and must meet the targets below at the slow
corner (SS) unless stated otherwise.

==================================  ==========================================
Target                              Value
==================================  ==========================================
insertion delay                     350 ps at most, to every register and
                                    macro clock pin
register clock-pin slew             60 ps at most at the typical corner
port registers                      within 30 ps of their own mean arrival
macro clock pins                    40 ps before the register mean
==================================  ==========================================

The port registers are those right behind in_*, blk_strobe and the
register port inputs, and those that drive out_* and the register port
outputs. The macro pins are clocked early on purpose. This gives the read
data of the macros more of the cycle and takes 40 ps off the hold that
their inputs need, which is 50 ps at all corners. They are therefore
held to their planned offset and kept out of the port register spread.

9.2 Tree
--------

The tree builder gets large LVT buffers (BUFx12f, BUFx16f, and BUFx24 at
the root) and a slew aim of 45 ps at SS. Clock wires are estimated with
the resistance and capacitance of M5 (19 ohm/um) in place of the clock
estimate of the kit (51 ohm/um), because the trunk nets, which reach no
register, are routed on M5 and M6. The nets at the registers are routed
on the signal layers. The builder applies its non-default rule of double
spacing to the upper half of the levels. The branches behind the clock
gates are balanced with the rest of the tree, and the gates therefore sit
higher in it than the registers.

9.3 Macro clock taps
--------------------

The tree builder would put the macros on a separate tree, clocked far
from the registers. Their clock pins are therefore taken off the clock
net before the tree is built and hung on the register tree after it.
Each macro gets a tap buffer beside its clock pins. The tap buffer is driven
from the output of a tree buffer that reaches the clk port through
buffers alone (a tap point), never from behind a clock gate. The levels
of the tree lie about 50 ps apart. Where a tap point near the macro is
the right one, the tap buffer hangs on it directly. Otherwise a feed
buffer stands beside an earlier tap point further away and drives the
wire to the tap buffer, which keeps that wire off the upper tree, whose
registers it would slow.

The tap points are chosen by measurement. A first guess takes 30 ps and
0.3 ps/um from tap point to pins. Each round then predicts all tap points
from the last measurement of the macro and a slope fitted to the trials so
far, tries the best two with and without each feed buffer and with each
tap buffer for all macros at once, and keeps for each macro the setting
that came closest to the register mean less 40 ps. Two rounds follow the
tree, and one more follows setup repair, which moves the register mean a
little. The taps are then held against repair. The settings are listed
below.

==================================  ==========================================
Setting                             Value
==================================  ==========================================
planned lead                        40 ps at SS
tap buffers                         BUFx12f LVT and SLVT, BUFx4f LVT
feed buffers                        BUFx12f LVT, BUFx4f LVT
tap point without a feed            within 40 um of the macro clock pin
tap point with a feed               within 120 um
tap points tried per round          2 with each feed choice
==================================  ==========================================

9.4 Port budgets and repair
---------------------------

The port delays count from the register nearest the mean clock arrival
of each clock (constraints/stream.sdc and register_port.sdc). Once the
tree stands, the stage marks it as built and reads the constraints again,
so that the budgets count from the built tree. Setup and hold are then
repaired with both corners loaded (SS and FF, the macros' typical views
in both), setup to a margin of 15 ps and hold to 10 ps, and the placement
is legalized. The nets of all ports but the clocks are held against
repair, because each port must keep its buffer and repair had hung a gate
directly on reg_rst_n.

10. Routing
===========

10.1 Layers
-----------

Signal nets are routed on M2 to M7 and reach M1 only at cell pins. M8 and
M9 stay free for the top's grid. The clock trunks are routed on M5 and M6.
Global routing holds back 25% of the tracks of each layer, and repairs
setup to a margin of 10 ps and hold to 10 ps on the global routes before
the routes are updated. Detailed routing runs up to 64 iterations.

10.2 Macro pins and spacing
---------------------------

The router reaches a macro pin only along a track of the layer of the
pin. All macro pins are on M4, whose tracks lie 0.048 um apart from
0.012 um. The rows lie 0.27 um apart, and rows and M4 tracks coincide once
in 8 rows (2.16 um). Each macro must stand on a row where its pins lie on
M4 tracks. Macros that abut must also stand further apart than the M4
spacing, because their M4 obstructions cover them whole. The global
routing stage stops on a macro whose pins lie between tracks, ahead of
the long steps, and the fresh check of the routed layout counts spacing
faults between macros.

10.3 Antennas
-------------

The technology LEF of the kit states no antenna rules, and the antenna
check after global and detailed routing finds nothing to repair. A fault, if
any were found, would be mended with jumpers, since the kit has no diode
cell.

10.4 Checks and repair of the routed design
-------------------------------------------

The routed layout is checked afresh with the technology LEF's rules,
supply and macro metal included, and its wiring is traced for opens. It
is written before extraction, which drops the router's patches. Timing is
then read at SS and FF on the extracted parasitics. The ECO stage reads
that extraction back and repairs whatever fails at either corner on the
routed database, keeping every cell in place that it does not resize,
and routes the changes incrementally. With nothing failing it passes the
layout on unchanged.

10.5 Fill and final layout
--------------------------

Empty sites are filled with decap and filler cells of the threshold of
their neighbours, because a gap takes the implant of the cells beside
it. The final stage then checks placement, supplies, routing and
antennas again and writes the final database, its DEF and the netlist
without fill, ahead of extraction.

11. GDS and hand-off views
==========================

flow/gds.py merges the final DEF with the cells' layouts in KLayout. It
reads the DEF with the layer map of the .lyt of the kit and all LEF files
by their full paths. The paths in the .lyt count from the folder of the
DEF, and a DEF streamed from elsewhere loses its vias. The kit ships no layout of
the fakeram macros, so their cells stay empty and are judged by their
LEF. Any other cell without a layout stops the merge.

The hand-off views are written into build/views/ (make views), one
timing session for each corner, because a session with several corners
loaded writes the slow corner's delays into the fast view. The timing
views are written from a copy of the constraints without the
set_driving_cell lines, which would add the delay of the port driver to
each arc. The views are listed below.

=========================  =====================================================
File                       Contents
=========================  =====================================================
bhangra_css.gds            final layout, from build/flow/final.gds
bhangra_css.lef            abstract, pins and blocked layers
bhangra_css_SS.lib         timing model at SS, and likewise _TT and _FF
bhangra_css_SS.spef        parasitics, one file for each corner
bhangra_css.v              final netlist without fill
bhangra_css.sdc            func constraints as the views were timed
bhangra_css.pins           pin order, written from the final layout
bhangra_css.spares         spare cells of section 13, from the checked layout
=========================  =====================================================

12. Revision 2
==============

12.1 Pins
---------

Revision 2 (doc/spec.rst section 15) is laid out by a script on the
routed database of the base. It moves the output bus 114.384 um west, so
that the bus starts one group gap (1.92 um) inside the west end of the
corridor (section 5), on the nearest M5 track, and stands west of the
input bus. The shift is about half the south edge, as the top's floorplan
asks, and a whole number of M5 tracks (2,383), so every pin keeps its
layer (M5), shape, centre height (y = 0.042 um) and the pitch of 0.96 um.
The bus keeps the spine's order from out_valid at its west end, and the
pins of the input bus and the north edge keep their places. Ending the
bus one group gap short of the corridor's east end (x = 85.680 um) would
shorten every net by about 60 um, but the pins would then stand 60 um east
of the top's bus, and the budget does not need the saving (section 12.3).

The planned places are listed below, with the order along the south edge
from the west. eco/bhangra_css.pins, written by the script from its
layout, must give the same places.

===========  =====  ==============  ==============
Pin          Order  Base x (um)     Revision 2 x
                                    (um)
===========  =====  ==============  ==============
out_valid    1      117.372         2.988
out_i[11]    2      118.332         3.948
out_q[11]    3      119.292         4.908
out_i[10]    4      120.252         5.868
out_q[10]    5      121.212         6.828
out_i[9]     6      122.172         7.788
out_q[9]     7      123.132         8.748
out_i[8]     8      124.092         9.708
out_q[8]     9      125.052         10.668
out_i[7]     10     126.012         11.628
out_q[7]     11     126.972         12.588
out_i[6]     12     127.932         13.548
out_q[6]     13     128.892         14.508
out_i[5]     14     129.852         15.468
out_q[5]     15     130.812         16.428
out_i[4]     16     131.772         17.388
out_q[4]     17     132.732         18.348
out_i[3]     18     133.692         19.308
out_q[3]     19     134.652         20.268
out_i[2]     20     135.612         21.228
out_q[2]     21     136.572         22.188
out_i[1]     22     137.532         23.148
out_q[1]     23     138.492         24.108
out_i[0]     24     139.452         25.068
out_q[0]     25     140.412         26.028
===========  =====  ==============  ==============

The input bus, blk_strobe, clk and rst_n follow as orders 26 to 53. The
router reaches every pin inside the core margin, below y = 0.1 um, as in
the base. Two pins (out_q[10] and out_i[1]) lie on the tracks of M5 straps
of the core grid, as two pins of the base do, and the straps end at the
core's edge, so they do not block them. The floorplan check of section 8
takes revision 2's profile for its layout (``--revision 2``): the output
bus must then stand west of the input bus in the order above, and the
pins must match eco/bhangra_css.pins.

12.2 Output nets
----------------

The output registers (u_ola.out_valid, u_ola.out_i and u_ola.out_q,
SDFHx1) stand east of the centre, with their origins between x = 133.7
and 151.8 um and y = 4.05 and 9.18 um. Each drives an inverter (INVx1,
RVT) and the base's port buffer (BUFx4f, LVT), and the port buffers stand
between x = 125.9 and 146.2 um and y = 1.08 and 5.94 um. From register to
new pin the nets span 130.9 um (out_i[1]) to 152.2 um (out_i[11]).

Each net keeps its register, inverter and port buffer where they are and
takes two repeaters in the band, listed below. A net enters the band 1 um
inside its east end and runs in a row of its own, from y = 1.5 um for
out_q[0] to y = 8.0 um for out_valid, so that the nets turn down to their
pins without crossing. Stages along the band stand at most 45 um apart.
Wire lengths are Manhattan distances.

==================  ===================  ==============================  ==================
Stage               Cell                 Place                           Wire to the next
                                                                         stage
==================  ===================  ==============================  ==================
port buffer, kept   BUFx4f_ASAP7_75t_L   as in the base                  43.5 to 62.5 um
entry repeater      BUFx4f_ASAP7_75t_L   x = 86.6 um, in the net's row   30.3 to 41.8 um
second repeater     BUFx4f_ASAP7_75t_L   halfway from the entry          31.8 to 49.8 um,
                                         repeater to the pin             to the pin
==================  ===================  ==============================  ==================

The runs along the band are planned on M6, between the band's M6 straps
(section 6), with M5 for the turns down to the pins. M4 serves as well,
and the router may take it. The band offers about 100 free M6 tracks
after the quarter held back from global routing. East of the band the
bus passes the input bus, the input registers and the clk root buffer
(x = 116.4 um). The base has only 7 horizontal M4 wires and no M6 wire
across x = 100 um below y = 12 um, so this stretch has room, although it
is not reserved. The entry repeaters stand next to the input registers,
which reach west to x = 84.8 um, and must leave them and their hold
buffers in place (section 12.3). Clock nets keep their routes.

A BUFx4f every 40 to 60 um of M6 costs 0.60 to 0.76 ps/um at SS with the
derate (timed as in section 12.3). The wire of a stage adds only 2 to
10 ps of its own, so the stages set the delay rather than the wire. The
kept port buffer alone over the whole distance would be faster (81.4 ps
at worst from its input to the pin, against 119.1 ps with the repeaters)
but would leave a slew of 141 ps at the pin, against 30 to 53 ps in the
base and at most 61 ps with the repeaters. The plan adds 50 cells to the
band, which raises its density from 0.3% to 0.9%.

12.3 Timing budgets
-------------------

The budgets count from the clock arrival at the register nearest the
mean clock arrival of clk (constraints/stream.sdc), which is 239.9 ps at
SS. Every delay below is a late value at SS with the derate of 5%. The
clock and the kept cells are timed on signoff-3's layout and extraction
with the revision's budgets, in a session that gives exactly signoff-3's
port slacks at the base's budgets. The repeaters are timed in OpenSTA on
a model of each planned net, with the distributed resistance and
capacitance of M6 in signoff-3's extraction (15.3 ohm/um and
0.126 fF/um, the median of the 107 nets routed mostly on M6). These
figures plan the revision ahead of its layout, and its own sign-off run
replaces them.

The longest net, out_i[11], is derived below.

==============================================  ===========
Step                                            Time (ps)
==============================================  ===========
clock period                                    1,000.00
setup uncertainty                               -30.00
output delay                                    -550.00
time left for the block                         420.00
launch clock against the reference              -0.87
clock to QN (SDFHx1)                            59.59
inverter and 17 um to the port buffer           40.38
port buffer and 48 um to the entry repeater     42.46
entry repeater and 41 um to the second one      31.87
second repeater, 49 um to the pin and 10 fF     44.40
arrival after the reference edge                217.83
slack                                           +202.17
==============================================  ===========

The worst of the 25 nets is out_i[10] at +195.9 ps, because its register
and inverter are slower (110.2 ps from its clock pin to the port buffer,
against 100.0 ps for out_i[11]). With the layer values of the kit, which
carry more capacitance, the worst slack is +187.2 ps on M6 and +179.0 ps
on M4. The base had +396.3 ps at 420 ps.

The inputs keep their pins, registers and hold buffers, and their slack
falls by the 100 ps of the budget. The worst input, in_i[6], is derived
below.

==============================================  ===========
Step                                            Time (ps)
==============================================  ===========
clock period                                    1,000.00
setup uncertainty                               -30.00
input delay                                     -500.00
capture clock against the reference             -35.70
setup time (SDFHx1)                             -16.46
input buffer, three hold buffers and wires      -139.74
slack                                           +278.10
==============================================  ===========

The capture clock counts early, with the derate, at the register
(204.2 ps) and late at the reference (239.9 ps). The other 25 inputs lie
between +278.4 and +297.6 ps.

Hold is judged at FF against the minimum budgets of 0 ps, with 8 ps of
uncertainty. The worst ports are listed below.

=========================  ==============  ==============  ==============
Ports                      Worst port      Base            Revision 2
=========================  ==============  ==============  ==============
out_valid, out_i, out_q    out_i[0]        +55.2 ps        +87.9 ps
in_*, blk_strobe           in_i[2]         +10.7 ps        +10.7 ps
=========================  ==============  ==============  ==============

The repeaters delay the outputs by at least 32.4 ps at FF. The inputs
keep only 10.7 ps, which holds as long as the script leaves the input
nets and their hold buffers as they are.

The shift mode keeps its budgets of 4.0 and 4.2 ns, against which
signoff-3 had +5.78 ns on the inputs and +5.62 ns on the outputs at SS,
and its hold checks are those of the func mode.

12.4 Port registers
-------------------

The port registers stay in place. The frozen tree would keep the output
registers on their clock leaves, so moving them to the new pins would add
about 130 um of wire to those leaves. A model of clknet_leaf_262_clk,
which clocks 20 of the 25, with those 20 moved 130 um west puts them 42
to 55 ps (M6 to M4) later than now. The limit for port registers is 30 ps
(section 9.1), and they are now within 1.8 ps. Their D inputs and scan
neighbours would stretch by the same distance. Left in place, the
registers keep their tree, and the wire to the new pins costs the output
paths about 70 ps of slack, of which more than 190 ps remain. The input
registers stand at their own pins, which do not move.

13. Spare cells
===============

13.1 Contents
-------------

The base carries clusters of unused cells, so that a change of function
after the masks can be made in the metal layers alone. Each cluster
holds the 20 cells listed below, all of the LVT flavour, which the
flip-flops and port buffers of the design also use. A late fix is more
often about timing than about leakage, and a metal-only change cannot
change the threshold of a cell afterwards.

==========================  =====  =========  ======================================
Master                      Count  Area       Use in a late change
                                   (um2)
==========================  =====  =========  ======================================
NAND2x1_ASAP7_75t_L         2      0.175      gate or qualify a signal (an enable,
                                              a valid, a clear)
NOR2x1_ASAP7_75t_L          2      0.175      the same in the other polarity
AOI21x1_ASAP7_75t_L         1      0.117      qualify and merge in one stage, as in
OAI21x1_ASAP7_75t_L         1      0.117      the AO and OA cells that make up over
AOI22x1_ASAP7_75t_L         1      0.146      a quarter of the netlist
OAI22x1_ASAP7_75t_L         1      0.146
AO22x1_ASAP7_75t_L          1      0.131      two-to-one mux with an inverter, since
                                              the library has no mux cell
XOR2x2_ASAP7_75t_L          1      0.160      compare, sign or parity of a data bit
XNOR2x2_ASAP7_75t_L         1      0.160
INVx1_ASAP7_75t_L           2      0.087      polarity, the mux's select
INVx4_ASAP7_75t_L           1      0.087      polarity on a longer or loaded net
BUFx2_ASAP7_75t_L           1      0.073      delay or isolation of a load
BUFx4f_ASAP7_75t_L          1      0.117      drive of a long net, as the port
                                              buffers
SDFHx1_ASAP7_75t_L          2      0.729      a pipeline stage or a state bit, the
                                              scan flip-flop of every register
TIEHIx1_ASAP7_75t_L         1      0.044      a constant 1
TIELOx1_ASAP7_75t_L         1      0.044      ties every input of the cluster, and
                                              gives a constant 0
total                       20     2.508
==========================  =====  =========  ======================================

The two flip-flops give a change a register without a new cell, and the
gates cover the usual repair of a decode or an enable (two-input gates,
complex gates and a mux). Full adders are left out, because an
arithmetic change would need more of them than a cluster can hold.

13.2 Connections
----------------

Every input of a cluster, the flip-flops' D, SE and SI included, is tied
to the cluster's TIELOx1 (net spare_cNN_lo), and every other output is
left open. The flip-flops take their clock from clk, so that the clock
tree is built with them as sinks and a later change never has to touch
the tree. They do not join a scan chain. With SE tied low they cannot
shift, and the 16 chains keep the lengths and order of release 1.0, so
the scan-shift check and the tester's patterns stay as they are. A change
that takes a spare flip-flop into use and wants it tested reconnects its
SE to the nearest scan_en buffer and splices SI and QN into the nearest
chain, in metal like the rest of the change.

Each spare instance is named spare_cNN_KIND_I, where NN is the cluster,
KIND the master's function and size in lower case (nand2x1, sdfhx1) and I
the index within the cluster. The tie cell is spare_cNN_tie. A later
sign-off configuration can name them all by spare_*.

13.3 Grid
---------

The clusters stand at 36 places. 30 lie on a grid of 6 columns by 5
rows, at the centres of equal tiles of the core (37.80 x 28.19 um). Six
more stand where the registers that a late change is most likely to
touch sit: two at the register port (u_regs), two at the remap (u_remap)
and two at the output path (u_ola). The registers of each unit are split
into two halves along their longer spread, and each half's median place
is the target. The register port, the remap and the output path hold the
programmable and the last-stage logic of the block, where a change of
the register map, the slot rules or the output format would land. The
place of each cluster is the free site nearest its target, counted along
x plus y from the cluster's centre, so that clusters whose target lies
on a macro stand at the macro's edge.

The figures are listed below, as measured by the spare check on the
final layout of run spares-1 (runs/spares_1.rst).

==============================================  ====================
Item                                            Value
==============================================  ====================
clusters                                        36 (30 grid, 6 at units)
cells                                           720
cluster size                                    2 rows x 86 sites
                                                (4.644 x 0.540 um)
greatest distance from a site to a cluster      34.3 um (x plus y),
                                                at the east edge
limit of the check                              36.0 um
clusters in u_regs' register box                4, 6.7 per 1,000 um2
clusters in u_remap's register box              4, 4.3 per 1,000 um2
clusters in u_ola's register box                3, 5.6 per 1,000 um2
clusters over the whole core                    1.5 per 1,000 um2
==============================================  ====================

A register box spans the 10th to the 90th percentile of the unit's
register places in x and in y.

doc/bhangra_css_spares.png shows the clusters in red, each drawn 1.5 um
larger on every side than it is, over the rows, the cells and the macros
of the final layout, with the register boxes of the three units in green
(make spares-picture).

.. image:: bhangra_css_spares.png

13.4 Area and utilization
-------------------------

The clusters take 36 x 2.508 = 90.3 um2. Against the other standard
cells of the final layout (9,280 um2, without taps, fill and decap)
that is 0.97%, close to the usual 1%. The utilization of the core by
cells, taps and macros rises from 51.43% to 51.70%, within the 52% plus
or minus 2 points of section 8, so the die of section 2 stands.

13.5 Placement and fixing
-------------------------

flow/spares.tcl places the clusters in the placement stage, after the
first global placement, the scan stitching, the port buffers and the tie
repair, and ahead of repair and legal placement. The registers of the
units then have their places, and the tie repair, which gives every load
a tie cell of its own, has already run and cannot split a cluster's tie.
The script finds the core, the rows, the fixed cells (macros, taps and
end caps), the hard placement blockages and the units' registers by
query. It fills two adjacent rows with each cluster's cells (widest
first into the shorter row) in the rows' orientation, and marks every
spare cell fixed, so that legal placement, repair and the router do not
move it. The corridor's blockage only caps density and takes clusters. Every spare cell but
the flip-flops and every tie net is also marked dont_touch, so that
repair does not remove, resize or buffer them. The flip-flops are left
without that mark, because the clock tree builder stops on a clock sink
that it may not touch, and they stay in place as fixed cells.

13.6 Check
----------

flow/check_spares.py (make spares-check) holds the final layout to this
plan: 36 clusters of exactly the masters and counts of section 13.1,
every spare cell fixed, every input on its own cluster's tie, no output
but the tie driving a net and the tie reaching only its own cluster,
every spare flip-flop clocked from a buffer of the clock tree through
buffers and inverters only, the area share within 0.8% to 1.2%, the
greatest distance within 36 um, and each of the three units' register
boxes holding clusters at least twice as densely as the core. On the
placed layout (``--stage placed``, in CI) the flip-flops must sit on the
clk port's net ahead of the tree. make spares-check-demo frees one input
of cluster 7 in a copy of the placed layout, and the check must fail
there. make signoff runs the check on both revisions, and make views
writes each revision's spare list (instance, master, place, orientation
and cluster) from its checked layout.

14. Revision 3
==============

14.1 Change in spare cells
--------------------------

Revision 3 adds STATUS.CLIP and map version 0x02 (doc/spec.rst section
16) on revision 2's routed layout, with spare cells of section 13 wired
in metal only. The change is written as a table, eco/rev3/table.csv,
which the scripts apply, check and route from. Each row of kind spare
names a spare cell, its nets and its function, and each row of kind
moved names a pin of an existing cell that is put on a new net. The
cells come from the clusters nearest the nets that they join: cluster 34
beside the output logic of u_ola, cluster 30 at the registers of u_regs
and cluster 20 of the grid just south of it. The table uses the 20 spare
cells listed below.

===============  ======  ======  ======  ===================================================
Master           c34     c30     c20     Function
===============  ======  ======  ======  ===================================================
SDFHx1           1       1       -       u_ola.out_clip, u_regs.u_core.sticky[4]
AO22x1           1       1       1       AND of two nets (B pins on the tie); read data
                                         bit 4 with CLIP; read data bit 8 without the ID term
AOI21x1          1       1       -       set condition; next value of CLIP
OAI21x1          -       1       -       CLIP kept unless cleared
OAI22x1          1       -       -       I or Q below -2,048
NOR2x1           2       -       1       I, Q not below -2,048 when negative; no SCRATCH or
                                         table read
NAND2x1          1       -       2       sum_valid low or reset; ID read (inverted); read
                                         data bit 9 with the ID term
INVx1            1       2       1       neither below -2,048; CLIP; reset; read data bit 9
                                         inverted
BUFx4f           1       -       -       drives the 160 um run to the register port
total            9       6       5
===============  ======  ======  ======  ===================================================

The top limit comes from two nets of the existing sat12 logic of u_ola,
sum_valid with neither I nor Q above 2,047 (u_ola._0763_, u_ola._0693_).
The set is gated by sum_valid and by the clk-side reset (net1819) in a
NAND2, so that srst_n clears out_clip as in the RTL.
No net of the layout carries the bottom limit, so the spares build it
for each of I and Q from bits 12 to 14 of sum_i and sum_q and the
rounding carry that the incrementer already forms. The clear reuses the
decode of a STATUS write that the other sticky bits use (_1380_) with
access_wdata[4], and the read reuses the STATUS read select (_0906_).
The ID term of read-data bit 8 (net _0910_, whose wires reach M5) is not
tapped. It is recovered from net _0921_, the OR of the SCRATCH, table
and ID terms of bit 8, by masking the SCRATCH and table read selects,
which never coincide with an ID read. Three pins of existing cells move
to new nets: the D pins of u_regs.u_core.cross_rdata[4] and [9], and the
C pin of _1793_ (bit 8's read-data gate).

Every tapped net is held to the function that the table relies on by
eco/rev3/check_nets.py (make check-nets), which evaluates the net's cone
in revision 2's netlist for every value of its leaves and compares it
with the function written from the RTL. A first version of the table
took the sign of the rounded sum for the bottom limit of I, which the
check rejects (4,096 of 65,536 patterns differ), and make
check-nets-demo keeps that failure in view on the same net of this
layout (u_ola._0776_).

The net names are those of revision 2 on the present base, whose layout
names its nets afresh. eco/rev3/find_nets.py finds each tapped net in
revision 2's netlist by its function in check_nets.py, evaluated over
every net near the registers that the function reads. It keeps a name
that still carries its function, and otherwise takes the match nearest
the spare that taps it. A cut net is the D input of its flip-flop, and
a moved pin's gate is the load of the renamed net that has the row's
master and pin. Its output is the table.

14.2 Routing and layers
-----------------------

Only nets whose pins change are touched, 42 in all, in three ways.

* The 16 existing nets that only gain a spare input keep every wire. A
  branch joins the new pin to the net's nearest old pin (the anchor).
* The ties of the three clusters only lose inputs. They keep every wire
  but the vias onto the inputs taken into use (40 vias, on M1 or, for the
  flip-flops' D pins, on M2), and the wire pieces that then lead nowhere
  (17) are removed with them. Where such a piece reached a stack of vias
  that stays, a patch 54 nm long keeps the stack's pads at the minimum
  area (one, on the tie of cluster 34).
* The 20 new nets (eco3_*) and the three nets cut from a moved pin
  (_0917_, _0921_, _0924_) are routed whole.

The router cannot be held to some nets of a routed database, so the
routes are made in a scratch copy (eco/rev3/freeze.py, route.tcl). In it
the wiring of every signal net that keeps its wires, the branches' nets
and the ties included, is turned into special wiring of that net, which
the router treats as fixed. It routes the 39 new nets, branches and cut
nets on M2 and M3 among unchanged wires. The new wiring is then spliced
into the patched DEF (eco/rev3/splice.py): a branch's wires are added to
its net's old ones, the ties lose their cut vias and stubs, and every
other line of revision 2's DEF stays as it is. Seven branches join
their net at a pin other than the nearest (eco/rev3/anchors.txt). At six
nearest pins the frozen wires left the router no access point, and at
u_ola._1554_/B1 and at the second choice for net1610 the branch broke the
end-of-line spacing of the neighbouring pin's net. The router's checks
and sign-off run on the spliced layout.

The three nets routed whole have their old wires on M1 to M3 only, and
the tapped nets keep all their wires, up to M6 (net1819), with the
branch on M2 and M3. Every cell, fill and tap keeps its place,
orientation and master, so the front-end layers do not change. The
layers whose shapes change are read from the GDS files by the mask list
of section 14.4, and the record of the run (runs/rev3_1.rst) gives them.

14.3 Scan
---------

The two flip-flops taken into use stay off the scan chains. A metal-only
splice into a chain would change the lengths and order of the 16 chains
that revision 2's test program and the scan-shift check use, for two
flip-flops of a status flag. As a result the set logic, the clear and the
read of CLIP and the two flip-flops are not tested by scan. They are
covered by the functional bench only. A production test would have to
reach them through the register port (a saturating tone, a read, a
clear and a read again). Their SE and SI
stay on the cluster's tie, so in shift mode they take their functional
input and hold no scan state; rst_n after a test clears them
(doc/spec.rst section 16.2).

14.4 Checks
-----------

The checks below hold the change to this plan. make rev3 runs the net
check before it applies the table, and make signoff runs the others.

=========================  ==================================================
Check                      What it holds
=========================  ==================================================
make check-nets            every tapped net does what the table relies on,
                           for every value of its cone's leaves
make check-nets-demo       a copy of the table that taps u_ola._0776_ for
                           the bottom limit must fail the check
make spares-check-rev3     used spares and moved pins exactly as the table
                           lists them, every other spare as in section 13.6
make spares-check-rev3-    a copy of the table without one used spare must
demo                       fail the check
make masks-rev3            the GDS layers whose shapes differ from revision
                           2's, read layer by layer, are metal or via layers
                           from M1 up
make eco-check (revision   macros, the 16 chains in order and the port
3 arguments)               registers' clock leaves, as in revision 2
sign-off frozen            base layers, clock tree, ports, pins, pin order
                           and outline as in revision 2, and no change on V3
                           and above; cells touched 0
=========================  ==================================================

15. Speed grade 1100
====================

The speed grade bhangra_css_1100 (doc/spec.rst section 17) is revision
3's function laid out afresh from a synthesis at 909 ps, in
build/grade/flow. It runs the base's stages with the base's settings.
flow/settings_1100.tcl is read after flow/settings.tcl and changes only
the place of the output bus, so the die, rows, macro plan, power grid,
taps, scan and clock-tree settings and the spare cells are those of the
base.

15.1 Time budgets
-----------------

The stream budgets stay at revision 2's 500 ps in and 550 ps out, in
picoseconds, because the top's wires do not speed up with the grade.
They count from the mean clock arrival of clk at the port registers
(section 9.4), so the block keeps whatever the period leaves beyond them.
The time inside the block is listed below.

==========================  ==========  ==========
Item                        1 GHz       1.1 GHz
                            (ps)        (ps)
==========================  ==========  ==========
clock period                1,000       909
input delay                 500         500
left for the input paths    500         409
output delay                550         550
left for the output paths   450         359
==========================  ==========  ==========

Revision 3's worst stream input, blk_strobe, kept +262.2 ps at SS and
its worst output, out_q[11], +183.1 ps (runs/rev3_1.rst section 4), so
both have room for the 91 ps that the grade takes. The input pins, and
the input registers at them, are placed as in the base. Revision 3's
output registers stand east of the centre, 130 to 152 um from their pins
(section 12.2), and the grade moves them to the pins instead
(section 15.2).

A register-to-register path is left the period less the setup
uncertainty and the flip-flop's setup time. Its cell and wire delays are
timed late with the derate of 5% (constraints/clocks.sdc), so their sum
at SS before the derate may be that remainder divided by 1.05. The setup
time is that of SDFHx1 in section 12.3, and the clock arrivals at the
launch and capture registers are taken as equal. The budget is derived
below for both periods.

============================================  ==========  ==========
Step                                          1 GHz       1.1 GHz
                                              (ps)        (ps)
============================================  ==========  ==========
clock period                                  1,000.00    909.00
setup uncertainty                             -30.00      -30.00
setup time (SDFHx1)                           -16.46      -16.46
left for the derated path                     953.54      862.54
delays at SS before the derate (/ 1.05)       908.13      821.47
============================================  ==========  ==========

A register-to-register path therefore has about 820 ps for the clock to
output, logic and wires, against about 910 ps at 1 GHz. Uncertainty,
setup time and derate do not depend on the period, so every path keeps
its slack at 1 GHz less 91 ps.

15.2 Floorplan
--------------

The die is the base's, 228.960 x 143.100 um with a core of 4,200 sites
by 522 rows (section 2.2). flow/settings.tcl fixes the core in sites and
rows, so the grade's new netlist does not resize it. The grade's locked
limits hold the die's width and height within 5 nm of these values,
beside an area of at most 32,800 um2 and an aspect of 1.59 to 1.61,
because area and aspect alone admit other outlines (226.00 x 141.25 um
meets both). The top places the grade in the site of the other levels,
with the same supply straps and feed points (section 6).

The macros stand as in section 3.1. The floorplan script places them by
query from the core, the channel and the macro masters, none of which the
grade changes, and the floorplan check holds them to
flow/bhangra_css.macros. Rows, keep-outs, taps and the power grid are
the base's, and the 36 spare clusters are placed by the rules of
section 13.3.

flow/settings_1100.tcl sets OUTPUT_BUS to west. The floorplan script
then places the input bus, blk_strobe, clk, rst_n and the north edge as
in the base. It starts the output bus one group gap (1.92 um) inside the
corridor's west end, which is the core's west edge, on the nearest M5
track. x = 1.080 + 1.920 = 3.000 um gives the track at 2.988 um, and the
bus follows at the pin pitch of 0.96 um in the spine's order to out_q[0]
at 26.028 um, which are revision 2's places of section 12.1. The script
stops if the bus and one group gap would reach past the corridor's east
end (x = 87.600 um). The grade therefore needs no ECO step and no
repeaters in the corridor.

The corridor of section 5 is kept with its density cap of 50%. In
revision 2 it carried the 50 repeaters of section 12.2. In the grade the
port buffers stand in the band at the pins, but global placement left
the output registers by the rounding logic of u_ola, 125 to 150 um from
their pins (measured on the grade's final layout with the port-register
rule of section 16.9 after release 1.3), so the long run lies on the
output paths and uses their 359 ps. 14 input registers stand 10.0 to
21.4 um from their pins. The grade meets its output budget with +107.5 ps
(runs/grade_1.rst) and is released, so its layout stays as it is. The
derivative places its port registers at the pins (section 16.4). The
grade's clock tree is built afresh, so it balances the output registers
with the other port registers, which revision 2's frozen tree could not
(section 12.4).

The grade's synthesis at 909 ps gives a netlist of its own size, but the
core is fixed, so the utilization by cells, taps and macros is a check
rather than a target. It must lie within 50% to 54% (section 8).
Revision 3 used 51.72% of the 31,965 um2 core, so the window leaves about
730 um2 for larger and faster cells and repair, near 8% of the 9,376 um2
of standard cells that revision 3 had at sign-off.

u_ola.out_clip and u_regs.u_core.sticky[4] are registers of the
synthesized netlist in the grade, not spare flip-flops. They are swapped
to SDFH and stitched into the clk chains like every other register
(section 7), so section 14.3 does not apply to the grade, and the chain
lengths are the grade's own.

15.3 Timing plan
----------------

Revision 3 met setup at SS with +42.2 ps (runs/rev3_1.rst). Its worst
paths ran from the twiddle register to the product register, in the
multiplier of the FFT's stage 7 (u_fft.g_stage[7]) and in the IFFT's
fourth rotator (u_ifft.u_rotate_4) (runs/spares_1.rst). At 909 ps the
same paths would have 42.2 - 91 = -48.8 ps, so about 50 ps must be found
on them. The means are used in the order below, each where the ones
before fall short.

1. Synthesis at 909 ps. Synthesis spends free slack on area until its
   own estimate is near 0 ps (runs/cmul_trial.rst), so a netlist mapped
   at the new period gives the critical cones faster structures than
   revision 3's.
2. SLVT cells on the critical cones, up to the limit of 25% of the
   standard cells. Revision 3 used 11.0%.
3. Placement that keeps the three stages of each twiddle multiplier
   together. The ten worst placed paths of the base all lay inside these
   multipliers (runs/placement.rst).
4. Clock skew towards the worst paths, as far as the port registers stay
   within 30 ps of their mean arrival and the insertion delay within
   350 ps (section 9.1).
5. Only if three placements, each from a different and reasoned
   setting, still miss may logic be moved between existing pipeline
   registers. The move is a patch applied to a copy of revision 3's
   patched RTL, so rtl/ stays as it is. It adds no stage, and the
   latency stays L = 4,156 cycles. runs/cmul_trial.rst records such a
   move inside the twiddle multiplier at 1 GHz.

Detailed routing starts only when the placed WNS at SS is within about
5% of the period (45 ps) and global routing reports no overflow. Hold is
judged at FF with the uncertainty of 8 ps and repaired as in section 9.4.
The bound of the handshake crossings and the reset inputs follows the
period (909 ps).

15.4 Checks
-----------

make signoff judges the grade's final layout by
signoff/bhangra_css_1100.toml, with the locked limits, and runs the
base's own checks on it. make views writes its hand-off views of
section 11 into build/views/grade. The checks are listed below.

=========================  ==================================================
Check                      What it holds
=========================  ==================================================
sign-off                   the locked limits, among them timing at 909 ps,
                           die width and height within 5 nm, area and
                           aspect, static drop at most 3% per rail with the
                           macro powers scaled by 1.1, and the bench at
                           550.0 MS/s or more
floorplan and pins         the targets of section 8, with revision 2's pin
                           order and the places of eco/bhangra_css.pins
utilization                50% to 54%, every cell placed
clock check                insertion delay at most 350 ps, port registers
                           within 30 ps of their mean, macro clock pins
                           40 ps early within 20 ps
SLVT share                 at most 25% of the standard cells
scan shift                 every one of the 16 chains, CLIP's flip-flops
                           included
four-state                 revision 3's check (eco/rev3/fourstate.patch),
                           with map version 0x02, on the grade's synthesis
                           netlist
spares                     section 13.6, on the grade's final layout
feed points                section 6, against the grade's configuration
equivalence                the grade's synthesis and routed netlist against
                           revision 3's patched RTL
=========================  ==================================================

16. Compact derivative
======================

bhangra_css_compact carries revision 3's function at the base's clocks
on a die of at most 80% of the base's area (doc/spec.rst section 18). Its
netlist is a new synthesis of the patched RTL at 1 GHz, and its layout
runs the base's stages with flow/settings_compact.tcl read after
flow/settings.tcl. The data flow keeps the U of section 1. Every figure
below that names no run comes from the settings and the masters' sizes.

16.1 Die
--------

The outline is fixed by the second chip: at most 26,211 um2 (80% of the
base's 32,764 um2), with the south edge 1.6 times the depth. The core
keeps the base's margin of 1.08 um and whole sites and rows. 466 rows
give a depth of 125.820 + 2.160 = 127.980 um and a south edge of
1.6 x 127.980 = 204.768 um, whose core of 202.608 um is exactly 3,752
sites. One more row would give 26,317 um2, over the bound, so the die
below is the largest that the rules allow.

============================  ==============================
Item                          Value
============================  ==============================
Core                          3,752 sites x 466 rows
Core size                     202.608 x 125.820 um (25,492 um2)
Die size                      204.768 x 127.980 um (26,206 um2)
Share of the base's area      80.0%
South edge over depth         1.6000
============================  ==============================

make compact-die-size applies section 2.1 to the derivative's netlist at
65%. It asks for a core of 25,369 um2 (3,743 sites x 465 rows), and the
chosen core gives 64.7% at the end estimate and 62.6% at placement.

16.2 Utilization
----------------

The base places 16,532 um2 of cells, taps, spares and macros, of which
7,023 um2 are macros. At 52% that needs a core of 31,792 um2 and a die of
about 32,600 um2, 99.5% of the base, so the 80% bound and 52% cannot both
hold (doc/design_review.rst, C2). The derivative's utilization follows
from its outline instead, about 65%, and the floorplan check holds it to
63% to 67%. The released levels keep 50% to 54%.

Outside the macros the core holds 25,492 - 7,023 = 18,469 um2 of rows
and channels. The standard cells (about 9,500 um2 at the end) fill about
51% of that area, against 38% in the base. The placement density target
of 0.60 stays above this fill, so the placer keeps its own spreading
rule.

16.3 Macros
-----------

The columns and channels of section 3 stay: the FFT's delay macros on the
west edge and the IFFT's on the east edge, each with an outer column of
the 256x64 and the 128x64 and an inner column of the two register files
one channel of 8.64 um further in, the frame buffer one channel east of
the FFT's inner column and the overlap tail one channel west of the
IFFT's inner column. The floorplan script finds every place by query from
the core, so the east side moves in with the shorter edge: u_ifft/u_d512
stands at x = 186.948 um instead of 211.140 um (doc/design_review.rst,
C4).

The centre stack of the base does not fit. Below the banks' 84 um it
needs the slot table (6 um) and its gap (4.32 um), and above them the
north gap (12.42 um), which would leave 19.1 um of the 125.82 um core
for the bank select, remap, weight and input port registers under the
slot table, against 35.6 um in the base. It is re-planned from what each
gap carries.

* North gap. It holds the registers of the register-port pins that
  stand above the banks (x = 85.6 to 119.2 um, about 35 pins), with
  their port buffers. At about 0.6 um2 a pin that is 21 um2, or 0.6 um of
  rows across the banks' 33.5 um at full density. 24 rows (6.48 um) are
  planned; the banks rise by one row to bring their pins onto M4 tracks,
  so 6.18 um remain.
* Slot table. Its gap to the banks carried no rows in the base, since
  the two halos of 0.54 um leave none in 2.64 um. It is planned at one
  halo pair (1.08 um) and measures 0.48 um after the slot table's own
  rise onto the tracks.
* South of the slot table 29.16 um remain, 82% of the base's 35.64 um.

The places are listed below, from flow/bhangra_css_compact.macros, which
make compact-records writes from the placed design.

======================  ==================  =========  =========  ======  =====
Instance                Master              x (um)     y (um)     Orient  Pins
======================  ==================  =========  =========  ======  =====
u_fft/u_d512            fakeram_256x64      1.080      12.960     MY      east
u_fft/u_d256            fakeram7_128x64     1.080      56.160     MY      east
u_fft/u_d128            fakeregfile_64x64   26.460     12.960     MY      east
u_fft/u_d64             fakeregfile_64x64   26.460     41.040     MY      east
u_frame/u_buf           fakeram7_128x64     43.470     12.960     MY      east
u_store/u_bank0         fakeram_256x128     85.644     36.720     R0      west
u_store/u_bank1         fakeram_256x128     102.438    36.720     MY      east
u_remap/u_slots         fakeram7_64x28      95.040     30.240     R0      west
u_ola/u_tail            fakeram_256x64      144.558    2.160      R0      west
u_ifft/u_d128           fakeregfile_64x64   169.938    2.160      R0      west
u_ifft/u_d64            fakeregfile_64x64   169.938    30.240     R0      west
u_ifft/u_d512           fakeram_256x64      186.948    2.160      R0      west
u_ifft/u_d256           fakeram7_128x64     186.948    45.360     R0      west
======================  ==================  =========  =========  ======  =====

Every pin edge keeps its channel: 8.65 to 8.66 um inside each column as
in the base, 25.45 um between the frame buffer and bank 0 and 25.40 um
between bank 1 and the overlap tail (37.5 um in the base). The halos are
the base's (1.08 um beside and 0.54 um above and below each macro).

16.4 Band under the west column
-------------------------------

With revision 2's pin order the output bus stands at x = 2.988 to
26.028 um, under u_fft/u_d512 (x = 1.08 to 17.80 um) and the channel of
u_fft/u_d128. Every port is registered at its pin, so the output
registers need rows at the south edge under the west column
(doc/design_review.rst, C3). The west column, the frame buffer and their
channels therefore stand on a band along the south edge, from the core's
west edge to one pin pitch short of the input bus, as the base's
corridor of section 5 does.

The band keeps the base's height of 10.8 um (40 rows). The west column
is not short of height: its top lies at 77.76 um, 49.1 um below the
core's north edge, so a lower band would gain nothing. The band must
hold the 25 output registers (SDFHx1, 0.36 um2 each), their inverters
and port buffers, about 20 um2, and their clock leaf, within 23 um of
the pins. A density cap of 50% keeps at least half of its 804 um2 free
for them and for the repeaters of the long paths from u_ola, so the cap
stays as in the base. The placed density is measured by the floorplan
check.

============================  ================================
Item                          Value
============================  ================================
Band                          x 1.080 to 75.504, y 1.080 to 11.880 um
Density cap                   50% of the band
============================  ================================

East of the input bus the band serves no move, because no port stands
there and no register has to reach a pin. The overlap tail and the
IFFT's columns therefore stand on the core's south edge
(EAST_ON_CORRIDOR = 0), raised by 1.08 um onto the M4 tracks, and the
10.8 um go to the rows above the columns. A trial with the east columns
on the band (run compact-0, runs/compact_1.rst) had its tightest gcell
(84%) in those rows, at the foot of the channel between the overlap tail
and the IFFT's register files.

Global placement draws the output registers towards the rounding logic
of u_ola, about 100 um east of their pins, because an output path has
450 ps inside the block to spare. After global placement the flow moves
each stream port's register to the free site nearest its pin, row by row
from the south edge, and fixes it there, and puts the inverters and
buffers between register and pin at the pin for legal placement
(flow/port_registers.tcl, PORT_REGISTERS_AT_PINS). The long wire then
lies on the register-to-register path from u_ola, which has the whole
period. The input registers are placed the same way, under the slot
table.

16.5 Pins
---------

The pins follow section 4 and revision 2's rule of section 15.2 on the
shorter edge. The centre line lies at x = 102.384 um. The groups are
listed below, from flow/bhangra_css_compact.pins.

==========================================  ======  ===================
Group                                       Edge    x (um)
==========================================  ======  ===================
out_valid, out_i, out_q                     south   2.988 to 26.028
in_valid, in_i, in_q                        south   76.476 to 99.516
blk_strobe, clk, rst_n                      south   101.436 to 103.356
scan_in[0] to scan_in[15]                   north   47.676 to 62.076
scan_mode, scan_en                          north   63.996 to 64.956
register port and scan outputs              north   66.876 to 157.116
==========================================  ======  ===================

16.6 Power grid and feed points
-------------------------------

The grid is that of section 6 with the same straps, pitches and offsets,
cut to the new die. The M7 straps, the block's supply pins, stand at
x = 3.08 + 5.4 k um (VDD) and 3.88 + 5.4 k um (VSS) for k = 0 to 37.
The top's modelled M8 straps cross them at y = 10.8 + 21.6 k um (VDD,
6 rows) and 21.6 + 21.6 k um (VSS, 5 rows), which gives 228 feed points
on VDD and 190 on VSS, written into signoff/bhangra_css_compact.toml by
make feed-points.

The macros draw the specification's 33 mW, as in the base, on a core of
0.80 times the area, so the power density rises by 1.25 and the static
drop, 1.91% on VDD in the base, was estimated at about 2.6% before the
first run. The measured drop is given in runs/compact_1.rst.

16.7 Spare cells
----------------

The 36 clusters of section 13 stay, 720 cells in all. The smaller core
raises the mean density of clusters from 1.5 to 2.06 per 1,000 um2 of
rows, and the spare check asks twice that in the register boxes of
u_regs, u_remap and u_ola (section 13.6). Two clusters per unit gave
2.7 and 3.9 per 1,000 um2 in the boxes of u_regs and u_remap (run
compact-2), so the derivative takes four clusters per unit (12) and a
grid of 6 columns by 4 rows (24). The output registers stand at their
pins, 100 um west of the rest of u_ola, and would stretch u_ola's box
over half the die, so the clusters' targets and the check's box of u_ola
leave them out (check_spares.py --port-registers-apart). The figures
measured on the final layout are in runs/compact_1.rst.

16.8 Routing demand and supply
------------------------------

The fakeram views block M1 to M4, so the tracks of M2 to M4 outside the
macros fall with the core outside the macros, from 24,942 um2 to
18,469 um2 (0.74). The wire length was expected to fall with the square
root of the area (0.89), for demand over supply about 1.2 times the
base's on M2 to M4, and the tightest gcell of the grade (79%) about 95%
(doc/design_review.rst, C1). The relief planned before the first run was
the following.

1. The centre stack re-planned (section 16.3), so that the bank select,
   remap and weight logic keeps 29.2 um of rows under the slot table
   instead of 19.1 um.
2. The band given back east of the input bus (section 16.4).
3. Global placement driven by the routing estimate as well as by timing
   (PLACE_ROUTABILITY), with the router's adjustment of 0.25.
4. M5 to M7 free over the macros for signal wires. The macro grids take
   one pair of 0.12 um M5 straps every 2.7 um, the core's grid M6 and M7
   straps every 5.4 um, and the slot table M6 pairs every 1.5 um.

The global router's own figures of the base and of the derivative are
listed below, as demand and supply in tracks of the gcell grid, which
counts only the tracks outside the macros on M2 to M4 (runs
compact-4 and, for the base, the build of release 1.3).

=====  ==============  ==============  ==============  ======================
Layer  Supply, base    Supply,         Demand,         Usage, base and
       and derivative  ratio           ratio           derivative
=====  ==============  ==============  ==============  ======================
M2     587,714 /       0.69            1.03            9.6% / 14.3%
       408,082
M3     894,348 /       0.74            0.99            16.7% / 22.4%
       661,262
M4     666,763 /       0.74            1.03            15.5% / 21.5%
       495,671
M5     782,997 /       0.79            0.96            8.6% / 10.5%
       616,490
M6     511,261 /       0.80            1.07            13.8% / 18.5%
       408,511
M7     449,486 /       0.79            1.16            7.1% / 10.4%
       356,690
=====  ==============  ==============  ==============  ======================

The wire length did not fall: 392,088 um against the base's 385,655 um.
The long nets of the U (transform to bin store and back) keep their
length, and the output paths cross the die. Usage therefore rose by 1.34
to 1.48 times on M2 to M4, more than planned. The tightest gcell stayed
at 81% (base 80%), at the channel of bank 0 and at the overlap tail's
pins, and global routing ended without overflow in every attempt. The
placer's routing estimate stayed under its target (top 1% of gcells at
0.87), so item 3 did not move a cell: a trial without it gave the same
placement byte for byte (run compact-1b). doc/bhangra_css_compact_congestion.png
shows the congestion map of the final attempt.

.. image:: bhangra_css_compact_congestion.png

The map is drawn from the heat map of a second global routing of the
same placement by the open router (make compact-picture), because the
flow's router keeps no grid that a picture can read. Macros are grey,
gcells under 50% white, and the colour runs from yellow to red at 100%.
Its figures are that router's: median 54.1%, 99th percentile 82.9% of
the gcells outside the macros, and six gcells at 100% on the M4 pin
edges of the IFFT's 256x64 and the overlap tail.

16.9 Checks
-----------

The floorplan check takes the derivative's profile (check_floorplan.py
--profile compact). It reads flow/settings_compact.tcl after
flow/settings.tcl and holds the placed or final design to the items
below, beside the base's keep-out, scan and layer rules.

=========================  ==================================================
Item                       Rule
=========================  ==================================================
utilization                63% to 67%, every cell placed
macros                     the places and gaps of
                           flow/bhangra_css_compact.macros, on the grid,
                           channels of 8 um or more
pins                       flow/bhangra_css_compact.pins, revision 2's order
band                       one capped blockage from the core's west edge to
                           one pitch short of the input bus, 10.8 um high,
                           density under 50%; the west column at 10.8 to
                           12.69 um above the core, the east columns within
                           1.89 um of it, the output pins under the west
                           column
port registers             every in_* and out_* register within 10 um of its
                           pin, x plus y (C3's failing case was 16 um)
=========================  ==================================================

make compact-floorplan-check runs it on the placed design in CI, and make
compact-floorplan-check-demo runs it with the base's macro record, where
it must fail on the macro places (C4). The other own checks of the base
apply with the derivative's files (section 15.4), the spare check with
its option of section 16.7.

17. Low-power derivative
========================

The low-power derivative bhangra_css_lp (doc/spec.rst section 19) is
laid out afresh in build/lp/flow from its own synthesis at 1 GHz.
flow/settings_lp.tcl is read after flow/settings.tcl. The die, rows,
macro plan, power grid, taps, spare plan and scan are the base's, and
the items below differ.

17.1 Die and pins
-----------------

The die is the base's, 228.960 x 143.100 um with a core of 4,200 sites
by 522 rows, fixed in sites and rows as in the grade (section 15.2). The
derivative's limits hold the width and height within 5 nm of these
values, so the derivative drops into the base's site with the same
supply straps and feed points (section 6). The stream pins stand at
revision 2's places, with the output bus at the west end of the
corridor (OUTPUT_BUS = west), as in the grade. The macro and pin records
of the derivative, flow/bhangra_css_lp.macros and flow/bhangra_css_lp.pins,
are written from its placed layout. They equal flow/bhangra_css.macros
and the places of eco/bhangra_css.pins.

17.2 Port registers
-------------------

Every stream port is registered at its pin. The grade left its output
registers 125 to 150 um from their pins (section 15.2), so the derivative
takes the compact derivative's method instead (PORT_REGISTERS_AT_PINS,
section 16.4). After global placement each stream port's register is
moved to the free site nearest its pin and fixed there. The output
registers then stand in the corridor under the west column, whose
density cap of 50% leaves room for them. The floorplan check holds every
in_* and out_* register within 10 um of its pin (x plus y).

17.3 Macro clock gates at the taps
----------------------------------

The base's tree takes each macro's clock pins off the clk net and hangs
them on a tap buffer, tuned to arrive 40 ps before the register mean
(section 9.3). In the derivative a clock gate stands in front of every
macro clock pin. Left on the clk net, the gate would be balanced by the
tree builder as a leaf, and the macro pin behind it would arrive after
the register mean (doc/design_review.rst, P1). With MACRO_CLOCK_GATES set,
the clock-tree stage therefore takes each gate's clock pin off the clk
net before the tree is built and stands the gate beside its macro's
clock pin, where the tap buffer stands in the base. The tap rounds then
hang the gate's clock pin on a tap point, straight or through a feed
buffer, and tune it so that the macro pin keeps its arrival of 40 ps
early within 20 ps. A gate is never a leaf of the tree.

An ICGx1 alone cannot drive a macro clock pin of about 25 fF. At SS it
gave 180 ps of delay and a slew of 357 ps there, and an ICGx5 still gave
66 ps and 79 ps. The tap buffer therefore stays behind the gate and
drives the macro pin, and the gate keeps the only size that synthesis
may use (ICGx1). Gate
and tap buffer take about 40 ps more than a tap buffer alone, so the
taps hang one level higher in the tree, where a tap point's buffer often
stands far from the macro while its net passes close by. The tap rounds
therefore measure a tap without a feed from the nearest cell on the tap
point's net (MACRO_TAP_ALONG_NET).

The gate's enable is launched by a register at the register mean and
must be settled before the gate's own clock rises, which leads that mean
by the macro's lead and the delay of gate and tap buffer. Its budget is
derived below for the latest gate of the first layout.

============================================  ==========
Step                                          (ps)
============================================  ==========
clock period                                  1,000
lead of the gate's clock pin over the         at most 131
register mean
setup uncertainty                             30
left for the enable path and the gate's       at least 839
setup, before the derate
============================================  ==========

The enable path is one register and a wire, so the check needs no
exception. The gate's setup and the derate come from the library and the
timer.

17.4 Scan inputs
----------------

A top that times the block flat can take a few ps off the hold of the
scan inputs, which were the thinnest hold paths of the compact
derivative (+4.9 ps at FF). After the hold repair, the clock-tree stage
puts a buffer in front of each scan input's first SI pin whose hold at
FF is under 16 ps (SCAN_INPUT_HOLD_MARGIN), one at a time. The margin is
measured with signal wires of no resistance and capacitance, because
the placement estimate gave a long scan input net about 25 ps more delay
than its route in a trial, and the routes can only add to it. The
buffers stand on nets that are idle in the mission mode.

17.5 Checks
-----------

The floorplan check takes the derivative's profile (check_floorplan.py
--profile lp). It reads flow/settings_lp.tcl after flow/settings.tcl and
holds the placed or final design to the items below, beside the base's
keep-out, scan and layer rules.

=========================  ==================================================
Item                       Rule
=========================  ==================================================
die                        4,200 sites by 522 rows, the base's outline
utilization                50% to 54%, every cell placed
macros                     flow/bhangra_css_lp.macros
pins                       flow/bhangra_css_lp.pins, which must hold the
                           places of eco/bhangra_css.pins
corridor                   revision 2's, with the output bus at its west end
port registers             every in_* and out_* register within 10 um of its
                           pin, x plus y
=========================  ==================================================

make lp-floorplan-check runs it on the placed design in CI, and make
lp-floorplan-check-demo runs it on the grade's placed layout, whose
output registers stand far from their pins, where it must fail on the
port-register rule alone. The clock check adds one line a gate: the
gate's clock pin must lead its macro pin, and the macro pin must keep
the offset of 40 ps within 20 ps. The other own checks of the grade apply
with the derivative's files.

18. Eleven-macro derivative
===========================

The eleven-macro derivative bhangra_css_m11 (doc/spec.rst section 20) is
laid out afresh in build/m11/flow from its own synthesis at 1 GHz.
flow/settings_m11.tcl is read after flow/settings.tcl and carries every
setting of the low-power derivative (section 17): the base's die, rows,
grid, taps, spare plan and scan, revision 2's pins, port registers at
their pins, the macro clock gates at the taps and the scan-input hold
margin. The items below differ.

18.1 Register files
-------------------

Each transform holds its 128 and 64 lines in one fakeregfile_128x64
(8.36 x 33.6 um), which takes the place of the two 64x64 files. The
macro query places the register-file column as before, so the file
stands at the foot of that column, on the corridor's top edge (y =
12.960 um), with its 212 pins facing the core: u_fft.u_d128_64 on the
west side with its pins east, u_ifft.u_d128_64 on the east side with its
pins west. The file is 22.4 um shorter than the two files it replaces,
so the rows from y = 46.56 um to 69.04 um, where u_d64 stood, are free.
They widen the channel between the 256 delay and the core, where the
low-power derivative's open-router heat map had its only full gcells
(x = 194.1 um, up to y = 53.3 um).

The file's signal pins stand 24 nm from its own M4 power stripes, and
the pin that shares a row with the lowest stripe (rdata_out[0]) failed
in the first route of the derivative (run m11-1). At x = 26.460 um an M5
track crossed u_fft's pins 4 nm off their centre, the router put a via
there, and the via's M4 stub came within end-of-line and metal spacing
of the VSS stripe (three markers, which a reroute of the net alone left
as they were). The floorplan therefore moves a master named in
MACRO_PIN_EDGE_CLEAR by up to four sites until no M5 track crosses its
pins off their centre. u_fft.u_d128_64 moved two sites west, to x =
26.352 um, which widens its own pin channel to 8.76 um and leaves
u_fft.u_d512's at 8.55 um. u_ifft.u_d128_64 kept its place, where no M5
track crosses its pins. The other macros keep their places, because
they route cleanly there in every level.

The macro and pin records of the derivative, flow/bhangra_css_m11.macros
and flow/bhangra_css_m11.pins, are written from its placed layout. The
pin record holds revision 2's places, and the macro record lists the
eleven macros below.

=========================  ===================  ==========  ==========  ======
Instance                   Master               x (um)      y (um)      Pins
=========================  ===================  ==========  ==========  ======
u_fft.u_d512.u_mem         fakeram_256x64       1.080       12.960      east
u_fft.u_d256.u_mem         fakeram7_128x64      1.080       56.160      east
u_fft.u_d128_64.u_mem      fakeregfile_128x64   26.352      12.960      east
u_frame.u_buf.u_mem        fakeram7_128x64      43.470      12.960      east
u_store.u_bank0.u_mem      fakeram_256x128      97.740      45.360      west
u_remap.u_slots.u_mem      fakeram7_64x28       107.136     36.720      west
u_store.u_bank1.u_mem      fakeram_256x128      114.534     45.360      east
u_ola.u_tail.u_mem         fakeram_256x64       168.750     12.960      west
u_ifft.u_d128_64.u_mem     fakeregfile_128x64   194.130     12.960      west
u_ifft.u_d512.u_mem        fakeram_256x64       211.140     12.960      west
u_ifft.u_d256.u_mem        fakeram7_128x64      211.140     56.160      west
=========================  ===================  ==========  ==========  ======

18.2 Utilization
----------------

The two files take 374.5 um2 of macro area out of the core. The
low-power derivative's 51.90% therefore falls to 51.05% on the final
layout (cells, taps and macros over the core of 31,965.2 um2), inside
50% to 54%. The placed layout holds 50.10%. The clock tree, the hold
buffers and the scan-input buffers add the rest.

18.3 Checks
-----------

The floorplan check takes the derivative's profile (check_floorplan.py
--profile m11). It reads flow/settings_m11.tcl after flow/settings.tcl
and holds the design to the rules of section 17.5 with the derivative's
records and exactly eleven macros. A master outside the level's macro
set fails the check. make m11-floorplan-check-demo runs it on the
low-power derivative's placed layout, which must fail on its thirteen
macros. The clock check reads the level's settings and expects eleven
macros, with one line for each of the 13 gates.

19. Revision 4
==============

19.1 Change
-----------

Revision 4 adds the inversion of a table half (doc/spec.rst section 21)
on revision 3's routed layout, with new cells allowed on every layer.
The change is derived by eco/rev4/derive.py from three inputs: revision
3's final netlist, the synthesis of the patched RTL, and the added logic
of eco/rev4/logic.sv. That module holds the RTL expressions of the patch
cut at register boundaries. Its inputs are register outputs (QN, so the
complement) and the D nets that revision 3 gives the registers whose
function changes, and its outputs are the new D functions. It is mapped
alone, with the block's libraries and cell restrictions, into 95 cells.
The script binds each port to a net of the layout and writes the edits
that the ECO script applies.

=========================  =================================================
Item                       Binding in revision 3's netlist
=========================  =================================================
mirrored source            slot_word[19:0], s5_from_start, s5_start[0] and
                           s5_parity from their QN; the old D nets of
                           rd_address[7:0] and s6_lane[1:0] become the
                           source when INVERT is clear
block-phase parity         the old D net of s6_rotation[1], with the D
                           mod 2 term added by an XOR
INVERT, pass flag          port_state, port_source, tbl_we, tbl_addr,
                           tbl_wdata[0], active_half and s4_first from their
                           QN; the reset from the srst_n buffer nearest the
                           new registers, with an even number of inversions
read data bit 0            the old D net of tbl_rdata[0], ORed with the
                           SLOT_MODE and ACTIVE_MODE read
table access               the one net that carries the decode of
                           access_addr (_0899_, found by evaluating every
                           candidate cone for all 256 addresses), ORed with
                           addresses 0x08 and 0x09
ID bit 8                   the C pin of _1793_ back on _0921_, which holds
                           the ID term again; revision 3's AO22 (c20) goes
                           back to its cluster's tie
rotation bit 1             split by output half, see below
=========================  =================================================

The output mux of u_weight decodes rotation_3 in gates that both halves
share. The I half must see bit 1 flipped for r = 1 and 3 of a
conjugated bin, and the Q half for r = 0 and 2. Every gate behind
rotation_3[1] that reaches both halves is copied (rebuffer1429 and
u_weight._2610_). The originals serve the
Q half from one new bit and the copies the I half from the other, and
gates that reach one half alone move to that half's nets. The scan input
that rotation_3[1] drives stays on its QN.

Before writing the edits the script applies them to the netlist in
memory and compares the D input of every register with that of the
patched RTL's synthesis, matched by RTL name, over 4,096 random values
of their leaves. make rev4-change-demo swaps the two halves' rotation
bits and must fail (32 registers of ifft_data differ).

19.2 Registers and cells
------------------------

The eight new registers are spare flip-flops, one from each of eight
clusters and the one nearest the register that it works beside. Every
cluster keeps a free flip-flop.

=========================  ===================  ===============  =========
Register                   Spare                Beside           Distance
=========================  ===================  ===============  =========
u_remap.invert[0]          spare_c33_sdfhx1_0   active_half      8.4 um
u_remap.invert[1]          spare_c08_sdfhx1_0   active_half      9.1 um
u_remap.pass_invert        spare_c09_sdfhx1_0   s5_parity        22.1 um
u_remap.s6_conjugate       spare_c03_sdfhx1_0   s6_rotation[1]   24.3 um
u_remap.weight_conjugate   spare_c15_sdfhx1_0   weight_rotation  33.7 um
u_weight.conjugate_1       spare_c35_sdfhx1_0   rotation_1[1]    30.6 um
u_weight.conjugate_2       spare_c10_sdfhx1_0   rotation_2[1]    30.7 um
u_weight.conjugate_3       spare_c16_sdfhx1_0   rotation_3[1]    37.3 um
=========================  ===================  ===============  =========

The 97 new cells are the 95 of the mapped logic (16 FAx1, 32 INVx1 and
47 other gates) and the 2 copies. Each starts at the mean place of the
cells that it connects to, found by relaxing the new cells among the
fixed ones. The legalizer then takes them to free sites with every
existing cell locked, so no clock-tree cell, macro, port register or
spare moves. Fill is removed before and placed again after.

19.3 Scan
---------

The eight new registers and revision 3's two functional spares join the
clk chains. Each is appended after the last flip-flop of the clk chain
whose end lies nearest, with its SE from the scan_en net of the nearest
functional flip-flop. The chain is cut at the buffer or inverter input
nearest the last flip-flop from which the net to scan_out serves the port
alone and carries the last QN's polarity, and that input moves to the new
QN. The eight end chain 3 (731 flip-flops), and out_clip and sticky[4]
end chain 1 (724). The clk chains then hold 722 to 731 flip-flops, within
10% of each other, and no earlier flip-flop changes its chain, position or
neighbour.
build/rev4/change/scan_chains.rpt lists the chains for the scan-shift
check.

19.4 Routing
------------

Wires are taken off every net whose pins changed, 221 in all, and only
those nets are routed again, first globally and then in detail, around
the unchanged wiring. The timing repair step runs only where a check
fails.

19.5 Checks
-----------

The checks below hold the change to this plan. make rev4 runs the D
comparison before the edits, and make signoff runs the others.

===========================  ================================================
Check                        What it holds
===========================  ================================================
D comparison (derive.py)     every register's D equal to the patched RTL's
                             synthesis over random leaf values
make rev4-change-demo        the halves' rotation bits swapped must fail
make spares-check (rev4      used spares as the change lists them, and every
arguments)                   site within 36 um of a cluster that keeps a free
                             flip-flop (--free-flops)
make floorplan-final (rev4   used spare flip-flops on the clk chains as
arguments)                   registers (--used-spares), chains within 10%
make eco-check (rev4         macros and port registers as in revision 3, each
arguments)                   chain revision 3's with spares appended, as the
                             revision's chain report gives it
make rev4-checks-demo        each of the three options above fails once on a
                             wrong input
sign-off frozen              clock tree, ports, pins, pin order and outline
                             as in revision 3; cells touched at most 1,500
===========================  ================================================
