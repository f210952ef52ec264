import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--technology", required=True, help="the platform's .lyt, for its layer map")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--cells", nargs="+", required=True, help="gds files of the cells, then of the blocks")
parser.add_argument("--empty", default="", help="masters that may stay without layout")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

technology = db.Technology()
technology.load(arguments.technology)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = arguments.lef
config.read_lef_with_def = False

# one library for all masters
# a block's gds holds its own copy of every kit cell, which would come in again under a new name, so a
# cell that is already there is kept and the block's instances point at it
library = db.Layout()
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in arguments.cells:
    library.read(path, merge)
config.macro_layouts = [library]
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()

known = {cell.name for cell in library.each_cell()}
masters = set()
for path in arguments.lef:
    with open(path) as lef:
        masters.update(line.split()[1] for line in lef if line.startswith("MACRO "))
empty = set(arguments.empty.split())
missing = []
renamed = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name.split("$")[0] in masters and "$" in cell.name:
        renamed.append(cell.name)
    if cell.name in known or cell.name in empty:
        continue
    if cell.is_empty() or cell.is_ghost_cell():
        missing.append(cell.name)
if missing:
    sys.exit(f"no layout for {len(missing)} masters, such as {', '.join(sorted(missing)[:5])}")
if renamed:
    sys.exit(f"{len(renamed)} cells came in twice, such as {', '.join(sorted(renamed)[:5])}")

layout.write(arguments.output)
instances = sum(1 for _ in top.each_inst())
print(f"{top.name}: {instances} instances, {len(list(top.called_cells()))} cells, written to {arguments.output}")
