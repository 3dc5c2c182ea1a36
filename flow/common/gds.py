# Layout stream

import fnmatch
import os
import sys

import klayout.db as db


def main():
    def_file, gds_out, lyt = sys.argv[1:4]
    lefs = [os.path.abspath(path) for path in os.environ["GDS_LEFS"].split()]
    macro_layouts = [os.path.abspath(path) for path in os.environ["GDS_FILES"].split()]
    allow_empty = os.environ.get("GDS_ALLOW_EMPTY", "").split()

    # Read the DEF with the kit's layer map, taking every macro from its GDS
    technology = db.Technology()
    technology.load(lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.macro_layout_files = macro_layouts
    config.macro_resolution_mode = 0
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    print(f"gds: read {def_file}, top cell {top.name}")

    # Fail on a cell that no GDS gave unless it may stay as its abstract
    found = set()
    for path in macro_layouts:
        source = db.Layout()
        source.read(path)
        found.update(cell.name for cell in source.each_cell())
    macros = set()
    for path in lefs:
        with open(path) as lef:
            macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
    missing = []
    for index in top.called_cells():
        name = layout.cell(index).name
        if name not in macros or name in found:
            continue
        if any(fnmatch.fnmatch(name, pattern) for pattern in allow_empty):
            print(f"gds: {name} has no GDS and stays as its abstract")
            continue
        missing.append(name)
    if missing:
        print("gds: no GDS for " + " ".join(sorted(missing)))
        sys.exit(1)

    # Write the stream
    layout.write(gds_out)
    print(f"gds: wrote {gds_out}, {layout.cells()} cells")


main()
