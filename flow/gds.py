import os
import re
import sys

import klayout.db as db


def main():
    design = os.environ["DESIGN"]
    def_file = os.environ["DEF"]
    lef_files = os.environ["LEFS"].split()
    gds_files = os.environ["GDS_FILES"].split()
    allow_empty = re.compile(os.environ.get("ALLOW_EMPTY", "^$"))
    out_file = os.environ["GDS"]

    # The kit's technology gives the layer map. Its LEF list is replaced by
    # absolute paths, since the file counts them from the DEF's folder.
    technology = db.Technology()
    technology.load(os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    top_index = layout.cell(design).cell_index()

    # Cells from the LEFs are emptied and filled again from the GDS files.
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in gds_files:
        layout.read(gds)

    merged = db.Layout()
    merged.dbu = layout.dbu
    top = merged.create_cell(design)
    top.copy_tree(layout.cell(design))

    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty() and not allow_empty.match(cell.name):
            print(f"ERROR cell {cell.name} has no layout in the GDS files")
            errors += 1
        elif cell.is_empty():
            print(f"note: cell {cell.name} has no layout (a model-only SRAM)")
        if cell.name != design and cell.parent_cells() == 0:
            print(f"ERROR orphan cell {cell.name}")
            errors += 1
    if errors:
        sys.exit(1)
    merged.write(out_file)
    print(f"wrote {out_file} with {merged.cells()} cells")


main()
