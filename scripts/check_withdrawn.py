#!/usr/bin/env python3
# ==============================================================================
# check_withdrawn.py: no withdrawn SRAM in netlists or GDS
# ==============================================================================

import argparse
import sys
from collections import Counter

from cells import MACRO, NetlistError, read_cells

WITHDRAWN = "fakeram7_256x256"


def check_netlist(path):
    """Macro counts of a netlist or DEF, and the names of withdrawn instances."""
    macros = Counter()
    found = []
    for master, name, _ in read_cells(path):
        if MACRO.match(master):
            macros[master] += 1
        if master == WITHDRAWN:
            found.append(name)
    return macros, found


def check_gds(path):
    """Instance counts of macro cells in a GDS, and the withdrawn cells it holds."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    macros = Counter()
    found = []
    for cell in layout.each_cell():
        name = cell.name
        if WITHDRAWN in name:
            found.append(f"cell {name}")
        for parent in cell.each_parent_inst():
            if MACRO.match(name):
                macros[name] += 1
            if WITHDRAWN in name:
                found.append(f"instance of {name} in {layout.cell(parent.parent_cell_index()).name}")
    return macros, found


def main():
    parser = argparse.ArgumentParser(description=f"Fail on any {WITHDRAWN} in netlists and GDS.")
    parser.add_argument("--netlist", action="append", default=[], help="flat netlist (.v) or DEF, repeatable")
    parser.add_argument("--gds", action="append", default=[], help="GDS file, repeatable")
    args = parser.parse_args()

    if not args.netlist and not args.gds:
        print("check_withdrawn: give at least one --netlist or --gds", file=sys.stderr)
        return 2

    failed = False
    jobs = [(path, check_netlist) for path in args.netlist] + [(path, check_gds) for path in args.gds]
    for path, check in jobs:
        try:
            macros, found = check(path)
        except (OSError, NetlistError, RuntimeError, ImportError) as error:
            print(f"check_withdrawn: {path}: {error}", file=sys.stderr)
            return 2
        if not macros:
            print(f"check_withdrawn: {path}: no SRAM macro at all, so this is not the design", file=sys.stderr)
            return 2
        counts = ", ".join(f"{count} {master}" for master, count in sorted(macros.items()))
        print(f"{path}: {counts}")
        for item in found:
            print(f"{path}: withdrawn {WITHDRAWN}: {item}")
        failed = failed or bool(found)

    print(f"check_withdrawn: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
