# ------------------------------------------------------------------
# bhangra_css_m11_steady.toml   the derivative's power in the steady window
# ------------------------------------------------------------------

# The eleven-macro derivative's configuration with the low-power
# derivative's window, from 7,712 ns to 17,951 ns (the edges of cycles
# 7,713 to 17,951, from S0 + 3,645 to the end of output block 9). Only
# the power group is run with this file.
include = "signoff/bhangra_css_m11.toml"
name    = "bhangra_css_m11_steady"

[power]
from_ns = 7712
to_ns   = 17951
