# ============================================================================
# ribwort_rmsc_133_interior.toml : workload power, interior line period
# ============================================================================

# One sensor line period of the locked workload (frame 1, pass 6: input row 6 arrives, output row 2 (interior) leaves).
# The times are the sensor's line starts in the workload, so both releases
# are measured over the same stimulus.
include = "signoff/ribwort_rmsc_133.toml"

[power]
from_ns = 471785.865
to_ns   = 497920.405
