# ------------------------------------------------------------------
# bhangra_css_m11.limits.toml   targets of the eleven-macro derivative
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                         # twice the planned 50,000

[limits]
ir_drop_pct = 3.0                      # static drop on each rail

[routing]
top_layer        = "M7"                # M8 and M9 carry the top's power
top_supply_layer = "M7"

# ------------------------------------------------------------------
# Power for the drop, at the slow corner like every other target
# ------------------------------------------------------------------

[power]
corner                     = "SS"
macro_mw.fakeram_256x128   = 4.0
macro_mw.fakeram_256x64    = 3.0
macro_mw.fakeram7_128x64   = 2.0
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram7_64x28    = 2.0

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the port registers
# ------------------------------------------------------------------

[[timing.port]]
name      = "reg_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4f_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4f_ASAP7_75t_R"
load_ff   = 10

# Streams and strobe at the budgets of the top's revised floorplan.
[[timing.port]]
name      = "in_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
driver    = "BUFx4f_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "blk_strobe"
modes     = ["func"]
input_ns  = [0.0, 0.500]
driver    = "BUFx4f_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "out_*"
modes     = ["func"]
output_ns = [0.0, 0.550]
driver    = "BUFx4f_ASAP7_75t_R"
load_ff   = 10

# Every other port, and the streams in shift, as a share of the period.
[[timing.port]]
name       = "*"
modes      = ["func", "shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 42.0]
driver     = "BUFx4f_ASAP7_75t_R"
load_ff    = 10

# ------------------------------------------------------------------
# Sustained workload, from the bench's FIGURE msps and latency_cycles
# ------------------------------------------------------------------

[[goal]]
figure = "bench_msps"
min    = 500.0

[[goal]]
figure = "bench_latency_cycles"
max    = 7400

# ------------------------------------------------------------------
# Power on the whole workload run at SS, 3.5% below the low-power
# derivative's 89.6 mW, with two macros fewer
# ------------------------------------------------------------------

[[goal]]
figure = "power_mw"
max    = 86.5

# ------------------------------------------------------------------
# Outline of the base, so that the derivative drops into the same site
# ------------------------------------------------------------------

[[goal]]
figure = "die_width_um"
min    = 228.955
max    = 228.965                       # 228.96 um, the base's south edge

[[goal]]
figure = "die_height_um"
min    = 143.095
max    = 143.105                       # 143.10 um, the base's depth

[[goal]]
figure = "die_area_um2"
max    = 32800.0

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.59
max    = 1.61
