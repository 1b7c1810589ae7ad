import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

# Routing layers of the picture, with their colours. Rails, the top supply straps and the
# cells' inner layers would hide the routing.
SHOWN = {
    (20, 0): 0x2850a0,
    (30, 0): 0x2f9a4a,
    (40, 0): 0xc08a20,
    (50, 0): 0xb03030,
    (60, 0): 0x8a48b0,
    (70, 0): 0x20a8a8,
}
OUTLINE = 0xffffff


def macro_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        name = None
        with open(lef) as lines:
            for line in lines:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros that have no layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--max-bytes", type=int, default=300_000)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.gds, False)
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell

    # Macros without a layout are drawn as their outlines, in the view's copy alone.
    sizes = macro_sizes(args.lef)
    outline = layout.layer(db.LayerInfo(10000, 0))
    for instance in top.each_inst():
        name = instance.cell.name
        if instance.cell.bbox().empty() and name in sizes:
            box = db.DBox(0, 0, *sizes[name]).transformed(instance.dcplx_trans)
            top.shapes(outline).insert(box)

    view.clear_layers()
    for (number, datatype), colour in SHOWN.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/{datatype}@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 3
        view.insert_layer(view.end_layers(), node)
    node = lay.LayerPropertiesNode()
    node.source = "10000/0@1"
    node.frame_color = OUTLINE
    node.fill_color = OUTLINE
    node.dither_pattern = 1
    node.width = 2
    view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()

    box = view.cellview(0).cell.dbbox()
    height = max(1, int(args.width * box.height() / box.width()))
    view.save_image(args.out, args.width, height)

    size = os.path.getsize(args.out)
    print(f"layout_picture: wrote {args.out}, {args.width} x {height} pixels, {size} bytes")
    if size > args.max_bytes:
        print(f"layout_picture: {args.out} is over {args.max_bytes} bytes", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
