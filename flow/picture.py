"""Layout picture."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

# Macro outlines go on a layer of their own, which the kit does not use.
MACRO_LAYER = db.LayerInfo(1000, 0)
COLOURS = {(60, 0): 0xC08000, (70, 0): 0x8040C0, (1000, 0): 0x3070E0}


def macro_sizes(lef_files):
    """Width and height of every macro that a LEF defines."""
    sizes = {}
    for file in lef_files:
        with open(file) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            if match := re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body):
                sizes[name] = (float(match[1]), float(match[2]))
    return sizes


def placed_macros(def_file, sizes):
    """Boxes, in microns, of the placed instances of those macros."""
    with open(def_file) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    boxes = []
    pattern = r"-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for master, x, y, orientation in re.findall(pattern, text):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / units, int(y) / units
        boxes.append(db.DBox(left, bottom, left + width, bottom + height))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()

    # Draw the macro outlines into the top cell
    boxes = placed_macros(args.def_file, macro_sizes(args.macro_lef))
    macro_layer = layout.layer(MACRO_LAYER)
    for box in boxes:
        top.shapes(macro_layer).insert(box)
    print(f"picture: {len(boxes)} macros")

    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    view.set_config("background-color", "#000000")
    view.max_hier()
    view.zoom_fit()

    # Show the wires on M6 and M7 under the macros
    view.clear_layers()
    for (layer, datatype), colour in COLOURS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/{datatype}@{index + 1}"
        properties.fill_color = properties.frame_color = colour
        properties.dither_pattern = 0 if layer == 1000 else 1
        view.insert_layer(view.end_layers(), properties)

    bbox = top.dbbox()
    height = round(args.width * bbox.height() / bbox.width())
    view.save_image(args.out, args.width, height)
    print(f"picture: wrote {args.out}, {args.width} x {height}")


if __name__ == "__main__":
    main()
