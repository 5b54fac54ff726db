#!/usr/bin/env python3
# ==============================================================================
# cell_count.py: cells by unit and placed cells
# ==============================================================================

import argparse
import sys
from collections import Counter

from cells import MACRO, PHYSICAL, UNITS, NetlistError, read_cells, unit_of


def main():
    parser = argparse.ArgumentParser(description="Count standard cells by unit in a netlist or DEF.")
    parser.add_argument("design", help="flat Verilog netlist (.v) or DEF (.def)")
    args = parser.parse_args()

    try:
        cells = read_cells(args.design)
    except (OSError, NetlistError) as error:
        print(f"cell_count: {error}", file=sys.stderr)
        return 2

    by_unit = Counter()
    macros = Counter()
    physical = 0
    unplaced = 0
    for master, name, placed in cells:
        if MACRO.match(master):
            macros[master] += 1
        elif PHYSICAL.match(master):
            physical += 1
        else:
            by_unit[unit_of(name)] += 1
            if args.design.endswith(".def") and not placed:
                unplaced += 1

    total = sum(by_unit.values())
    if total == 0:
        print(f"cell_count: {args.design}: no standard cells", file=sys.stderr)
        return 2

    print(f"# {args.design}")
    print(f"{'unit':<14} {'cells':>8} {'share':>7}")
    for unit in UNITS + ["rest", "spare"]:
        count = by_unit[unit]
        print(f"{unit:<14} {count:>8} {100.0 * count / total:>6.1f}%")
    print(f"{'total':<14} {total:>8}")
    print(f"{'without_spare':<14} {total - by_unit['spare']:>8}")
    for master in sorted(macros):
        print(f"{'macro':<14} {macros[master]:>8}  {master}")
    if args.design.endswith(".def"):
        print(f"{'placed_cells':<14} {total - unplaced:>8}")
        print(f"{'unplaced':<14} {unplaced:>8}")
        print(f"{'tap_fill':<14} {physical:>8}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
