# ------------------------------------------------------------------
# bhangra_css_1100.toml   sign-off configuration of the 1.1 GHz grade
# ------------------------------------------------------------------

include = "signoff/bhangra_css_1100.limits.toml"
design  = "design_1100.json"

# The build folder, so that a run can judge another build (-D build=...).
[vars]
build = "build"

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
