import argparse
import csv
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Registers are coloured by the unit that their names place them in. Gates lose their
# hierarchy in flat synthesis and are drawn in one dim colour beneath them.
UNITS = [
    ("lane capture and FIFO", r"g_lane\[\d\]\.u_lane\.u_(capture|fifo|reader|lane_reset_sync)\.", 0xe8902a),
    ("matchers", r"g_lane\[\d\]\.u_lane\.u_matcher\.", 0xd8c840),
    ("window table", r"u_window_table\.", 0x9ad04a),
    ("crossbar", r"u_crossbar\.", 0x3cc8d8),
    ("histogram banks and counts", r"g_(bank|pair)\[\d\]\.", 0x4a8ae8),
    ("tracker", r"u_tracker\.", 0xc860d0),
    ("output FIFO and port", r"u_(out_fifo|hist_port|dsp_reset_sync)\.", 0xe85050),
]
OTHER_REGISTER = 0xa0a0a8
GATE = 0x343848
MACRO = 0x6878a0
MACRO_EDGE = 0xe0e4f0
FENCE = 0xffffff
CLOCK = 0xb8bcc8
MARK = 0x00ff80
MARK_NEW = 0xff40c0
MARK_USED = 0xffe000
HIDDEN = re.compile(r"(FILLER|TAPCELL|DECAP)")


def read_lef_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Components, fences and clock connections of a DEF, skipping the wiring."""
    units = 1000.0
    components = {}
    fences = []
    clock_nets = []
    section = None
    net = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
                elif words[0] in ("COMPONENTS", "REGIONS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED"):
                        components[words[1].replace("\\", "")] = (
                            words[2], int(words[index + 2]) / units, int(words[index + 3]) / units, words[index + 5])
            elif section == "REGIONS" and words[0] == "-":
                numbers = [int(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
                fences.append(numbers[:4])
            elif section == "NETS":
                if words[0] == "-":
                    net = {"pins": [], "clock": False, "open": True}
                    words = words[2:]
                if net is None:
                    continue
                for index, word in enumerate(words):
                    if word == "+":
                        net["open"] = False
                        if words[index + 1:index + 3] == ["USE", "CLOCK"]:
                            net["clock"] = True
                    elif word == "(" and net["open"] and index + 2 < len(words):
                        net["pins"].append((words[index + 1].replace("\\", ""), words[index + 2]))
                if words[-1] == ";":
                    if net["clock"]:
                        clock_nets.append(net["pins"])
                    net = None
    return die, components, fences, clock_nets


def footprint(component, sizes):
    master, x, y, orient = component
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def add_layer(view, layout, number, colour, frame=None, dither=0, width=1):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = colour
    node.frame_color = colour if frame is None else frame
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)
    return layout.layer(db.LayerInfo(number, 0))


def main():
    parser = argparse.ArgumentParser(description="Draws the placed units, macros and clock trunks of a layout.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of the cells and macros")
    parser.add_argument("--macro", default="fakeregfile_128x64")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--max-bytes", type=int, default=300_000)
    parser.add_argument("--mark", help="regular expression of cell names drawn with a ring, such as an ECO's cells; "
                        "cells whose names give the same first group, such as a spare island, share one ring")
    parser.add_argument("--mark-new", help="regular expression of cells drawn with a ring of another colour, "
                        "such as the spares that a release adds; grouped as --mark")
    parser.add_argument("--mark-used", help="spare table whose used cells (a net under drives) are drawn with a "
                        "ring of a third colour, one ring an island")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    die, components, fences, clock_nets = read_def(args.def_file)
    if not components or args.macro not in sizes:
        print(f"layout_picture: no components in {args.def_file} or no LEF of {args.macro}", file=sys.stderr)
        return 1

    view = lay.LayoutView()
    view.set_config("background-color", "#10121a")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.create_layout(True)
    layout = view.cellview(0).layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    view.select_cell(top.cell_index(), 0)

    # LAYERS, BOTTOM FIRST
    view.clear_layers()
    die_layer = add_layer(view, layout, 1, 0x1a1e2a, frame=0x5a6070)
    gate_layer = add_layer(view, layout, 2, GATE)
    other_layer = add_layer(view, layout, 3, OTHER_REGISTER)
    unit_layers = [add_layer(view, layout, 10 + index, colour) for index, (_, _, colour) in enumerate(UNITS)]
    macro_layer = add_layer(view, layout, 30, MACRO, frame=MACRO_EDGE, width=2)
    fence_layer = add_layer(view, layout, 31, FENCE, dither=1, width=1)
    clock_layer = add_layer(view, layout, 32, CLOCK)
    mark_layer = add_layer(view, layout, 33, MARK, frame=MARK, width=2)
    mark_new_layer = add_layer(view, layout, 34, MARK_NEW, frame=MARK_NEW, width=2)
    mark_used_layer = add_layer(view, layout, 35, MARK_USED, frame=MARK_USED, width=3)

    top.shapes(die_layer).insert(db.DBox(*die))
    patterns = [re.compile(pattern) for _, pattern, _ in UNITS]
    counts = [0] * len(UNITS)
    for name, component in components.items():
        master = component[0]
        if HIDDEN.match(master):
            continue
        box = footprint(component, sizes)
        if master == args.macro:
            top.shapes(macro_layer).insert(box)
            continue
        if not re.match(r"(SDF|DFF)", master):
            top.shapes(gate_layer).insert(box)
            continue
        for index, pattern in enumerate(patterns):
            if pattern.match(name):
                top.shapes(unit_layers[index]).insert(box)
                counts[index] += 1
                break
        else:
            top.shapes(other_layer).insert(box)
    # A marked cell is a few pixels wide, so a ring of 4 um around it shows where it stands.
    def mark_cells(pattern, layer, outer, inner):
        mark = re.compile(pattern)
        groups = {}
        marked = 0
        for name, component in components.items():
            match = mark.match(name)
            if match:
                key = match.group(1) if mark.groups else name
                box = footprint(component, sizes)
                groups[key] = groups[key] + box if key in groups else box
                marked += 1
        for box in groups.values():
            ring = db.Region(box.enlarged(outer, outer).to_itype(layout.dbu))
            ring -= db.Region(box.enlarged(inner, inner).to_itype(layout.dbu))
            top.shapes(layer).insert(ring)
        return marked, groups

    marked, groups = 0, {}
    marked_new, groups_new = 0, {}
    if args.mark:
        marked, groups = mark_cells(args.mark, mark_layer, 2.0, 1.4)
        if marked == 0:
            print(f"layout_picture: no cell matches {args.mark}", file=sys.stderr)
            return 1
    if args.mark_new:
        marked_new, groups_new = mark_cells(args.mark_new, mark_new_layer, 3.2, 2.4)
        if marked_new == 0:
            print(f"layout_picture: no cell matches {args.mark_new}", file=sys.stderr)
            return 1
    marked_used, groups_used = 0, {}
    if args.mark_used:
        with open(args.mark_used) as table:
            rows = csv.DictReader(line for line in table if not line.startswith("#"))
            used = [row["instance"] for row in rows if row.get("drives")]
        if not used:
            print(f"layout_picture: {args.mark_used} marks no spare as used", file=sys.stderr)
            return 1
        island = re.compile(r"^(\w+?_c\d+_r\d+|\w+?_(?:dsp|lane)_clk\d?)_")
        pattern = "^(" + "|".join(re.escape(name) for name in used) + ")$"
        missing = [name for name in used if name not in components]
        if missing:
            print(f"layout_picture: used spares not in the DEF: {' '.join(missing)}", file=sys.stderr)
            return 1
        for name in used:
            key = island.match(name).group(1) if island.match(name) else name
            box = footprint(components[name], sizes)
            groups_used[key] = groups_used[key] + box if key in groups_used else box
            marked_used += 1
        for box in groups_used.values():
            ring = db.Region(box.enlarged(4.6, 4.6).to_itype(layout.dbu))
            ring -= db.Region(box.enlarged(3.6, 3.6).to_itype(layout.dbu))
            top.shapes(mark_used_layer).insert(ring)
    for x0, y0, x1, y1 in fences:
        top.shapes(fence_layer).insert(db.DBox(x0, y0, x1, y1))

    # CLOCK TRUNKS
    # Flight lines from each clock mux or buffer to the buffers below it that drive buffers in
    # turn. Clock gates, leaf buffers and registers are left out.
    def centre(name):
        return footprint(components[name], sizes).center()

    def repeater(name):
        return re.match(r"(BUF|INV|HB)", components[name][0]) is not None

    links = []
    for pins in clock_nets:
        cells = [(name, pin) for name, pin in pins if name in components]
        drivers = [name for name, pin in cells if pin == "Y"]
        if drivers:
            links += [(drivers[0], name) for name, pin in cells if name != drivers[0] and repeater(name)]
    branching = {driver for driver, _ in links}
    trunks = 0
    for driver, load in links:
        if load in branching:
            top.shapes(clock_layer).insert(db.DPath([centre(driver), centre(load)], 0.2))
            trunks += 1

    view.max_hier()
    view.zoom_box(db.DBox(*die).enlarged(1.0, 1.0))
    height = max(1, int(args.width * (die[3] - die[1] + 2) / (die[2] - die[0] + 2)))
    view.save_image(args.out, args.width, height)

    for (label, _, colour), count in zip(UNITS, counts):
        print(f"layout_picture: {label}: {count} registers, #{colour:06x}")
    print(f"layout_picture: {trunks} clock flight lines")
    if args.mark:
        print(f"layout_picture: {marked} cells marked with {len(groups)} rings")
    if args.mark_new:
        print(f"layout_picture: {marked_new} cells marked with {len(groups_new)} rings of #{MARK_NEW:06x}")
    if args.mark_used:
        print(f"layout_picture: {marked_used} used spares marked with {len(groups_used)} rings of #{MARK_USED:06x}")
    size = os.path.getsize(args.out)
    print(f"layout_picture: wrote {args.out}, {args.width} x {height} pixels, {size} bytes")
    if size > args.max_bytes:
        print(f"layout_picture: {args.out} is over {args.max_bytes} bytes", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
