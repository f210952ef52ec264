import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--technology", required=True, help="the platform's .lyt, for its layer map")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--cells", nargs="+", required=True, help="cell gds files")
parser.add_argument("--empty", default="", help="masters that may stay without layout")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

technology = db.Technology()
technology.load(arguments.technology)
options = technology.load_layout_options
config = options.lefdef_config

# the lef paths are given whole, since the .lyt counts its own from the def's folder
config.lef_files = arguments.lef
config.read_lef_with_def = False

# every master is taken from the cell gds, none is drawn from its lef
libraries = []
for path in arguments.cells:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
config.macro_layouts = libraries
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()

known = {cell.name for library in libraries for cell in library.each_cell()}
empty = set(arguments.empty.split())
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name in known or cell.name in empty:
        continue
    if cell.is_empty() or cell.is_ghost_cell():
        missing.append(cell.name)
if missing:
    sys.exit(f"no layout for {len(missing)} masters, such as {', '.join(sorted(missing)[:5])}")

instances = sum(1 for _ in top.each_inst())
layout.write(arguments.output)
print(f"{top.name}: {instances} instances, {len(list(top.called_cells()))} cells, written to {arguments.output}")
