# fdb_home rev B edits

# The host stream pins stay at the middle of home's north edge in both revisions, and the
# partition's port budgets do not change, so its logic, pins and outline stay. Only setup misses
# on extracted wires are repaired, by sizing and buffering.
repair_timing -setup -skip_pin_swap -skip_gate_cloning
