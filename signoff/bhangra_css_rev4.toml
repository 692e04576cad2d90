# ------------------------------------------------------------------
# bhangra_css_rev4.toml   sign-off configuration of revision 4
# ------------------------------------------------------------------

include = "signoff/bhangra_css.limits.toml"
design  = "design_rev4.json"

# The build folder, so that a run can judge another build (-D build=...).
[vars]
build = "build"

# The patched RTL, synthesized, is the reference of the changed logic.
[files]
synth = "$build/rev4/synth/bhangra_css.v"
def   = "$build/rev4/final.def"
gds   = "$build/rev4/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["eco/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# Stream budgets of revision 2, kept, func only
# ------------------------------------------------------------------

[[timing.port]]
name      = "in_*"
modes     = ["func"]
input_pct = [0.0, 50.0]
driver    = "BUFx4f_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "blk_strobe"
modes     = ["func"]
input_pct = [0.0, 50.0]
driver    = "BUFx4f_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name       = "out_*"
modes      = ["func"]
output_pct = [0.0, 55.0]
driver     = "BUFx4f_ASAP7_75t_R"
load_ff    = 10

# ------------------------------------------------------------------
# Against revision 3
# ------------------------------------------------------------------

# Change in every layer on revision 3's routed layout: new cells in free
# sites, spare flip-flops as the new registers, the changed nets routed.
[frozen]
start  = "$build/rev3/final.def"
keep   = ["clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "revision 4 is an all-layer ECO on revision 3's routed layout: the clock tree is kept because every new register is a spare flip-flop that it already clocks and every tree cell is fixed before legal placement; ports, pins, pin order and outline are kept because the top's floorplan and revision 2's budgets do not change"

[[goal]]
figure = "cells_touched"
value  = "cells_added + cells_removed + cells_resized + cells_moved"
max    = 1500

# ------------------------------------------------------------------
# Memory macros, with the kit's views and our own models
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/macro_models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macro_models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/macro_models/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------
# Fault
# ------------------------------------------------------------------

# A rotation select that keeps the plain table for an inverted pass must
# fail the bench's inverted-slot runs against the model.
[[fault]]
name  = "conjugation_dropped"
patch = "eco/rev4/faults/drop_conjugation.patch"
build = "make rev4-src"
fails = "bench"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, asserted into the reset synchronizers and released through them"

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives every reset from the pins and holds them while shifting"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_host.cross_req*", "u_regs.u_core.cross_ack*", "u_rst_hs_reg.released*"]
reason = "handshake request and acknowledge levels, and the reg_clk side's release from its handshake reset, which the clk side waits for"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_host.cross_we*", "u_regs.u_host.cross_addr*", "u_regs.u_host.cross_wdata*",
          "u_regs.u_host.cross_repeat*", "u_regs.u_core.cross_rdata*"]
reason = "write flag, address, write data, repeat mark and read data, held stable while the synchronized request or acknowledge is up"

# ------------------------------------------------------------------
# Scan, stitched in the layout
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the RTL ties scan_out low, and the chains are stitched after the first global placement"

# ------------------------------------------------------------------
# Power sources
# ------------------------------------------------------------------

# The top feeds the block from its M8 straps (doc/floorplan.rst, power
# grid). The sources below are written by make feed-points.
# ---- generated by flow/feed_points.py from build/rev3/final.def and the modelled
# M8 grid (straps of 1.6 um every 21.6 um, VDD centred at
# y = 10.8 + 21.6 k um, VSS at y = 21.6 + 21.6 k um):
# one source where an M8 strap crosses an M7 strap of its net.
# Run make feed-points after any change of the grid; do not edit.
[power]
sources.VDD = [
    ["M7", 3.080, 10.800], ["M7", 3.080, 32.400], ["M7", 3.080, 54.000], ["M7", 3.080, 75.600], ["M7", 3.080, 97.200], ["M7", 3.080, 118.800], ["M7", 3.080, 140.400],
    ["M7", 8.480, 10.800], ["M7", 8.480, 32.400], ["M7", 8.480, 54.000], ["M7", 8.480, 75.600], ["M7", 8.480, 97.200], ["M7", 8.480, 118.800], ["M7", 8.480, 140.400],
    ["M7", 13.880, 10.800], ["M7", 13.880, 32.400], ["M7", 13.880, 54.000], ["M7", 13.880, 75.600], ["M7", 13.880, 97.200], ["M7", 13.880, 118.800], ["M7", 13.880, 140.400],
    ["M7", 19.280, 10.800], ["M7", 19.280, 32.400], ["M7", 19.280, 54.000], ["M7", 19.280, 75.600], ["M7", 19.280, 97.200], ["M7", 19.280, 118.800], ["M7", 19.280, 140.400],
    ["M7", 24.680, 10.800], ["M7", 24.680, 32.400], ["M7", 24.680, 54.000], ["M7", 24.680, 75.600], ["M7", 24.680, 97.200], ["M7", 24.680, 118.800], ["M7", 24.680, 140.400],
    ["M7", 30.080, 10.800], ["M7", 30.080, 32.400], ["M7", 30.080, 54.000], ["M7", 30.080, 75.600], ["M7", 30.080, 97.200], ["M7", 30.080, 118.800], ["M7", 30.080, 140.400],
    ["M7", 35.480, 10.800], ["M7", 35.480, 32.400], ["M7", 35.480, 54.000], ["M7", 35.480, 75.600], ["M7", 35.480, 97.200], ["M7", 35.480, 118.800], ["M7", 35.480, 140.400],
    ["M7", 40.880, 10.800], ["M7", 40.880, 32.400], ["M7", 40.880, 54.000], ["M7", 40.880, 75.600], ["M7", 40.880, 97.200], ["M7", 40.880, 118.800], ["M7", 40.880, 140.400],
    ["M7", 46.280, 10.800], ["M7", 46.280, 32.400], ["M7", 46.280, 54.000], ["M7", 46.280, 75.600], ["M7", 46.280, 97.200], ["M7", 46.280, 118.800], ["M7", 46.280, 140.400],
    ["M7", 51.680, 10.800], ["M7", 51.680, 32.400], ["M7", 51.680, 54.000], ["M7", 51.680, 75.600], ["M7", 51.680, 97.200], ["M7", 51.680, 118.800], ["M7", 51.680, 140.400],
    ["M7", 57.080, 10.800], ["M7", 57.080, 32.400], ["M7", 57.080, 54.000], ["M7", 57.080, 75.600], ["M7", 57.080, 97.200], ["M7", 57.080, 118.800], ["M7", 57.080, 140.400],
    ["M7", 62.480, 10.800], ["M7", 62.480, 32.400], ["M7", 62.480, 54.000], ["M7", 62.480, 75.600], ["M7", 62.480, 97.200], ["M7", 62.480, 118.800], ["M7", 62.480, 140.400],
    ["M7", 67.880, 10.800], ["M7", 67.880, 32.400], ["M7", 67.880, 54.000], ["M7", 67.880, 75.600], ["M7", 67.880, 97.200], ["M7", 67.880, 118.800], ["M7", 67.880, 140.400],
    ["M7", 73.280, 10.800], ["M7", 73.280, 32.400], ["M7", 73.280, 54.000], ["M7", 73.280, 75.600], ["M7", 73.280, 97.200], ["M7", 73.280, 118.800], ["M7", 73.280, 140.400],
    ["M7", 78.680, 10.800], ["M7", 78.680, 32.400], ["M7", 78.680, 54.000], ["M7", 78.680, 75.600], ["M7", 78.680, 97.200], ["M7", 78.680, 118.800], ["M7", 78.680, 140.400],
    ["M7", 84.080, 10.800], ["M7", 84.080, 32.400], ["M7", 84.080, 54.000], ["M7", 84.080, 75.600], ["M7", 84.080, 97.200], ["M7", 84.080, 118.800], ["M7", 84.080, 140.400],
    ["M7", 89.480, 10.800], ["M7", 89.480, 32.400], ["M7", 89.480, 54.000], ["M7", 89.480, 75.600], ["M7", 89.480, 97.200], ["M7", 89.480, 118.800], ["M7", 89.480, 140.400],
    ["M7", 94.880, 10.800], ["M7", 94.880, 32.400], ["M7", 94.880, 54.000], ["M7", 94.880, 75.600], ["M7", 94.880, 97.200], ["M7", 94.880, 118.800], ["M7", 94.880, 140.400],
    ["M7", 100.280, 10.800], ["M7", 100.280, 32.400], ["M7", 100.280, 54.000], ["M7", 100.280, 75.600], ["M7", 100.280, 97.200], ["M7", 100.280, 118.800], ["M7", 100.280, 140.400],
    ["M7", 105.680, 10.800], ["M7", 105.680, 32.400], ["M7", 105.680, 54.000], ["M7", 105.680, 75.600], ["M7", 105.680, 97.200], ["M7", 105.680, 118.800], ["M7", 105.680, 140.400],
    ["M7", 111.080, 10.800], ["M7", 111.080, 32.400], ["M7", 111.080, 54.000], ["M7", 111.080, 75.600], ["M7", 111.080, 97.200], ["M7", 111.080, 118.800], ["M7", 111.080, 140.400],
    ["M7", 116.480, 10.800], ["M7", 116.480, 32.400], ["M7", 116.480, 54.000], ["M7", 116.480, 75.600], ["M7", 116.480, 97.200], ["M7", 116.480, 118.800], ["M7", 116.480, 140.400],
    ["M7", 121.880, 10.800], ["M7", 121.880, 32.400], ["M7", 121.880, 54.000], ["M7", 121.880, 75.600], ["M7", 121.880, 97.200], ["M7", 121.880, 118.800], ["M7", 121.880, 140.400],
    ["M7", 127.280, 10.800], ["M7", 127.280, 32.400], ["M7", 127.280, 54.000], ["M7", 127.280, 75.600], ["M7", 127.280, 97.200], ["M7", 127.280, 118.800], ["M7", 127.280, 140.400],
    ["M7", 132.680, 10.800], ["M7", 132.680, 32.400], ["M7", 132.680, 54.000], ["M7", 132.680, 75.600], ["M7", 132.680, 97.200], ["M7", 132.680, 118.800], ["M7", 132.680, 140.400],
    ["M7", 138.080, 10.800], ["M7", 138.080, 32.400], ["M7", 138.080, 54.000], ["M7", 138.080, 75.600], ["M7", 138.080, 97.200], ["M7", 138.080, 118.800], ["M7", 138.080, 140.400],
    ["M7", 143.480, 10.800], ["M7", 143.480, 32.400], ["M7", 143.480, 54.000], ["M7", 143.480, 75.600], ["M7", 143.480, 97.200], ["M7", 143.480, 118.800], ["M7", 143.480, 140.400],
    ["M7", 148.880, 10.800], ["M7", 148.880, 32.400], ["M7", 148.880, 54.000], ["M7", 148.880, 75.600], ["M7", 148.880, 97.200], ["M7", 148.880, 118.800], ["M7", 148.880, 140.400],
    ["M7", 154.280, 10.800], ["M7", 154.280, 32.400], ["M7", 154.280, 54.000], ["M7", 154.280, 75.600], ["M7", 154.280, 97.200], ["M7", 154.280, 118.800], ["M7", 154.280, 140.400],
    ["M7", 159.680, 10.800], ["M7", 159.680, 32.400], ["M7", 159.680, 54.000], ["M7", 159.680, 75.600], ["M7", 159.680, 97.200], ["M7", 159.680, 118.800], ["M7", 159.680, 140.400],
    ["M7", 165.080, 10.800], ["M7", 165.080, 32.400], ["M7", 165.080, 54.000], ["M7", 165.080, 75.600], ["M7", 165.080, 97.200], ["M7", 165.080, 118.800], ["M7", 165.080, 140.400],
    ["M7", 170.480, 10.800], ["M7", 170.480, 32.400], ["M7", 170.480, 54.000], ["M7", 170.480, 75.600], ["M7", 170.480, 97.200], ["M7", 170.480, 118.800], ["M7", 170.480, 140.400],
    ["M7", 175.880, 10.800], ["M7", 175.880, 32.400], ["M7", 175.880, 54.000], ["M7", 175.880, 75.600], ["M7", 175.880, 97.200], ["M7", 175.880, 118.800], ["M7", 175.880, 140.400],
    ["M7", 181.280, 10.800], ["M7", 181.280, 32.400], ["M7", 181.280, 54.000], ["M7", 181.280, 75.600], ["M7", 181.280, 97.200], ["M7", 181.280, 118.800], ["M7", 181.280, 140.400],
    ["M7", 186.680, 10.800], ["M7", 186.680, 32.400], ["M7", 186.680, 54.000], ["M7", 186.680, 75.600], ["M7", 186.680, 97.200], ["M7", 186.680, 118.800], ["M7", 186.680, 140.400],
    ["M7", 192.080, 10.800], ["M7", 192.080, 32.400], ["M7", 192.080, 54.000], ["M7", 192.080, 75.600], ["M7", 192.080, 97.200], ["M7", 192.080, 118.800], ["M7", 192.080, 140.400],
    ["M7", 197.480, 10.800], ["M7", 197.480, 32.400], ["M7", 197.480, 54.000], ["M7", 197.480, 75.600], ["M7", 197.480, 97.200], ["M7", 197.480, 118.800], ["M7", 197.480, 140.400],
    ["M7", 202.880, 10.800], ["M7", 202.880, 32.400], ["M7", 202.880, 54.000], ["M7", 202.880, 75.600], ["M7", 202.880, 97.200], ["M7", 202.880, 118.800], ["M7", 202.880, 140.400],
    ["M7", 208.280, 10.800], ["M7", 208.280, 32.400], ["M7", 208.280, 54.000], ["M7", 208.280, 75.600], ["M7", 208.280, 97.200], ["M7", 208.280, 118.800], ["M7", 208.280, 140.400],
    ["M7", 213.680, 10.800], ["M7", 213.680, 32.400], ["M7", 213.680, 54.000], ["M7", 213.680, 75.600], ["M7", 213.680, 97.200], ["M7", 213.680, 118.800], ["M7", 213.680, 140.400],
    ["M7", 219.080, 10.800], ["M7", 219.080, 32.400], ["M7", 219.080, 54.000], ["M7", 219.080, 75.600], ["M7", 219.080, 97.200], ["M7", 219.080, 118.800], ["M7", 219.080, 140.400],
    ["M7", 224.480, 10.800], ["M7", 224.480, 32.400], ["M7", 224.480, 54.000], ["M7", 224.480, 75.600], ["M7", 224.480, 97.200], ["M7", 224.480, 118.800], ["M7", 224.480, 140.400],
]
sources.VSS = [
    ["M7", 3.880, 21.600], ["M7", 3.880, 43.200], ["M7", 3.880, 64.800], ["M7", 3.880, 86.400], ["M7", 3.880, 108.000], ["M7", 3.880, 129.600],
    ["M7", 9.280, 21.600], ["M7", 9.280, 43.200], ["M7", 9.280, 64.800], ["M7", 9.280, 86.400], ["M7", 9.280, 108.000], ["M7", 9.280, 129.600],
    ["M7", 14.680, 21.600], ["M7", 14.680, 43.200], ["M7", 14.680, 64.800], ["M7", 14.680, 86.400], ["M7", 14.680, 108.000], ["M7", 14.680, 129.600],
    ["M7", 20.080, 21.600], ["M7", 20.080, 43.200], ["M7", 20.080, 64.800], ["M7", 20.080, 86.400], ["M7", 20.080, 108.000], ["M7", 20.080, 129.600],
    ["M7", 25.480, 21.600], ["M7", 25.480, 43.200], ["M7", 25.480, 64.800], ["M7", 25.480, 86.400], ["M7", 25.480, 108.000], ["M7", 25.480, 129.600],
    ["M7", 30.880, 21.600], ["M7", 30.880, 43.200], ["M7", 30.880, 64.800], ["M7", 30.880, 86.400], ["M7", 30.880, 108.000], ["M7", 30.880, 129.600],
    ["M7", 36.280, 21.600], ["M7", 36.280, 43.200], ["M7", 36.280, 64.800], ["M7", 36.280, 86.400], ["M7", 36.280, 108.000], ["M7", 36.280, 129.600],
    ["M7", 41.680, 21.600], ["M7", 41.680, 43.200], ["M7", 41.680, 64.800], ["M7", 41.680, 86.400], ["M7", 41.680, 108.000], ["M7", 41.680, 129.600],
    ["M7", 47.080, 21.600], ["M7", 47.080, 43.200], ["M7", 47.080, 64.800], ["M7", 47.080, 86.400], ["M7", 47.080, 108.000], ["M7", 47.080, 129.600],
    ["M7", 52.480, 21.600], ["M7", 52.480, 43.200], ["M7", 52.480, 64.800], ["M7", 52.480, 86.400], ["M7", 52.480, 108.000], ["M7", 52.480, 129.600],
    ["M7", 57.880, 21.600], ["M7", 57.880, 43.200], ["M7", 57.880, 64.800], ["M7", 57.880, 86.400], ["M7", 57.880, 108.000], ["M7", 57.880, 129.600],
    ["M7", 63.280, 21.600], ["M7", 63.280, 43.200], ["M7", 63.280, 64.800], ["M7", 63.280, 86.400], ["M7", 63.280, 108.000], ["M7", 63.280, 129.600],
    ["M7", 68.680, 21.600], ["M7", 68.680, 43.200], ["M7", 68.680, 64.800], ["M7", 68.680, 86.400], ["M7", 68.680, 108.000], ["M7", 68.680, 129.600],
    ["M7", 74.080, 21.600], ["M7", 74.080, 43.200], ["M7", 74.080, 64.800], ["M7", 74.080, 86.400], ["M7", 74.080, 108.000], ["M7", 74.080, 129.600],
    ["M7", 79.480, 21.600], ["M7", 79.480, 43.200], ["M7", 79.480, 64.800], ["M7", 79.480, 86.400], ["M7", 79.480, 108.000], ["M7", 79.480, 129.600],
    ["M7", 84.880, 21.600], ["M7", 84.880, 43.200], ["M7", 84.880, 64.800], ["M7", 84.880, 86.400], ["M7", 84.880, 108.000], ["M7", 84.880, 129.600],
    ["M7", 90.280, 21.600], ["M7", 90.280, 43.200], ["M7", 90.280, 64.800], ["M7", 90.280, 86.400], ["M7", 90.280, 108.000], ["M7", 90.280, 129.600],
    ["M7", 95.680, 21.600], ["M7", 95.680, 43.200], ["M7", 95.680, 64.800], ["M7", 95.680, 86.400], ["M7", 95.680, 108.000], ["M7", 95.680, 129.600],
    ["M7", 101.080, 21.600], ["M7", 101.080, 43.200], ["M7", 101.080, 64.800], ["M7", 101.080, 86.400], ["M7", 101.080, 108.000], ["M7", 101.080, 129.600],
    ["M7", 106.480, 21.600], ["M7", 106.480, 43.200], ["M7", 106.480, 64.800], ["M7", 106.480, 86.400], ["M7", 106.480, 108.000], ["M7", 106.480, 129.600],
    ["M7", 111.880, 21.600], ["M7", 111.880, 43.200], ["M7", 111.880, 64.800], ["M7", 111.880, 86.400], ["M7", 111.880, 108.000], ["M7", 111.880, 129.600],
    ["M7", 117.280, 21.600], ["M7", 117.280, 43.200], ["M7", 117.280, 64.800], ["M7", 117.280, 86.400], ["M7", 117.280, 108.000], ["M7", 117.280, 129.600],
    ["M7", 122.680, 21.600], ["M7", 122.680, 43.200], ["M7", 122.680, 64.800], ["M7", 122.680, 86.400], ["M7", 122.680, 108.000], ["M7", 122.680, 129.600],
    ["M7", 128.080, 21.600], ["M7", 128.080, 43.200], ["M7", 128.080, 64.800], ["M7", 128.080, 86.400], ["M7", 128.080, 108.000], ["M7", 128.080, 129.600],
    ["M7", 133.480, 21.600], ["M7", 133.480, 43.200], ["M7", 133.480, 64.800], ["M7", 133.480, 86.400], ["M7", 133.480, 108.000], ["M7", 133.480, 129.600],
    ["M7", 138.880, 21.600], ["M7", 138.880, 43.200], ["M7", 138.880, 64.800], ["M7", 138.880, 86.400], ["M7", 138.880, 108.000], ["M7", 138.880, 129.600],
    ["M7", 144.280, 21.600], ["M7", 144.280, 43.200], ["M7", 144.280, 64.800], ["M7", 144.280, 86.400], ["M7", 144.280, 108.000], ["M7", 144.280, 129.600],
    ["M7", 149.680, 21.600], ["M7", 149.680, 43.200], ["M7", 149.680, 64.800], ["M7", 149.680, 86.400], ["M7", 149.680, 108.000], ["M7", 149.680, 129.600],
    ["M7", 155.080, 21.600], ["M7", 155.080, 43.200], ["M7", 155.080, 64.800], ["M7", 155.080, 86.400], ["M7", 155.080, 108.000], ["M7", 155.080, 129.600],
    ["M7", 160.480, 21.600], ["M7", 160.480, 43.200], ["M7", 160.480, 64.800], ["M7", 160.480, 86.400], ["M7", 160.480, 108.000], ["M7", 160.480, 129.600],
    ["M7", 165.880, 21.600], ["M7", 165.880, 43.200], ["M7", 165.880, 64.800], ["M7", 165.880, 86.400], ["M7", 165.880, 108.000], ["M7", 165.880, 129.600],
    ["M7", 171.280, 21.600], ["M7", 171.280, 43.200], ["M7", 171.280, 64.800], ["M7", 171.280, 86.400], ["M7", 171.280, 108.000], ["M7", 171.280, 129.600],
    ["M7", 176.680, 21.600], ["M7", 176.680, 43.200], ["M7", 176.680, 64.800], ["M7", 176.680, 86.400], ["M7", 176.680, 108.000], ["M7", 176.680, 129.600],
    ["M7", 182.080, 21.600], ["M7", 182.080, 43.200], ["M7", 182.080, 64.800], ["M7", 182.080, 86.400], ["M7", 182.080, 108.000], ["M7", 182.080, 129.600],
    ["M7", 187.480, 21.600], ["M7", 187.480, 43.200], ["M7", 187.480, 64.800], ["M7", 187.480, 86.400], ["M7", 187.480, 108.000], ["M7", 187.480, 129.600],
    ["M7", 192.880, 21.600], ["M7", 192.880, 43.200], ["M7", 192.880, 64.800], ["M7", 192.880, 86.400], ["M7", 192.880, 108.000], ["M7", 192.880, 129.600],
    ["M7", 198.280, 21.600], ["M7", 198.280, 43.200], ["M7", 198.280, 64.800], ["M7", 198.280, 86.400], ["M7", 198.280, 108.000], ["M7", 198.280, 129.600],
    ["M7", 203.680, 21.600], ["M7", 203.680, 43.200], ["M7", 203.680, 64.800], ["M7", 203.680, 86.400], ["M7", 203.680, 108.000], ["M7", 203.680, 129.600],
    ["M7", 209.080, 21.600], ["M7", 209.080, 43.200], ["M7", 209.080, 64.800], ["M7", 209.080, 86.400], ["M7", 209.080, 108.000], ["M7", 209.080, 129.600],
    ["M7", 214.480, 21.600], ["M7", 214.480, 43.200], ["M7", 214.480, 64.800], ["M7", 214.480, 86.400], ["M7", 214.480, 108.000], ["M7", 214.480, 129.600],
    ["M7", 219.880, 21.600], ["M7", 219.880, 43.200], ["M7", 219.880, 64.800], ["M7", 219.880, 86.400], ["M7", 219.880, 108.000], ["M7", 219.880, 129.600],
    ["M7", 225.280, 21.600], ["M7", 225.280, 43.200], ["M7", 225.280, 64.800], ["M7", 225.280, 86.400], ["M7", 225.280, 108.000], ["M7", 225.280, 129.600],
]
# ---- end of the generated part ----
