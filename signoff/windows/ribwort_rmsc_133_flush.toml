# ============================================================================
# ribwort_rmsc_133_flush.toml : workload power, flush line period
# ============================================================================

# One sensor line period of the locked workload (frame 1, pass 8: flush row, output row 4 (interior) leaves).
# The times are the sensor's line starts in the workload, so both releases
# are measured over the same stimulus.
include = "signoff/ribwort_rmsc_133.toml"

[power]
from_ns = 524054.946
to_ns   = 550189.487
