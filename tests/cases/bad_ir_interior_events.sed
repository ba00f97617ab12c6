# ============================================================================
# bad_ir_interior_events.sed : every macro access counted 32 times
# ============================================================================

# Applied to a good event file of tb/macro_access.sv, it repeats each read
# and write line 32 times, about 400 mW of macro access in the interior
# line, so scripts/ir_interior.py must find the drop above 3% and exit 1.
/ \(read\|write\)$/{p;p;p;p;p;p;p;p;p;p;p;p;p;p;p;p;p;p;p;p;p;p;p;p;p;p;p;p;p;p;p}
