# ------------------------------------------------------------------
# bhangra_css_rev3_steady.toml   revision 3's power in the steady window
# ------------------------------------------------------------------

# Revision 3's configuration with a power window: from S0 + 3,645
# cycles, when the last macro (the overlap tail) has begun its steady
# access, to the end of output block 9, where the bench's workload
# checks its last sample. S0 is cycle 4,068 in the workload run, and
# the bench's cycle k rises at k - 0.49 ns, so the window from 7,712 ns
# to 17,951 ns holds the edges of cycles 7,713 to 17,951. Only the
# power group is run with this file.
include = "signoff/bhangra_css_rev3.toml"
name    = "bhangra_css_rev3_steady"

[power]
from_ns = 7712
to_ns   = 17951
