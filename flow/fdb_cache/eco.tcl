# fdb_cache rev B edits

# The cache holds its pipe ports to the rev B share from rev A on, so its logic, pins and
# outline stay. Only setup misses on extracted wires are repaired, by sizing and buffering.
repair_timing -setup -skip_pin_swap -skip_gate_cloning
