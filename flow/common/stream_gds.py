#!/usr/bin/env python3
# ============================================================================
# stream_gds.py
# GDS of a routed DEF with the kit's cell layouts
# ============================================================================
"""Usage: stream_gds.py LYT DEF TOP OUT.gds --lef LEF... --gds GDS... [--black-box CELL...]"""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("lyt")
parser.add_argument("def_file")
parser.add_argument("top")
parser.add_argument("out")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--black-box", nargs="*", default=[])
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Layout from the DEF
# ----------------------------------------------------------------------------
# The technology gives the layer map. Its LEF list is relative to wherever
# it was written, so the LEFs are named here by full path: a missing LEF
# only warns, and the vias would be lost.
technology = db.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream_gds: no cell {args.top} in {args.def_file}")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# Every cell but the top and the vias loses the abstract that the LEF gave
# it, and the kit's GDS fills it in. Cells keep their names, so that the
# layout holds each standard cell as an instance. A hardened block's GDS
# holds the kit's cells again: each later copy replaces the earlier one,
# where the reader would otherwise add its shapes a second time.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

gds_options = db.LoadLayoutOptions()
gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in args.gds:
    layout.read(gds, gds_options)

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------
# Only the top's own tree is written. A cell of that tree without shapes is
# an error, but for the macros named as black boxes, which the kit ships as
# LEF alone.
out = db.Layout()
out.dbu = layout.dbu
out_top = out.create_cell(args.top)
out_top.copy_tree(top)

empty = sorted(cell.name for cell in out.each_cell()
               if cell.is_empty() and cell.name not in args.black_box and cell.name != args.top)
if empty:
    sys.exit(f"stream_gds: {len(empty)} cells have no layout: {', '.join(empty[:10])}")

boxes = [cell.name for cell in out.each_cell() if cell.name in args.black_box]
out.write(args.out)
print(f"stream_gds: {args.out}, {sum(1 for _ in out.each_cell())} cells, black boxes {boxes}")
