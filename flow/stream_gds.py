#!/usr/bin/env python3
# ==============================================================================
# stream_gds.py -- final DEF merged with cell layouts into GDS
# ==============================================================================

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
parser.add_argument("--gds", action="append", required=True, help="hardened blocks first, then the kit's cells")
parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# The layer map, pin datatype and units come from the platform's technology
# file. Its LEF list is given relative to the DEF's folder, which would lose
# every via without an error, so the LEFs are passed with full paths.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# ------------------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------------------

# Every cell drawn from a LEF macro is emptied and marked as a ghost, so that
# the first GDS that holds it fills it and later files leave it alone. A
# block's GDS comes first and brings the kit's cells inside it along, and
# those are not drawn twice. The vias of the DEF keep their shapes.
macros = set()
for path in args.lef:
    with open(path) as lef:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
for cell in layout.each_cell():
    if cell.name in macros:
        cell.clear()
        cell.ghost_cell = True

merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in args.gds:
    layout.read(path, merge)

# ------------------------------------------------------------------------------
# Missing layouts
# ------------------------------------------------------------------------------

# The fakeram and fakeregfile macros have no layout and stay as empty cells
# (black boxes). Any other cell without one stops the stream.
allowed = re.compile(args.allow_empty) if args.allow_empty else None
missing = []
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            cell.ghost_cell = False
            empty.append(cell.name)
        else:
            missing.append(cell.name)
if missing:
    sys.exit(f"stream: no layout for {len(missing)} cells: {', '.join(sorted(missing)[:20])}")
if empty:
    print(f"stream: left empty as black boxes: {', '.join(sorted(set(empty)))}")

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

save = db.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(args.out, save)
print(f"stream: wrote {args.out} with {len(list(top.called_cells()))} cells under {top.name}")
