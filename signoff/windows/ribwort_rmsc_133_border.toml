# ============================================================================
# ribwort_rmsc_133_border.toml : workload power, border line period
# ============================================================================

# One sensor line period of the locked workload (frame 1, pass 4: input row 4 arrives, output row 0 (border) leaves).
# The times are the sensor's line starts in the workload, so both releases
# are measured over the same stimulus.
include = "signoff/ribwort_rmsc_133.toml"

[power]
from_ns = 419516.783
to_ns   = 445651.324
