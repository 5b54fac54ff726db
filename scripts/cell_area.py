#!/usr/bin/env python3
# ==============================================================================
# cell_area.py: cell area by unit and by class
# ==============================================================================

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

from cells import MACRO, UNITS, NetlistError, read_cells, unit_of

# Class of a master, first match wins
CLASSES = [
    ("scan flop x1",   re.compile(r"^SDFHx1_")),
    ("scan flop x2",   re.compile(r"^SDFHx2_")),
    ("scan flop x3",   re.compile(r"^SDFHx3_")),
    ("scan flop x4",   re.compile(r"^SDFHx4_")),
    ("flop",           re.compile(r"^DFF")),
    ("lockup latch",   re.compile(r"^DLL")),
    ("clock gate",     re.compile(r"^ICG")),
    ("hold delay",     re.compile(r"^HB")),
    ("buffer",         re.compile(r"^BUF")),
    ("inverter",       re.compile(r"^INV")),
    ("tie",            re.compile(r"^TIE")),
    ("tap",            re.compile(r"^TAPCELL")),
    ("filler",         re.compile(r"^(FILLER|DECAP)")),
    ("logic",          re.compile(r".")),
]


def class_of(master):
    for name, pattern in CLASSES:
        if pattern.match(master):
            return name
    return "logic"


# A flop as the floorplan check counts it, at its scan twin's size
SCAN_TWIN = re.compile(r"^DFFHQNx([0-9]+)_ASAP7_75t_(L|R|SL)$")


def read_sizes(lef_paths):
    """Width times height of every MACRO in the LEF files, in um2."""
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = float(words[1]) * float(words[3].rstrip(";"))
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Cell area by unit and class of a netlist or DEF.")
    parser.add_argument("design", help="flat Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--scan-twins", action="store_true", help="count each flop at its scan twin's area")
    args = parser.parse_args()

    lefs = glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += glob.glob(os.path.join(args.platform, "lef", "fake*.lef"))
    if not lefs:
        print(f"cell_area: no cell LEF under {args.platform}", file=sys.stderr)
        return 2
    sizes = read_sizes(lefs)

    try:
        cells = read_cells(args.design)
    except (OSError, NetlistError) as error:
        print(f"cell_area: {error}", file=sys.stderr)
        return 2

    area = defaultdict(float)
    count = defaultdict(int)
    macro_area = 0.0
    for master, name, _ in cells:
        if master not in sizes:
            print(f"cell_area: no LEF size for {master} ({name})", file=sys.stderr)
            return 2
        if MACRO.match(master):
            macro_area += sizes[master]
            continue
        unit = unit_of(name)
        key = (unit, "spare" if unit == "spare" else class_of(master))
        twin = SCAN_TWIN.match(master)
        if args.scan_twins and twin:
            area[key] += sizes[f"SDFHx{twin.group(1)}_ASAP7_75t_{twin.group(2)}"]
        else:
            area[key] += sizes[master]
        count[key] += 1

    units = UNITS + ["rest", "spare"]
    classes = [name for name, _ in CLASSES] + ["spare"]
    twins = ", flops at their scan twins' area" if args.scan_twins else ""
    print(f"# {args.design}: standard cell area in um2 by unit and class{twins}")
    print(f"{'unit':<14}" + "".join(f"{name:>14}" for name in ["cells", "area", "flops", "gates", "logic", "buf+inv"]))
    for unit in units:
        cells_in = sum(count[(unit, name)] for name in classes)
        total = sum(area[(unit, name)] for name in classes)
        flops = sum(area[(unit, name)] for name in classes if "flop" in name or name == "lockup latch")
        gates = area[(unit, "clock gate")]
        logic = area[(unit, "logic")]
        repeaters = area[(unit, "buffer")] + area[(unit, "inverter")] + area[(unit, "hold delay")]
        print(f"{unit:<14}{cells_in:>14}{total:>14.1f}{flops:>14.1f}{gates:>14.1f}{logic:>14.1f}{repeaters:>14.1f}")
    print()
    print(f"{'class':<14}{'cells':>14}{'area':>14}")
    for name in classes:
        cells_in = sum(count[(unit, name)] for unit in units)
        total = sum(area[(unit, name)] for unit in units)
        if cells_in:
            print(f"{name:<14}{cells_in:>14}{total:>14.1f}")
    all_cells = sum(count.values())
    all_area = sum(area.values())
    print(f"{'total':<14}{all_cells:>14}{all_area:>14.1f}")
    spare_cells = sum(count[("spare", name)] for name in classes)
    spare_area = sum(area[("spare", name)] for name in classes)
    print(f"{'without spare':<14}{all_cells - spare_cells:>14}{all_area - spare_area:>14.1f}")
    print(f"{'macros':<14}{'':>14}{macro_area:>14.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
