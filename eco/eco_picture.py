#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from layout_picture import Picture  # noqa: E402

# routing layers of the kit's GDS, bottom up, and their colours
WIRES = [("M2", 20, 0x9ecae1), ("M3", 30, 0xa1d99b), ("M4", 40, 0xfdd0a2), ("M5", 50, 0xdadaeb)]
BOUNDARY = 100
ADDED = 0xd62728
REMOVED = 0x1f3fbf
CELL_FRAME = 0x909090
MARGIN_UM = 2.0


def flat_regions(path, top):
    layout = db.Layout()
    layout.read(str(path))
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"eco picture: {path} has no cell {top}")
    regions = {}
    for name, number, _ in WIRES + [("boundary", BOUNDARY, 0)]:
        index = layout.find_layer(number, 0)
        if index is None:
            sys.exit(f"eco picture: {path} has no layer {number}/0")
        regions[name] = db.Region(db.RecursiveShapeIterator(layout, cell, index))
        regions[name].merge()
    return regions, layout.dbu


def main():
    parser = argparse.ArgumentParser(description="routing of a metal-only change against its base, in one area: "
                                     "the change's wires in light colours, wires it added red, wires it removed blue")
    parser.add_argument("base", type=Path)
    parser.add_argument("changed", type=Path)
    parser.add_argument("picture", type=Path)
    parser.add_argument("--top", default="pirita_fde")
    parser.add_argument("--width", type=int, default=1400)
    arguments = parser.parse_args()

    # the area of every difference, with a margin
    base, dbu = flat_regions(arguments.base, arguments.top)
    changed, _ = flat_regions(arguments.changed, arguments.top)
    area = db.Box()
    for name, _, _ in WIRES:
        area += (base[name] ^ changed[name]).bbox()
    if area.empty():
        sys.exit("eco picture: the two layouts have the same routing")
    margin = round(MARGIN_UM / dbu)
    area = area.enlarged(db.Vector(margin, margin))
    window = db.DBox(area.left * dbu, area.bottom * dbu, area.right * dbu, area.top * dbu)

    picture = Picture(round(1 / dbu))
    frames = picture.layer(0xffffff, CELL_FRAME)
    frames.insert(changed["boundary"] & db.Region(area))
    for name, _, fill in WIRES:
        picture.layer(fill, fill).insert(changed[name] & db.Region(area))
    removed = picture.layer(REMOVED, REMOVED)
    added = picture.layer(ADDED, ADDED)
    for name, _, _ in WIRES:
        removed.insert((base[name] - changed[name]) & db.Region(area))
        added.insert((changed[name] - base[name]) & db.Region(area))

    picture.save(str(arguments.picture), area.to_dtype(dbu), arguments.width)
    print(f"eco picture: {arguments.picture}, {window.width():.1f} by {window.height():.1f} um at "
          f"({window.left:.1f}, {window.bottom:.1f}) um")


if __name__ == "__main__":
    main()
