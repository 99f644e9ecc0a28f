"""GDS merge of the routed DEF with the cell layouts."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--empty", default="", help="prefix of masters that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Take the layer map from the technology, with the LEF paths given here
    # The technology's own LEF path counts from the DEF's folder, and a DEF streamed from
    # elsewhere would lose its vias with no more than a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layout_files = args.gds
    config.macro_resolution_mode = 0

    print(f"stream: reading {args.def_file}")
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: no top cell {args.top}")

    # Check that every placed master has its layout
    cell_layouts = db.Layout()
    for file in args.gds:
        cell_layouts.read(file)
    drawn = {cell.name for cell in cell_layouts.each_cell()}
    missing = set()
    for index in top.each_child_cell():
        name = layout.cell(index).name
        if name.startswith("VIA") or name in drawn:
            continue
        if args.empty and name.startswith(args.empty):
            print(f"stream: {name} has no layout, it stays an empty cell")
            continue
        missing.add(name)
    if missing:
        sys.exit(f"stream: no layout for {', '.join(sorted(missing))}")

    print(f"stream: {sum(1 for _ in top.each_inst())} instances in {args.top}")
    layout.write(args.out)
    print(f"stream: wrote {args.out}")


if __name__ == "__main__":
    main()
