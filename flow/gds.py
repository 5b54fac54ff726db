# ==============================================================================
# gds.py: GDS of the routed design with the cell layouts merged
# ==============================================================================

import glob
import os
import re
import sys

import klayout.db as db

WITHDRAWN = {"fakeram7_256x256"}

# The kit ships no layout for its memory macros. They stay empty cells in the
# GDS, as black boxes whose pins the DEF gives.
BLACK_BOXES = re.compile(r"^fake(ram|regfile).*")


def main(def_path, gds_path):
    platform = os.environ["PLATFORM_DIR"]
    flavours = os.environ.get("VT_FLAVOURS", "L R SL").split()

    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options

    # LEF paths are given in full. Taken from the technology file, they would
    # count from the DEF's folder, and a miss drops the vias with a warning.
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in flavours]
    lefs += [path for path in sorted(glob.glob(os.path.join(platform, "lef", "fake*.lef")))
             if os.path.splitext(os.path.basename(path))[0] not in WITHDRAWN]
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_path, options)
    design = layout.top_cell().name

    for vt in flavours:
        layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

    # Only the design's own tree is written, without cells that the libraries
    # bring along unused.
    merged = db.Layout()
    merged.dbu = layout.dbu
    top = merged.create_cell(design)
    top.copy_tree(layout.cell(design))

    empty = []
    for cell in merged.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name in WITHDRAWN:
            sys.exit(f"gds: withdrawn macro {cell.name} in the layout")
        if cell.is_empty() and not BLACK_BOXES.match(cell.name):
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds: no layout for {len(empty)} cells, such as {', '.join(sorted(empty)[:5])}")

    merged.write(gds_path)
    print(f"gds: {gds_path}, {merged.cells()} cells, top {design}")


if __name__ == "__main__":
    main(*sys.argv[1:3])
