# ============================================================================
# ribwort_rmsc_133_extra.toml : workload power, extra line period
# ============================================================================

# One sensor line period of the locked workload (frame 1, pass 1: input row 1 arrives, no output row).
# The times are the sensor's line starts in the workload, so both releases
# are measured over the same stimulus.
include = "signoff/ribwort_rmsc_133.toml"

[power]
from_ns = 341113.161
to_ns   = 367247.702
