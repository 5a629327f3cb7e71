#!/usr/bin/env python3
# ----------------------------------------------------------------------
# merge_gds.py    Routed DEF and cell layouts into one GDS
# ----------------------------------------------------------------------

import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--black-box", nargs="*", default=[], help="cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = kdb.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options

    # Absolute LEF paths, since the technology's own count from the DEF
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = True

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

    # LEF views of the cells give way to their layouts. Vias that the DEF
    # brings keep their geometry.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    # Only what the top instantiates is kept
    merged = kdb.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty())
    unknown = [name for name in empty if name not in args.black_box]
    for name in empty:
        print(f"merge_gds: {name} has no layout" + ("" if name in unknown else ", kept as a black box"))
    if unknown:
        sys.exit(f"merge_gds: {len(unknown)} cells without layout")

    merged.write(args.out)
    print(f"merge_gds: {args.out}, {sum(1 for _ in merged.each_cell())} cells")


if __name__ == "__main__":
    main()
