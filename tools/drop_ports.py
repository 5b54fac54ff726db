#!/usr/bin/env python3
# ==============================================================================
# drop_ports.py: netlist copy without the named output ports
# ==============================================================================

# eqcheck compares ports one to one, so the scan outputs, which the RTL ties
# off, are taken off this copy as they are taken off the reference. Each port
# becomes a wire, so that the cells that drive it stay connected.

import re
import sys


def main():
    if len(sys.argv) != 4:
        print("usage: drop_ports.py PORT[,PORT..] NETLIST COPY", file=sys.stderr)
        return 2
    ports = sys.argv[1].split(",")
    text = open(sys.argv[2]).read()

    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\)\s*;", text, re.S)
    if not header or text.count("endmodule") != 1:
        print(f"drop_ports: {sys.argv[2]} is not one flat module", file=sys.stderr)
        return 2

    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            print(f"drop_ports: {port} is no port of {sys.argv[2]}", file=sys.stderr)
            return 2
        names.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text)
        if count != 1:
            print(f"drop_ports: no single output declaration of {port}", file=sys.stderr)
            return 2

    start, end = header.span(1)
    text = text[:start] + ", ".join(names) + text[end:]
    with open(sys.argv[3], "w") as copy:
        copy.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
