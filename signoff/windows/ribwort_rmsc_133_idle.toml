# ============================================================================
# ribwort_rmsc_133_idle.toml : workload power, idle line period
# ============================================================================

# One sensor line period of the locked workload (vertical blanking after frame 1, one line period with no row).
# The times are the sensor's line starts in the workload, so both releases
# are measured over the same stimulus.
include = "signoff/ribwort_rmsc_133.toml"

[power]
from_ns = 700000.000
to_ns   = 726134.541
