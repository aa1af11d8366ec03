# Stream a finished level's DEF to GDS with KLayout
#
# Run as: python3 flow/lib/stream.py --def DEF --out GDS --top CELL --lyt LYT
#   --lefs LEF ... --cells GDS ... [--blocks GDS ...] [--empty PATTERN ...]
#
# lefs:   technology LEF first, then the cells' and macros' LEFs
# cells:  the standard cells' GDS, placed in each cell's stead
# blocks: GDS of hardened partitions, which replace the partitions' LEF cells whole
# empty:  macros that ship no layout (the SRAMs); their cells are kept, empty, as black boxes
#
# Layers follow the platform's layer map. Cells stay instances, as the layout-versus-database
# check needs them.

import argparse
import fnmatch
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="stream a level's DEF to GDS")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--lefs", nargs="+", required=True)
parser.add_argument("--cells", nargs="+", required=True)
parser.add_argument("--blocks", nargs="*", default=[])
parser.add_argument("--empty", nargs="*", default=[])
args = parser.parse_args()
params = {"def": args.def_file, "out": args.out, "top": args.top, "lyt": args.lyt,
          "lefs": " ".join(args.lefs), "cells": " ".join(args.cells),
          "blocks": " ".join(args.blocks), "empty": " ".join(args.empty)}

def fail(message):
    print("stream: " + message, file=sys.stderr)
    sys.exit(1)

technology = db.Technology()
technology.load(params["lyt"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(p) for p in params["lefs"].split()]
config.macro_layout_files = [os.path.abspath(p) for p in params["cells"].split()]
config.read_lef_with_def = False
for path in config.lef_files + list(config.macro_layout_files):
    if not os.path.isfile(path):
        fail("no file " + path)

layout = db.Layout()
layout.read(os.path.abspath(params["def"]), options)
top = layout.cell(params["top"])
if top is None:
    fail("the DEF has no cell " + params["top"])

# Macros with no layout keep their cell but no shapes
patterns = params["empty"].split()
emptied = 0
for cell in layout.each_cell():
    if any(fnmatch.fnmatch(cell.name, p) for p in patterns):
        cell.clear_shapes()
        emptied += 1

# Hardened partitions: their own GDS overwrites the LEF cell of the same name, and the
# standard cells in it equal the ones already read
blocks = params["blocks"].split()
for path in blocks:
    if not os.path.isfile(path):
        fail("no file " + path)
    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(path, block_options)

# Every instance must have a layout, or be listed as empty
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() and not any(fnmatch.fnmatch(cell.name, p) for p in patterns):
        missing.append(cell.name)
if missing:
    fail("cells with no layout: " + " ".join(sorted(missing)[:20]))

save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(params["out"], save_options)
print("stream: wrote %s, top %s, %d cells, %d left empty, %d partitions merged"
      % (params["out"], params["top"], layout.cells(), emptied, len(blocks)))
