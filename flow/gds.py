import argparse
import os
import re
import sys

import klayout.db as db

# the SRAM layouts hold empty placeholder cells of their bit-cell kit
PLACEHOLDER = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")


def main():
    parser = argparse.ArgumentParser(description="stream a routed DEF and merge the cell and macro layouts")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config

    # The technology file would look for LEF files beside the DEF, so every path is given in full.
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), "sg13g2.map")

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # cell views from the DEF are emptied and filled again from the kit's layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(layout.cell(args.top))

    missing = []
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index() or cell.name.startswith("VIA_"):
            continue
        if cell.is_empty() and not PLACEHOLDER.match(cell.name):
            missing.append(cell.name)
    if missing:
        sys.exit("gds: no layout for " + ", ".join(sorted(missing)))

    # no time stamps, so that one DEF always gives the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(args.out, options)
    print(f"gds: wrote {args.out} with {merged.cells()} cells")


if __name__ == "__main__":
    main()
