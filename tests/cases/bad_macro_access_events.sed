# ============================================================================
# bad_macro_access_events.sed : raw macro u_raw1 loses its writes
# ============================================================================

# Applied to a good event file of tb/macro_access.sv, it leaves raw rows 1
# and 5 of each frame unwritten, so scripts/macro_access.py must name u_raw1
# with 0 of its 1536 writes and exit 1.
/\.u_raw1\.u_mem write$/d
