import os
import re
import sys

import klayout.db as db


def outline(lef_file, design):
    text = open(lef_file).read()
    match = re.search(r"MACRO\s+%s\b.*?SIZE\s+(\S+)\s+BY\s+(\S+)\s*;" % re.escape(design), text, re.S)
    if not match:
        sys.exit(f"ERROR {lef_file} gives no SIZE for {design}")
    return float(match.group(1)), float(match.group(2))


def main():
    design = os.environ["DESIGN"]
    gds_file = os.environ["GDS"]
    lef_file = os.environ["LEF"]
    output = os.environ["OUTPUT"]
    for path in (gds_file, lef_file):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"ERROR {path} is missing or empty")

    layout = db.Layout()
    layout.read(gds_file)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        sys.exit(f"ERROR top cells {tops}, expected {design} alone")
    top = layout.cell(design)

    # The drawn shapes must stay inside the abstract's outline.
    box = top.dbbox()
    width, height = outline(lef_file, design)
    tolerance = layout.dbu
    if box.left < -tolerance or box.bottom < -tolerance or box.right > width + tolerance or box.top > height + tolerance:
        sys.exit(f"ERROR bounding box {box} leaves the outline 0 0 {width} {height}")

    layers = [layout.get_info(index) for index in layout.layer_indexes() if not top.bbox_per_layer(index).empty()]
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())

    lines = [
        f"{design} gds: top cell {design}, {layout.cells()} cells, bounding box "
        f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um inside the outline {width:.3f} x {height:.3f} um",
        f"{design} gds: {len(layers)} layers drawn, empty cells: {' '.join(empty) if empty else 'none'}",
    ]
    with open(output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


main()
