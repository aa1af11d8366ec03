#!/usr/bin/env python3
"""Design file lists

Rewrites the file lists of designs/*.json from the RTL folder, keeping every other entry.
Run it after adding or removing an RTL file: python3 scripts/design_lists.py
"""
import glob
import json
import os

os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

# Collect the RTL of each level, packages first
shared = ["rtl/fdb_pkg.sv", "rtl/fdb_clock_gate.sv", "rtl/fdb_reset_sync.sv",
          "rtl/fdb_sync_bit.sv", "rtl/fdb_ring_node.sv"]
cache = shared + ["rtl/fdb_sram_64x256.sv"] + sorted(glob.glob("rtl/fdb_cache*.sv"))
home_own = (["rtl/fdb_home_pkg.sv", "rtl/fdb_sram_256x128.sv", "rtl/fdb_sram_256x64.sv"]
            + sorted(f for f in glob.glob("rtl/fdb_home*.sv") if f != "rtl/fdb_home_pkg.sv"))
home = shared + home_own
top = cache + home_own + sorted(glob.glob("rtl/fdb_top*.sv"))
bench = ["tb/fdb_model_pkg.sv", "tb/fdb_tb.sv"]

# Check that every RTL file belongs to a level
listed = set(top)
for path in glob.glob("rtl/*.sv"):
    if path not in listed:
        raise SystemExit(f"design_lists: {path} belongs to no level")

levels = {
    "fdb_cache": (cache, [f for f in top if f not in cache]),
    "fdb_home": (home, [f for f in top if f not in home]),
    "fdb_top": (top, []),
}

# Rewrite each description
for name, (files, rest) in levels.items():
    path = f"designs/{name}.json"
    with open(path) as handle:
        design = json.load(handle)
    design["files"] = files
    design["bench"]["files"] = rest + bench
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"design_lists: {path}: {len(files)} design files, {len(rest) + len(bench)} bench files")
