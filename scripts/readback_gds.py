#!/usr/bin/env python3

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", default="pacc_slice")
    parser.add_argument("--die", nargs=2, type=float, required=True, help="um")
    parser.add_argument("--macro", action="append", default=[], metavar="CELL=COUNT",
                        help="macro cell and its instance count in the top cell")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"readback gds: no cell {args.top} in {args.gds}")
    others = [cell.name for cell in layout.top_cells() if cell.name != args.top]
    if others:
        sys.exit(f"readback gds: top cells besides {args.top}: {', '.join(others)}")

    box = top.dbbox()
    width, height = args.die
    if max(abs(box.left), abs(box.bottom), abs(box.right - width), abs(box.top - height)) > 0.0005:
        sys.exit(f"readback gds: {args.top} spans {box}, not the die 0 0 {width} {height}")

    counts = {}
    for instance in top.each_inst():
        counts[instance.cell.name] = counts.get(instance.cell.name, 0) + instance.size()
    found = []
    for entry in args.macro:
        name, expected = entry.split("=")
        if counts.get(name, 0) != int(expected):
            sys.exit(f"readback gds: {counts.get(name, 0)} instances of {name}, expected {expected}")
        found.append(f"{expected} {name}")

    print(f"readback gds: {args.top} {box.width():.3f} x {box.height():.3f} um at the origin, "
          f"{', '.join(found)}, {len(counts)} cell kinds placed")


if __name__ == "__main__":
    main()
