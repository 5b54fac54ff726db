#!/usr/bin/env python3
# ==============================================================================
# liberty_models.py: simulation models of netlist cells from Liberty
# ==============================================================================

import argparse
import gzip
import re
import sys

from cells import MACRO, PHYSICAL, NetlistError, read_verilog

GROUP = re.compile(r"^(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{")
ATTRIBUTE = re.compile(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;')
MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|(\S))")
REGISTER_KINDS = ("ff", "latch", "ff_bank", "latch_bank")
UNSUPPORTED = {"clear", "preset", "clear_preset_var1", "clear_preset_var2"}
GATE_PINS = ("clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_clock_pin", "clock_gate_out_pin")


class LibertyError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty reading
# ------------------------------------------------------------------------------

def read_liberty(path, wanted, cells):
    """Pins, registers and clock-gate kind of each wanted cell of one file."""
    opener = gzip.open if path.endswith(".gz") else open
    stack = []
    cell = None
    with opener(path, "rt") as text:
        for number, line in enumerate(text, 1):
            stripped = line.strip()
            group = GROUP.match(stripped)
            if group:
                kind, name = group.groups()
                stack.append(kind)
                if len(stack) == 2 and kind == "cell":
                    cell = {"pins": {}, "registers": [], "gate": None} if name in wanted else None
                    if cell is not None:
                        cells[name] = cell
                elif cell is not None and len(stack) == 3 and kind == "pin":
                    cell["pins"][name] = {}
                    pin = cell["pins"][name]
                elif cell is not None and len(stack) == 3 and kind in REGISTER_KINDS:
                    cell["registers"].append({"kind": kind, "names": [part.strip() for part in name.split(",")]})
                stripped = stripped[group.end():]
            elif cell is not None and len(stack) in (2, 3):
                attribute = ATTRIBUTE.match(stripped)
                if attribute:
                    key, value = attribute.groups()
                    if len(stack) == 2 and key == "clock_gating_integrated_cell":
                        cell["gate"] = value
                    elif stack[-1] == "pin":
                        pin[key] = value
                    elif stack[-1] in ("ff", "latch"):
                        cell["registers"][-1][key] = value

            depth = len(stack) + stripped.count("{") - stripped.count("}")
            if depth < 0 or depth > len(stack):
                raise LibertyError(f"{path}:{number}: group not read: {stripped[:60]}")
            while len(stack) > depth:
                stack.pop()
                if len(stack) < 2:
                    cell = None
    if stack:
        raise LibertyError(f"{path}: {len(stack)} groups left open at the end")


# ------------------------------------------------------------------------------
# Liberty functions to Verilog
# ------------------------------------------------------------------------------

def translate(function, names):
    """A Liberty function as a fully parenthesized Verilog expression."""
    tokens = []
    for match in TOKEN.finditer(function):
        word, constant, other = match.groups()
        if word:
            if word not in names:
                raise LibertyError(f"'{function}': {word} is no pin or state")
            tokens.append(("name", word))
        elif constant:
            tokens.append(("name", "1'b" + constant))
        elif other:
            tokens.append(("op", other))
    if not tokens:
        raise LibertyError("empty function")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", "")

    def take():
        nonlocal position
        if position == len(tokens):
            raise LibertyError(f"'{function}' ends early")
        position += 1
        return tokens[position - 1]

    def operand():
        kind, value = take()
        if (kind, value) == ("op", "!"):
            result = f"~{operand()}"
        elif (kind, value) == ("op", "("):
            result = expression()
            if take() != ("op", ")"):
                raise LibertyError(f"'{function}': unbalanced parentheses")
        elif kind == "name":
            result = value
        else:
            raise LibertyError(f"'{function}': unexpected '{value}'")
        while peek() == ("op", "'"):
            take()
            result = f"~{result}"
        return result

    # AND binds tighter than OR. XOR is refused, because Liberty readers
    # disagree on its precedence and the kit writes it as a sum of products.
    def product():
        factors = [operand()]
        while True:
            kind, value = peek()
            if kind == "op" and value in ("*", "&"):
                take()
            elif not (kind == "name" or (kind, value) in (("op", "!"), ("op", "("))):
                break
            factors.append(operand())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def expression():
        terms = [product()]
        while peek()[0] == "op" and peek()[1] in ("+", "|"):
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    result = expression()
    if position != len(tokens):
        raise LibertyError(f"'{function}': '{peek()[1]}' not read")
    return result


# ------------------------------------------------------------------------------
# Modules
# ------------------------------------------------------------------------------

def clock_gate(name, cell, signals, lines):
    """Body of an integrated clock gate that latches its enable while the clock is low."""
    if cell["gate"] != "latch_posedge_precontrol" or cell["registers"]:
        raise LibertyError(f"{name}: clock gate of kind {cell['gate']}")
    role = {}
    for pin, attributes in signals.items():
        for key in GATE_PINS:
            if attributes.get(key) == "true":
                role[key] = pin
    if len(role) != len(GATE_PINS):
        raise LibertyError(f"{name}: clock gate pins not all marked")
    enable, test, clock, out = (role[key] for key in GATE_PINS)
    lines += ["  reg enable_latched;",
              f"  always_latch if (!{clock}) enable_latched = {enable} | {test};",
              f"  assign {out} = {clock} & enable_latched;"]


def registers(name, cell, inputs, lines):
    """State of the flip-flops and latches of a cell; returns the state names."""
    names = set()
    for register in cell["registers"]:
        if register["kind"] not in ("ff", "latch") or len(register["names"]) != 2:
            raise LibertyError(f"{name}: {register['kind']} groups are not modelled")
        unsupported = UNSUPPORTED & set(register)
        if unsupported:
            raise LibertyError(f"{name}: {', '.join(sorted(unsupported))} not modelled")
        state, complement = register["names"]
        lines += [f"  reg {state};", f"  wire {complement} = ~{state};"]
        if register["kind"] == "ff":
            clock = register.get("clocked_on", "")
            if clock.lstrip("!") not in inputs:
                raise LibertyError(f"{name}: clocked_on '{clock}' is not one input")
            edge = "negedge" if clock.startswith("!") else "posedge"
            next_state = translate(register.get("next_state", ""), inputs)
            lines.append(f"  always @({edge} {clock.lstrip('!')}) {state} <= {next_state};")
        else:
            enable = translate(register.get("enable", ""), inputs)
            data = translate(register.get("data_in", ""), inputs)
            lines.append(f"  always_latch if ({enable}) {state} = {data};")
        names |= {state, complement}
    return names


def module(name, cell):
    """Verilog module of one cell."""
    signals = {pin: attributes for pin, attributes in cell["pins"].items()
               if attributes.get("direction") in ("input", "output")}
    inputs = sorted(pin for pin, attributes in signals.items() if attributes["direction"] == "input")
    outputs = sorted(pin for pin, attributes in signals.items() if attributes["direction"] == "output")
    if not outputs:
        raise LibertyError(f"{name}: no output pin")
    lines = [f"module {name} ({', '.join(inputs + outputs)});"]
    if inputs:
        lines.append(f"  input {', '.join(inputs)};")
    lines.append(f"  output {', '.join(outputs)};")

    if cell["gate"] is not None:
        clock_gate(name, cell, signals, lines)
    else:
        names = set(inputs) | registers(name, cell, set(inputs), lines)
        for pin in outputs:
            function = signals[pin].get("function")
            if function is None:
                raise LibertyError(f"{name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {translate(function, names)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write Verilog models of the cells that netlists use.")
    parser.add_argument("--netlist", action="append", required=True, help="flat netlist whose cells are modelled")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file, .lib or .lib.gz")
    parser.add_argument("--model", action="append", default=[], help="own model file whose modules are kept")
    parser.add_argument("--output", required=True, help="Verilog file to write")
    args = parser.parse_args()

    try:
        masters = set()
        for path in args.netlist:
            masters |= {master for master, _ in read_verilog(path)}
        kept = set()
        for path in args.model:
            with open(path) as text:
                kept |= set(MODULE.findall(text.read()))
        wanted = {master for master in masters if not MACRO.match(master) and master not in kept}

        cells = {}
        for path in args.liberty:
            read_liberty(path, wanted, cells)

        modules = []
        empty = 0
        for name in sorted(wanted):
            if name in cells:
                modules.append(module(name, cells[name]))
            elif PHYSICAL.match(name):
                modules.append(f"module {name} ();\nendmodule")
                empty += 1
            else:
                raise LibertyError(f"{name} is in no Liberty file given")
    except (OSError, NetlistError, LibertyError) as error:
        print(f"liberty_models: {error}", file=sys.stderr)
        return 2

    with open(args.output, "w") as out:
        out.write("// Written by scripts/liberty_models.py from the kit's Liberty files\n\n")
        out.write("\n\n".join(modules) + "\n")
    print(f"liberty_models: {len(modules)} modules written, {empty} of them without pins; "
          f"{len(kept & masters)} cells left to the model files given")
    return 0


if __name__ == "__main__":
    sys.exit(main())
