#!/usr/bin/env python3
# Block GDS for hand-off

import argparse
import shutil
import sys
from collections import Counter

import klayout.db as db

# Cells that stand empty in the block's GDS: the sensor, whose layout its
# owner supplies, and the SRAMs, which have no layout in the kit
EMPTY_CELLS = {"thermal_sensor", "fakeram_256x64", "fakeram_256x128", "fakeregfile_64x64"}
PARTITIONS = {"sav_slice": 4, "sav_confirm": 1}


def fail(message):
    print(f"views_gds: FAIL: {message}")
    sys.exit(1)


def own_shapes(layout, cell):
    """Shape count of each layer drawn in the cell itself."""
    counts = {}
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = size
    return counts


def main():
    parser = argparse.ArgumentParser(description="Check the block's GDS and copy it for hand-off")
    parser.add_argument("--gds", required=True, help="the top's final GDS")
    parser.add_argument("--partition", action="append", default=[], metavar="NAME=GDS",
                        help="a partition's own final GDS")
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True, help="file for the outline and cell figures")
    args = parser.parse_args()

    # Read the block and find its one top cell
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["sav_top"]:
        fail(f"{args.gds} has top cells {tops}, where sav_top alone is expected")
    top = layout.cell("sav_top")
    outline = top.dbbox()
    print(f"views_gds: {args.gds} read, sav_top {outline.width():.3f} x {outline.height():.3f} um")

    # Count the instances of the partitions, the sensor and the SRAMs
    placed = Counter(layout.cell(instance.cell_index).name for instance in top.each_inst())
    for name, copies in PARTITIONS.items():
        if placed[name] != copies:
            fail(f"sav_top holds {placed[name]} instances of {name}, where {copies} are expected")
    if placed["thermal_sensor"] != 1:
        fail(f"sav_top holds {placed['thermal_sensor']} instances of thermal_sensor, where 1 is expected")

    # Check that exactly the black boxes stand empty
    empty = {cell.name for cell in layout.each_cell() if cell.is_empty()}
    if empty != EMPTY_CELLS:
        fail(f"empty cells are {sorted(empty)}, where {sorted(EMPTY_CELLS)} are expected")

    # Compare each partition cell with the partition's own GDS
    for pair in args.partition:
        name, path = pair.split("=", 1)
        own = db.Layout()
        own.read(path)
        mine = layout.cell(name)
        theirs = own.cell(name)
        if theirs is None:
            fail(f"{path} has no cell {name}")
        if mine.dbbox() != theirs.dbbox():
            fail(f"{name} spans {mine.dbbox()} in the block and {theirs.dbbox()} in {path}")
        if mine.child_instances() != theirs.child_instances():
            fail(f"{name} holds {mine.child_instances()} instances in the block and "
                 f"{theirs.child_instances()} in {path}")
        if own_shapes(layout, mine) != own_shapes(own, theirs):
            fail(f"{name} draws other shapes in the block than in {path}")
        print(f"views_gds: {name} matches {path}, {mine.child_instances()} instances")

    shutil.copyfile(args.gds, args.out)
    with open(args.summary, "w") as summary:
        summary.write(f"outline\t{outline.left:.3f}\t{outline.bottom:.3f}\t{outline.right:.3f}\t{outline.top:.3f}\n")
        summary.write(f"cells\t{layout.cells()}\n")
        summary.write(f"empty\t{' '.join(sorted(empty))}\n")
        for name in sorted(PARTITIONS):
            summary.write(f"instances\t{name}\t{placed[name]}\n")
    print(f"views_gds: {args.out} written, empty cells {' '.join(sorted(empty))}")


if __name__ == "__main__":
    main()
