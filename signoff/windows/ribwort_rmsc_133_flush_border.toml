# ============================================================================
# ribwort_rmsc_133_flush_border.toml : workload power, flush border line period
# ============================================================================

# One sensor line period of the locked workload (frame 1, pass 10: flush row, output row 6 (border) leaves).
# The times are the sensor's line starts in the workload, so both releases
# are measured over the same stimulus.
include = "signoff/ribwort_rmsc_133.toml"

[power]
from_ns = 576324.028
to_ns   = 602458.568
