#!/usr/bin/env python3
# ==============================================================================
# check_vt.py: SLVT share of the standard cells
# ==============================================================================

import argparse
import re
import sys
from collections import Counter

from cells import MACRO, PHYSICAL, NetlistError, read_cells

FLAVOR = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser(description="Hold the SLVT share of standard cells to a limit.")
    parser.add_argument("design", help="flat Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--max-pct", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        cells = read_cells(args.design)
    except (OSError, NetlistError) as error:
        print(f"check_vt: {error}", file=sys.stderr)
        return 2

    flavors = Counter()
    for master, name, _ in cells:
        if MACRO.match(master) or PHYSICAL.match(master):
            continue
        match = FLAVOR.search(master)
        if not match:
            print(f"check_vt: {name} is a {master}, whose threshold is unknown", file=sys.stderr)
            return 2
        flavors[NAMES[match.group(1)]] += 1

    total = sum(flavors.values())
    if total == 0:
        print(f"check_vt: {args.design}: no standard cells", file=sys.stderr)
        return 2

    share = 100.0 * flavors["SLVT"] / total
    for flavor in ["LVT", "RVT", "SLVT", "SRAM"]:
        print(f"{flavor:<6} {flavors[flavor]:>8} {100.0 * flavors[flavor] / total:>6.1f}%")
    verdict = "PASS" if share <= args.max_pct else "FAIL"
    print(f"check_vt: {verdict}: SLVT {share:.1f}% of {total} cells, limit {args.max_pct:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
