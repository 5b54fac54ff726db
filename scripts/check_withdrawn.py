#!/usr/bin/env python3
# ==============================================================================
# check_withdrawn.py: no withdrawn SRAM in netlists, GDS, LEF or Liberty
# ==============================================================================

import argparse
import re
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


LEF_MACRO = re.compile(r"^\s*MACRO\s+(\S+)")
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)")


def check_text(path, declaration):
    """Names that a LEF or Liberty file declares, and every line naming the withdrawn shape."""
    names = Counter()
    found = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            match = declaration.match(line)
            if match:
                names[match.group(1)] += 1
            if WITHDRAWN in line:
                found.append(f"line {number}: {line.strip()}")
    return names, found


def check_lef(path):
    """Macros of a LEF file, and the lines that name the withdrawn shape."""
    names, found = check_text(path, LEF_MACRO)
    if not names:
        raise NetlistError("no MACRO, so this is not a LEF of cells")
    return names, found


def check_liberty(path):
    """Cells of a Liberty file, and the lines that name the withdrawn shape."""
    names, found = check_text(path, LIBERTY_CELL)
    if not names:
        raise NetlistError("no cell, so this is not a Liberty library")
    return names, found


def main():
    parser = argparse.ArgumentParser(description=f"Fail on any {WITHDRAWN} in netlists, GDS, LEF and Liberty.")
    parser.add_argument("--netlist", action="append", default=[], help="flat netlist (.v) or DEF, repeatable")
    parser.add_argument("--gds", action="append", default=[], help="GDS file, repeatable")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, repeatable")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty file, repeatable")
    args = parser.parse_args()

    jobs = [(path, check_netlist) for path in args.netlist] + [(path, check_gds) for path in args.gds]
    if not jobs and not args.lef and not args.liberty:
        print("check_withdrawn: give at least one --netlist, --gds, --lef or --liberty", file=sys.stderr)
        return 2

    failed = False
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

    # An abstract of the block holds no SRAM, so only its own names are listed
    for path, check in [(path, check_lef) for path in args.lef] + [(path, check_liberty) for path in args.liberty]:
        try:
            names, found = check(path)
        except (OSError, UnicodeDecodeError, NetlistError) as error:
            print(f"check_withdrawn: {path}: {error}", file=sys.stderr)
            return 2
        print(f"{path}: {', '.join(sorted(names))}")
        for item in found:
            print(f"{path}: withdrawn {WITHDRAWN}: {item}")
        failed = failed or bool(found)

    print(f"check_withdrawn: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
