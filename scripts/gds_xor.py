#!/usr/bin/env python3
# ==============================================================================
# gds_xor.py: XOR of two GDS outside the allowed layers
# ==============================================================================

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as xml

import klayout.db as db

ALLOWED = [f"M{index}" for index in range(1, 8)] + [f"V{index}" for index in range(1, 7)]


class XorError(Exception):
    pass


# ------------------------------------------------------------------------------
# Layer tables of the kit
# ------------------------------------------------------------------------------

def read_layer_tables(platform):
    """Layer names by (layer, datatype) and (layer, datatype) sets by name,
    from the .lyp and the technology's LEF/DEF layer map."""
    labels = {}
    numbers = {}

    def enter(pair, name, label):
        labels.setdefault(pair, label)
        numbers.setdefault(name.upper(), set()).add(pair)

    properties = os.path.join(platform, "KLayout", "asap7.lyp")
    technology = os.path.join(platform, "KLayout", "asap7.lyt")
    for path in (properties, technology):
        if not os.path.isfile(path):
            raise XorError(f"layer table {path} not found")

    try:
        root = xml.parse(properties).getroot()
    except xml.ParseError as error:
        raise XorError(f"{properties} unreadable: {error}")
    for entry in root.iter("properties"):
        source = re.match(r"^\s*(\d+)/(\d+)(@\d+)?\s*$", entry.findtext("source") or "")
        words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").split()
        if source and words:
            enter((int(source.group(1)), int(source.group(2))), words[0], " ".join(words))
    if not labels:
        raise XorError(f"{properties} names no layer")

    try:
        root = xml.parse(technology).getroot()
    except xml.ParseError as error:
        raise XorError(f"{technology} unreadable: {error}")
    mapping = root.findtext("reader-options/lefdef/layer-map") or ""
    entries = re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", mapping)
    if not entries:
        raise XorError(f"{technology} holds no LEF/DEF layer map")
    for name, layer, datatype in entries:
        enter((int(layer), int(datatype)), name.split(".")[0], name)

    return labels, numbers


def resolve_allowed(names, numbers):
    allowed = set()
    for name in names:
        pairs = numbers.get(name.upper())
        if not pairs:
            raise XorError(f"allowed layer {name} is in neither the layer map nor the .lyp")
        layers = sorted({layer for layer, _ in pairs})
        if len(layers) > 1:
            raise XorError(f"allowed layer {name} has several numbers in the kit: {layers}")
        allowed |= pairs
    return allowed


# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------

def read_layout(path):
    if not os.path.isfile(path):
        raise XorError(f"{path} not found")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise XorError(f"{path} unreadable: {error}")
    return layout


def top_cell(layout, path, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise XorError(f"{path} has no cell {name}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        raise XorError(f"{path} has {len(tops)} top cells, give --top")
    return tops[0]


def layer_pairs(layout, path):
    pairs = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0 or info.datatype < 0:
            raise XorError(f"{path} has layer {info} without a GDS number")
        pairs[(info.layer, info.datatype)] = index
    return pairs


def layer_shapes(layout, top, pairs, pair, store):
    """Polygons and texts of one layer under the top cell, kept hierarchical in
    the deep store."""
    index = pairs.get(pair)
    if index is None:
        return db.Region(), db.Texts()
    polygons = db.Region(top.begin_shapes_rec(index), store)
    texts = db.Texts(top.begin_shapes_rec(index), store)
    return polygons, texts


def text_strings(layout, top, pairs, pair):
    index = pairs.get(pair)
    strings = set()
    if index is None:
        return strings
    for cell_index in top.called_cells() + [top.cell_index()]:
        for shape in layout.cell(cell_index).shapes(index).each(db.Shapes.STexts):
            strings.add(shape.text_string)
    return strings


def layers(count):
    return f"{count} layer" if count == 1 else f"{count} layers"


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="XOR two GDS on every layer except the allowed ones.")
    parser.add_argument("--base", required=True, help="released GDS")
    parser.add_argument("--revised", required=True, help="revised GDS")
    parser.add_argument("--top", help="top cell, the same name in both")
    parser.add_argument("--allow", nargs="+", default=ALLOWED, metavar="LAYER",
                        help="kit layer names that may change (default M1 to M7, V1 to V6)")
    parser.add_argument("--threads", type=int, default=4, help="threads of the deep shape store")
    args = parser.parse_args()
    start = time.time()

    # Kit tables and allowed layers
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise XorError("FLOW_HOME is not set, so the kit's layer tables cannot be found")
    labels, numbers = read_layer_tables(os.path.join(flow_home, "platforms", "asap7"))
    allowed = resolve_allowed(args.allow, numbers)

    # Layouts and top cells
    base = read_layout(args.base)
    revised = read_layout(args.revised)
    if base.dbu != revised.dbu:
        raise XorError(f"database units differ: {base.dbu} and {revised.dbu} um")
    base_top = top_cell(base, args.base, args.top)
    revised_top = top_cell(revised, args.revised, args.top)
    if base_top.name != revised_top.name:
        raise XorError(f"top cells differ: {base_top.name} and {revised_top.name}")
    print(f"gds_xor: top {base_top.name}, base {args.base}, revised {args.revised}")

    failures = []

    # Outline
    base_box = base_top.dbbox()
    revised_box = revised_top.dbbox()
    outline_same = base_box == revised_box
    print(f"outline  base {base_box}  revised {revised_box}  {'pass' if outline_same else 'FAIL'}")
    if not outline_same:
        failures.append("outline differs")

    # XOR layer by layer
    base_pairs = layer_pairs(base, args.base)
    revised_pairs = layer_pairs(revised, args.revised)
    store = db.DeepShapeStore()
    store.threads = args.threads

    header = f"{'layer':<16} {'number':>7} {'base':>9} {'revised':>9} {'xor':>7} {'area um2':>10} {'texts':>6}  result"
    print()
    print(header)
    print("-" * len(header))

    skipped = []
    different = []
    unknown = []
    compared = 0
    for pair in sorted(set(base_pairs) | set(revised_pairs)):
        label = labels.get(pair, "")
        number = f"{pair[0]}/{pair[1]}"
        if pair in allowed:
            skipped.append(f"{label} {number}")
            continue

        base_polygons, base_texts = layer_shapes(base, base_top, base_pairs, pair, store)
        revised_polygons, revised_texts = layer_shapes(revised, revised_top, revised_pairs, pair, store)
        difference = base_polygons ^ revised_polygons

        # Texts are compared as 2-dbu squares, one string at a time, so that a
        # label changed in place is caught as well as one moved.
        text_difference = 0
        strings = text_strings(base, base_top, base_pairs, pair) | text_strings(revised, revised_top, revised_pairs, pair)
        for string in sorted(strings):
            marks = base_texts.with_text(string, False).polygons(1) ^ revised_texts.with_text(string, False).polygons(1)
            text_difference += marks.count()

        base_count = base_polygons.count() + base_texts.count()
        revised_count = revised_polygons.count() + revised_texts.count()
        area = difference.area() * base.dbu * base.dbu
        result = "pass"
        if not label:
            result = "FAIL"
            unknown.append(number)
        if not difference.is_empty() or text_difference:
            result = "FAIL"
            different.append(f"{label} {number}" if label else number)
        compared += 1
        print(f"{label or 'unnamed':<16} {number:>7} {base_count:>9} {revised_count:>9} {difference.count():>7} "
              f"{area:>10.4f} {text_difference:>6}  {result}")

    print()
    print(f"skipped as allowed: {', '.join(skipped) if skipped else 'none'}")
    print(f"time: {time.time() - start:.1f} s")

    # Verdict
    if unknown:
        failures.append(f"{layers(len(unknown))} in neither kit table: {', '.join(unknown)}")
    if different:
        verb = "differs" if len(different) == 1 else "differ"
        failures.append(f"{layers(len(different))} {verb}: {', '.join(different)}")
    if compared == 0:
        failures.append("no layer outside the allowed ones to compare")
    if failures:
        print(f"gds_xor: FAIL ({', '.join(failures)})")
        return 1
    print(f"gds_xor: PASS ({layers(compared)} equal)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except XorError as error:
        print(f"gds_xor: FAIL ({error})")
        sys.exit(1)
    except Exception as error:
        print(f"gds_xor: FAIL (error {type(error).__name__}: {error})")
        sys.exit(2)
