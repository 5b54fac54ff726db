# ==============================================================================
# cells.py: instances of a flat netlist or DEF
# ==============================================================================

import re

UNITS = ["u_scan", "u_pick", "u_record", "u_cgt", "u_walk", "u_itt", "u_queue",
         "u_filter_btb", "u_filter_ind", "u_counters", "u_regs", "u_cdc"]

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"^spare_")
MACRO = re.compile(r"^fake(ram|regfile)")

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg",
            "assign", "supply0", "supply1", "tri", "wand", "wor"}

VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


class NetlistError(Exception):
    pass


def unescape(name):
    """A netlist name without Verilog or DEF escapes."""
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def unit_of(name):
    """The unit prefix of an instance name, 'spare' or 'rest'."""
    if SPARE.match(unescape(name)):
        return "spare"
    head = re.split(r"[./]", unescape(name), maxsplit=1)[0]
    return head if head in UNITS else "rest"


def read_verilog(path):
    """(master, instance) pairs of a flat structural Verilog netlist."""
    instances = []
    modules = 0
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if stripped.startswith("module "):
                modules += 1
                continue
            match = VERILOG_INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                instances.append((match.group(1), unescape(match.group(2))))
    if modules != 1:
        raise NetlistError(f"{path}: {modules} modules, expected one flat module")
    if not instances:
        raise NetlistError(f"{path}: no instances")
    return instances


def read_def(path):
    """(master, instance, placed) triples of the COMPONENTS section of a DEF."""
    components = []
    declared = None
    inside = False
    entry = ""
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                declared = int(stripped.split()[1])
                inside = True
                continue
            if not inside:
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            entry += " " + stripped
            if not stripped.endswith(";"):
                continue
            match = DEF_COMPONENT.match(entry)
            if not match:
                raise NetlistError(f"{path}: unreadable component '{entry.strip()}'")
            placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\b", entry) is not None
            components.append((match.group(2), unescape(match.group(1)), placed))
            entry = ""
    if declared is None:
        raise NetlistError(f"{path}: no COMPONENTS section")
    if len(components) != declared:
        raise NetlistError(f"{path}: {len(components)} components read, {declared} declared")
    return components


def read_cells(path):
    """(master, instance, placed) of a .v or .def file; netlists count as unplaced."""
    if path.endswith(".def"):
        return read_def(path)
    if path.endswith(".v"):
        return [(master, name, False) for master, name in read_verilog(path)]
    raise NetlistError(f"{path}: neither .v nor .def")
