#!/usr/bin/env python3
# ==============================================================================
# moved_cell.py: GDS copy with one standard cell moved
# ==============================================================================

# Bad input for the base-layer XOR. The logic cell nearest the middle of the
# top cell is moved by one placement site, or by one row with --dy 0.27, and
# the copy is written elsewhere.

import argparse
import re
import sys

import klayout.db as db

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def main():
    parser = argparse.ArgumentParser(description="Copy a GDS with one standard-cell instance moved.")
    parser.add_argument("source", help="GDS to copy")
    parser.add_argument("output", help="GDS to write")
    parser.add_argument("--top", help="top cell, if the GDS has several")
    parser.add_argument("--dx", type=float, default=0.054, help="move in x, um")
    parser.add_argument("--dy", type=float, default=0.0, help="move in y, um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.cell(args.top) if args.top else layout.top_cell()
    if top is None:
        sys.exit(f"moved_cell: no top cell {args.top} in {args.source}")

    # Logic cell nearest the middle
    middle = top.bbox().center()
    chosen = None
    for instance in top.each_inst():
        name = instance.cell.name
        if instance.is_regular_array() or not STANDARD_CELL.search(name) or PHYSICAL.match(name):
            continue
        distance = instance.bbox().center().distance(middle)
        if chosen is None or distance < chosen[0]:
            chosen = (distance, instance)
    if chosen is None:
        sys.exit(f"moved_cell: no logic cell placed in {top.name}")
    instance = chosen[1]

    # Move and write
    before = instance.dcplx_trans.disp
    instance.transform(db.DTrans(args.dx, args.dy))
    layout.write(args.output)
    print(f"moved_cell: {instance.cell.name} at ({before.x:.3f}, {before.y:.3f}) um "
          f"moved by ({args.dx}, {args.dy}) um, written to {args.output}")


if __name__ == "__main__":
    main()
