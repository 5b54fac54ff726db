#!/usr/bin/env python3
# ==============================================================================
# scan_trace.py: scan chains of a netlist against the scan report
# ==============================================================================

import argparse
import re
import sys

TOKEN = re.compile(r"\s*(?:(//[^\n]*|/\*.*?\*/)|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+)|(\S))",
                   re.DOTALL)
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^DFF")
TIE_NET = re.compile(r"^spare_.*_low$")
LOCKUP = re.compile(r"^DLL")
CHAIN_HEADER = re.compile(r"^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$")
CHAIN_ENTRY = re.compile(r"^  (\S+) (\S+)$")


class TraceError(Exception):
    pass


def unescape(name):
    """A name without Verilog or DEF escapes."""
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def tokens_of(path):
    """Tokens of a Verilog file, each with its line number."""
    with open(path) as text:
        source = text.read()
    line = 1
    position = 0
    for match in TOKEN.finditer(source):
        line += source.count("\n", position, match.end())
        position = match.end()
        comment, escaped, word, number, other = match.groups()
        if comment:
            continue
        if escaped:
            yield "name", escaped[1:], line
        elif word:
            yield "name", word, line
        elif number:
            yield "number", number, line
        else:
            yield "op", other, line


def read_netlist(path):
    """Ports, instances (master and pin-to-net map) and net-to-pins map of a flat netlist."""
    tokens = list(tokens_of(path))
    statements = []
    current = []
    for token in tokens:
        current.append(token)
        if token[:2] == ("op", ";") or token[:2] == ("name", "endmodule"):
            statements.append(current)
            current = []
    if current:
        raise TraceError(f"{path}: statement not closed at the end")

    ports = {}
    instances = {}
    aliases = {}
    modules = 0
    for statement in statements:
        kinds = [token[0] for token in statement]
        words = [token[1] for token in statement]
        line = statement[0][2]
        if words[0] == "module":
            modules += 1
        elif words[0] in ("endmodule", "wire"):
            pass
        elif words[0] in ("input", "output", "inout"):
            width = 1
            rest = words[1:-1]
            if rest[:1] == ["["]:
                if len(rest) < 5 or rest[2] != ":" or rest[4] != "]" or not (rest[1] + rest[3]).isdigit():
                    raise TraceError(f"{path}:{line}: port range not read")
                high, low = int(rest[1]), int(rest[3])
                width = abs(high - low) + 1
                rest = rest[5:]
            for name in [word for word in rest if word != ","]:
                bits = [name] if width == 1 else [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                for bit in bits:
                    ports[bit] = words[0]
        elif words[0] == "assign":
            if "=" not in words:
                raise TraceError(f"{path}:{line}: assignment not read")
            equals = words.index("=")
            aliases[net_of(words[1:equals], path, line)] = net_of(words[equals + 1:-1], path, line)
        elif len(words) >= 4 and kinds[0] == "name" and kinds[1] == "name" and words[2] == "(":
            instances[words[1]] = (words[0], connections(words[3:-2], path, line))
            if words[-2:] != [")", ";"]:
                raise TraceError(f"{path}:{line}: instance {words[1]} not closed")
        else:
            raise TraceError(f"{path}:{line}: statement not read: {' '.join(words[:6])}")
    if modules != 1:
        raise TraceError(f"{path}: {modules} modules, expected one flat module")

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    pins = {}
    for name, (master, pinmap) in instances.items():
        for pin, net in pinmap.items():
            if net is not None:
                net = resolve(net)
                pinmap[pin] = net
                pins.setdefault(net, []).append((name, pin))
    return ports, instances, pins, resolve


def net_of(words, path, line):
    """Net name of a plain or bit-selected identifier; None for nothing or a constant."""
    if not words or (len(words) == 1 and "'" in words[0]):
        return None
    if len(words) == 1:
        return words[0]
    if len(words) == 4 and words[1] == "[" and words[3] == "]":
        return f"{words[0]}[{words[2]}]"
    raise TraceError(f"{path}:{line}: connection not read: {' '.join(words[:8])}")


def connections(words, path, line):
    """Pin-to-net map of a named port list; a concatenation gives one entry per bit."""
    result = {}
    position = 0
    while position < len(words):
        if words[position] == ",":
            position += 1
            continue
        if words[position:position + 3:2] != [".", "("] or ")" not in words[position + 3:]:
            raise TraceError(f"{path}:{line}: port list not read near {' '.join(words[position:position + 4])}")
        pin = words[position + 1]
        end = words.index(")", position + 3)
        value = words[position + 3:end]
        if value[:1] == ["{"] and value[-1:] == ["}"]:
            parts = [[]]
            for word in value[1:-1]:
                if word == ",":
                    parts.append([])
                else:
                    parts[-1].append(word)
            for bit, part in enumerate(reversed(parts)):
                result[f"{pin}[{bit}]"] = net_of(part, path, line)
        else:
            result[pin] = net_of(value, path, line)
        position = end + 1
    return result


# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

def driver(net, instances, pins, ports):
    """The scan_in port, or the repeater, scan flop or lockup latch that drives a net."""
    if ports.get(net) == "input":
        return "port", net
    found = []
    for name, pin in pins.get(net, []):
        master = instances[name][0]
        if (REPEATER.match(master) and pin == "Y") or (SCAN_FLOP.match(master) and pin == "QN") \
                or (LOCKUP.match(master) and pin == "Q"):
            found.append(name)
    if len(found) != 1:
        raise TraceError(f"net {net} is driven by {len(found)} repeaters, scan flops or lockup latches")
    return "cell", found[0]


def trace(index, ports, instances, pins, resolve):
    """Elements of one chain from scan_in to scan_out, and whether it inverts."""
    net = resolve(f"scan_out[{index}]")
    elements = []
    inverted = False
    repeaters = 0
    while True:
        kind, name = driver(net, instances, pins, ports)
        if kind == "port":
            if name != f"scan_in[{index}]":
                raise TraceError(f"chain {index} starts at {name}")
            break
        master, pinmap = instances[name]
        if REPEATER.match(master):
            inverted ^= bool(INVERTER.match(master))
            repeaters += 1
            net = pinmap.get("A")
        elif SCAN_FLOP.match(master):
            elements.append(("flop", name, master))
            inverted = not inverted
            net = pinmap.get("SI")
        else:
            elements.append(("lockup", name, master))
            net = pinmap.get("D")
        if net is None:
            raise TraceError(f"chain {index}: {name} has its chain input unconnected")
        if len(elements) + repeaters > len(instances):
            raise TraceError(f"chain {index} runs in a loop")
    elements.reverse()
    return elements, inverted, repeaters


def read_report(path):
    """Chains of the scan report: index to a list of (flop, clock)."""
    chains = {}
    current = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            header = CHAIN_HEADER.match(line)
            entry = CHAIN_ENTRY.match(line)
            if header:
                index, port_in, port_out, length = (int(value) for value in header.groups())
                if not index == port_in == port_out or index in chains:
                    raise TraceError(f"{path}:{number}: chain {index} has ports {port_in}, {port_out}")
                current = chains[index] = {"length": length, "flops": []}
            elif entry and current is not None:
                current["flops"].append((unescape(entry.group(1)), entry.group(2)))
            else:
                raise TraceError(f"{path}:{number}: line not read: {line[:60]}")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise TraceError(f"{path}: chain {index} lists {len(chain['flops'])} flops, header {chain['length']}")
    return chains


def compare(index, elements, listed):
    """Differences between a traced chain and its report entry."""
    problems = []
    flops = [name for kind, name, _ in elements if kind == "flop"]
    names = [name for name, _ in listed]
    if flops != names:
        first = next((k for k, (a, b) in enumerate(zip(flops, names)) if a != b), min(len(flops), len(names)))
        problems.append(f"chain {index}: netlist and report differ from position {first} "
                        f"({len(flops)} against {len(names)} flops)")

    # A lockup latch belongs exactly where the report changes clock
    expected = [k for k in range(1, len(listed)) if listed[k][1] != listed[k - 1][1]]
    found = []
    position = 0
    for kind, name, _ in elements:
        if kind == "flop":
            position += 1
        elif position == 0:
            problems.append(f"chain {index}: lockup latch {name} ahead of the first flop")
        else:
            found.append(position)
    if found != expected:
        problems.append(f"chain {index}: lockup latches after flops {found}, clock changes after {expected}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and hold them to the scan report.")
    parser.add_argument("netlist", help="flat Verilog netlist")
    parser.add_argument("--report", required=True, help="scan report of the scan stage")
    parser.add_argument("--chains", type=int, default=8, help="number of chains")
    parser.add_argument("--plusargs", required=True, help="simulator arguments to write")
    args = parser.parse_args()

    try:
        ports, instances, pins, resolve = read_netlist(args.netlist)
        listed = read_report(args.report)
        if sorted(listed) != list(range(args.chains)):
            raise TraceError(f"{args.report}: chains {sorted(listed)}, expected 0 to {args.chains - 1}")
        flop_count = sum(1 for master, _ in instances.values() if SCAN_FLOP.match(master))
        plusargs = []
        problems = []
        chained = 0
        print(f"{'chain':>5} {'flops':>6} {'lockups':>7} {'repeaters':>9} {'inverts':>7}")
        for index in range(args.chains):
            elements, inverted, repeaters = trace(index, ports, instances, pins, resolve)
            flops = sum(1 for kind, _, _ in elements if kind == "flop")
            lockups = len(elements) - flops
            chained += flops
            print(f"{index:>5} {flops:>6} {lockups:>7} {repeaters:>9} {'yes' if inverted else 'no':>7}")
            problems += compare(index, elements, listed[index]["flops"])
            plusargs.append(f"+length_{index}={flops} +lockups_{index}={lockups} +invert_{index}={int(inverted)}")
    except (OSError, TraceError) as error:
        print(f"scan_trace: {error}", file=sys.stderr)
        return 2

    if chained != flop_count:
        problems.append(f"{chained} flops in chains, {flop_count} scan flops in the netlist")
    for problem in problems:
        print(f"scan_trace: {problem}")
    if problems:
        print(f"scan_trace: FAIL: {len(problems)} differences")
        return 1

    # Registers without scan pins that a clock reaches stay out of the chains:
    # the revision's flops are spares, which have none. A spare whose clock
    # pin is on its tie net is not counted.
    outside = sorted(name for name, (master, connected) in instances.items()
                     if PLAIN_FLOP.match(master) and not TIE_NET.match(connected.get("CLK", "")))
    for name in outside:
        print(f"scan_trace: outside the chains, no scan pins: {name} on {instances[name][1].get('CLK')}")

    with open(args.plusargs, "w") as out:
        out.write("\n".join(plusargs) + "\n")
    print(f"scan_trace: PASS: {args.chains} chains, {chained} flops, as the report lists them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
