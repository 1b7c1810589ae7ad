#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

# TARGETS OF THE SPECIFICATION
UTILIZATION = 53.0          # percent, cells with scan and macros over the core
UTILIZATION_TOLERANCE = 0.5
ASPECT = 2.5                # die width over height
ASPECT_TOLERANCE = 0.01
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SCAN_CHAINS = 8
MACRO = "fakeregfile_128x64"
MACRO_PAIRS = 4


def plain(name):
    return name.replace("\\", "")


def bus_bits(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def expected_pins():
    south = []
    for lane in range(8):
        data = bus_bits(f"lane_data{lane}", 16)
        south += data[:8] + [f"lane_clk{lane}", f"lane_valid{lane}"] + data[8:]
    south += ["hist_valid", "hist_ready"] + bus_bits("hist_data", 64)
    west = [f"lane_rst_n{lane}" for lane in range(8)]
    west += ["scan_clk", "test_mode", "scan_en"] + bus_bits("scan_in", 8) + bus_bits("scan_out", 8)
    return south, ["core_clk", "core_rst_n"], ["dsp_clk", "dsp_rst_n"], west


# READERS
def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set\s+(\w+)\s+(\{[^}]*\}|\S+)", line.strip())
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef(paths):
    cells = {}
    name = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"class": "", "size": (0.0, 0.0), "pins": {}, "pin_rects": []}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    cells[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin:
                    cells[name]["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    cells[name]["pins"][pin]["use"] = words[1]
                elif words[0] == "RECT" and pin and cells[name]["pins"][pin]["use"] == "SIGNAL":
                    cells[name]["pin_rects"].append(tuple(float(value) for value in words[1:5]))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return cells


def read_def(path):
    layout = {"components": {}, "pins": {}, "nets": {}, "rows": [], "tracks": {}, "tracks_x": {}, "wire_layers": set()}
    with open(path) as handle:
        tokens = handle.read().split()
    position = 0
    section = None
    while position < len(tokens):
        token = tokens[position]
        if section is None:
            if token == "UNITS":
                layout["dbu"] = int(tokens[position + 3])
            elif token == "DIEAREA":
                values = [int(value) for value in tokens[position + 1:position + 9] if value not in ("(", ")")]
                layout["die"] = values[:4]
            elif token == "ROW":
                x, y = int(tokens[position + 3]), int(tokens[position + 4])
                count, step = int(tokens[position + 7]), int(tokens[position + 11])
                layout["rows"].append((x, y, x + count * step))
            elif token == "TRACKS":
                start, count, step, layer = tokens[position + 2], tokens[position + 4], tokens[position + 6], tokens[position + 8]
                axis = "tracks" if tokens[position + 1] == "Y" else "tracks_x"
                layout[axis][layer] = (int(start), int(count), int(step))
            elif token in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = token
                position = tokens.index(";", position)
        elif token == "END" and tokens[position + 1] == section:
            section = None
            position += 1
        elif token == "-":
            end = tokens.index(";", position)
            statement = tokens[position + 1:end]
            if section == "COMPONENTS":
                add_component(layout, statement)
            elif section == "PINS":
                add_pin(layout, statement)
            elif section == "NETS":
                add_net(layout, statement)
            position = end
        position += 1
    return layout


def add_component(layout, statement):
    name, master = statement[0], statement[1]
    component = {"master": master, "status": None}
    for index, word in enumerate(statement):
        if word in ("PLACED", "FIXED", "FIRM", "COVER"):
            component["status"] = word
            component["x"], component["y"] = int(statement[index + 2]), int(statement[index + 3])
            component["orient"] = statement[index + 5]
    layout["components"][plain(name)] = component


def add_pin(layout, statement):
    pin = {"name": plain(statement[0]), "layer": None, "use": "SIGNAL"}
    for index, word in enumerate(statement):
        if word == "LAYER":
            pin["layer"] = statement[index + 1]
        elif word == "USE":
            pin["use"] = statement[index + 1]
        elif word in ("PLACED", "FIXED", "COVER"):
            pin["x"], pin["y"] = int(statement[index + 2]), int(statement[index + 3])
    layout["pins"][pin["name"]] = pin


def add_net(layout, statement):
    connections = []
    index = 1
    while index < len(statement) and statement[index] == "(":
        connections.append((plain(statement[index + 1]), plain(statement[index + 2])))
        index += 4
    layout["nets"][plain(statement[0])] = connections
    for index, word in enumerate(statement):
        if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(statement):
            layout["wire_layers"].add(statement[index + 1])


# GEOMETRY
def size_of(component, cells):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return width, height


def box_of(component, cells, dbu):
    width, height = size_of(component, cells)
    x, y = component["x"] / dbu, component["y"] / dbu
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and \
        first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


def pin_edge(orient, cell):
    """Edge of an upright macro that holds its signal pins, after its orientation."""
    width = cell["size"][0]
    xs = [(rect[0] + rect[2]) / 2 for rect in cell["pin_rects"]]
    west = all(x < width / 2 for x in xs)
    east = all(x > width / 2 for x in xs)
    if not (west or east):
        return None
    flipped = orient in ("FN", "S")
    return "west" if west != flipped else "east"


# CHECKS
class Checker:
    SHOWN = 5

    def __init__(self):
        self.failures = []
        self.counts = defaultdict(int)

    def expect(self, condition, message, kind=None):
        """Records a failure; of one kind only the first few are listed, then their count."""
        if not condition:
            kind = kind or message
            self.counts[kind] += 1
            if self.counts[kind] <= self.SHOWN:
                self.failures.append(message)
        return condition

    def report(self):
        for failure in self.failures:
            print(f"FAIL {failure}")
        for kind, count in self.counts.items():
            if count > self.SHOWN:
                print(f"FAIL ... {count} failures in all of the kind: {kind}")


def check_settings(check, settings):
    check.expect(float(settings.get("utilization", 0)) == UTILIZATION,
                 f"flow setting utilization {settings.get('utilization')} is not {UTILIZATION}")
    check.expect(float(settings.get("aspect_ratio", 0)) == ASPECT,
                 f"flow setting aspect_ratio {settings.get('aspect_ratio')} is not {ASPECT}")
    check.expect(int(settings.get("scan_chains", 0)) == SCAN_CHAINS,
                 f"flow setting scan_chains {settings.get('scan_chains')} is not {SCAN_CHAINS}")
    layers = settings.get("signal_layers", "").split()
    check.expect(len(layers) == 2 and all(layer in SIGNAL_LAYERS for layer in layers),
                 f"flow setting signal_layers {layers} leaves M1 to M7")


def core_box(layout, settings):
    dbu = layout["dbu"]
    rows = layout["rows"]
    return (min(row[0] for row in rows) / dbu, min(row[1] for row in rows) / dbu,
            max(row[2] for row in rows) / dbu, max(row[1] for row in rows) / dbu + float(settings["row_height"]))


def check_outline(check, layout, start, cells, settings):
    dbu = layout["dbu"]
    x0, y0, x1, y1 = (value / dbu for value in layout["die"])
    aspect = (x1 - x0) / (y1 - y0)
    check.expect(abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
                 f"die {x1 - x0:.2f} x {y1 - y0:.2f} um is {aspect:.3f}:1, not {ASPECT}:1")

    core = core_box(start, settings)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in start["components"].values():
        cell = cells.get(component["master"])
        if cell is None or cell["class"] in ("CORE WELLTAP", "CORE SPACER"):
            continue
        used += cell["size"][0] * cell["size"][1]
    utilization = 100.0 * used / core_area
    check.expect(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"starting utilization {utilization:.2f}% is not {UTILIZATION}%")
    print(f"outline: die {x1 - x0:.3f} x {y1 - y0:.3f} um ({aspect:.3f}:1), "
          f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, starting utilization {utilization:.2f}%")


def check_pins(check, layout, settings):
    dbu = layout["dbu"]
    die = [value / dbu for value in layout["die"]]
    sides = defaultdict(list)
    for pin in layout["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not check.expect("x" in pin, f"pin {pin['name']} is not placed"):
            continue
        x, y = pin["x"] / dbu, pin["y"] / dbu
        distances = {"south": y - die[1], "north": die[3] - y, "west": x - die[0], "east": die[2] - x}
        side = min(distances, key=distances.get)
        sides[side].append((x, y, pin["name"]))
        check.expect(pin["layer"] in SIGNAL_LAYERS, f"pin {pin['name']} is on {pin['layer']}, above M7")

    south, north, east, west = expected_pins()
    placed_south = [name for _, _, name in sorted(sides["south"])]
    if placed_south != south:
        wrong = next((index for index, pair in enumerate(zip(placed_south, south)) if pair[0] != pair[1]),
                     min(len(placed_south), len(south)))
        check.expect(False, f"south pins break the frozen order at position {wrong}: "
                            f"{placed_south[wrong:wrong + 3]} where {south[wrong:wrong + 3]} belong")
    width, height = die[2] - die[0], die[3] - die[1]
    for side, names in (("north", north), ("east", east), ("west", west)):
        placed = {name for _, _, name in sides[side]}
        check.expect(placed == set(names), f"{side} pins are {sorted(placed)}, not {sorted(names)}")
    for x, _, name in sides["north"]:
        check.expect(abs(x - (die[0] + width / 2)) <= width / 10, f"pin {name} is off the north centre")
    for _, y, name in sides["east"]:
        check.expect(y - die[1] <= height / 4, f"pin {name} is off the south end of the east edge")


def check_macros(check, layout, cells, settings):
    dbu = layout["dbu"]
    core = core_box(layout, settings)
    site, row = float(settings["site_width"]), float(settings["row_height"])
    side_halo, end_halo = float(settings["macro_side_halo"]), float(settings["macro_end_halo"])
    macros = {name: component for name, component in layout["components"].items()
              if component["master"] == MACRO}
    check.expect(len(macros) == 3 * MACRO_PAIRS, f"{len(macros)} macros, not {3 * MACRO_PAIRS}")

    tiles = defaultdict(dict)
    for name, component in macros.items():
        bank = re.search(r"bank(?:\[|_)(\d+)", name)
        pair = re.search(r"(?:pair|count)(?:\[|_)(\d+)", name)
        if bank:
            tiles[int(bank.group(1)) // 2][f"bank{int(bank.group(1)) % 2}"] = name
        elif check.expect(pair is not None, f"macro {name} is neither a bank nor a count macro"):
            tiles[int(pair.group(1))]["count"] = name

    tracks = layout["tracks"].get(settings["macro_pin_layer"])
    order = []
    for name, component in macros.items():
        box = box_of(component, cells, dbu)
        width, height = box[2] - box[0], box[3] - box[1]
        check.expect(component["status"] in ("FIXED", "FIRM"), f"macro {name} is not fixed")
        check.expect(height > width, f"macro {name} is turned, {component['orient']}")
        check.expect(box[0] >= core[0] - 1e-6 and box[2] <= core[2] + 1e-6 and box[1] >= core[1] - 1e-6
                     and box[3] <= core[3] + 1e-6, f"macro {name} leaves the core")
        check.expect(core[3] - box[3] < float(settings["macro_grid"]), f"macro {name} is not at the north edge")
        off_site = abs((box[0] - core[0]) / site - round((box[0] - core[0]) / site)) > 1e-6
        off_row = abs((box[1] - core[1]) / row - round((box[1] - core[1]) / row)) > 1e-6
        check.expect(not (off_site or off_row), f"macro {name} is off the placement grid")
        if check.expect(tracks is not None, f"no {settings['macro_pin_layer']} tracks"):
            start, _, step = tracks
            cell = cells[MACRO]
            flipped_y = component["orient"] in ("S", "FS")
            centres = [(rect[1] + rect[3]) / 2 for rect in cell["pin_rects"]]
            off_track = [centre for centre in centres
                         if (component["y"] + round((cell["size"][1] - centre if flipped_y else centre) * dbu) - start) % step]
            check.expect(not off_track, f"macro {name} has {len(off_track)} pins off the {settings['macro_pin_layer']} tracks")
        # A track of the layer above the pins must not cross their column, or the router
        # lands vias on the pins that reach the supply bars beside them.
        access = layout["tracks_x"].get(settings.get("macro_access_layer", ""))
        if check.expect(access is not None, f"no vertical {settings.get('macro_access_layer')} tracks"):
            start, count, step = access
            cell = cells[MACRO]
            left = min(rect[0] for rect in cell["pin_rects"])
            right = max(rect[2] for rect in cell["pin_rects"])
            if component["orient"] in ("FN", "S"):
                left, right = cell["size"][0] - right, cell["size"][0] - left
            column = (component["x"] + round(left * dbu), component["x"] + round(right * dbu))
            first = -(-(column[0] + 1 - start) // step)
            crossing = start + first * step
            check.expect(not (first < count and crossing < column[1]),
                         f"macro {name} has a {settings.get('macro_access_layer')} track at x {crossing / dbu:.3f} um "
                         f"across its pin column")
        for other_name, other in macros.items():
            if other_name < name:
                check.expect(not overlaps(box, box_of(other, cells, dbu)), f"macros {name} and {other_name} overlap")
        order.append((box[0], name))

    # Tiles run west to east; each holds bank 2p, bank 2p+1 and count macro p in that order,
    # within its own quarter, with the banks' pins facing each other and the count macro's
    # pins facing its own channel.
    expected_order = []
    quarter = (core[2] - core[0]) / MACRO_PAIRS
    for pair in range(MACRO_PAIRS):
        tile = tiles.get(pair, {})
        if check.expect(set(tile) == {"bank0", "bank1", "count"}, f"tile {pair} is incomplete: {sorted(tile)}"):
            expected_order += [tile["bank0"], tile["bank1"], tile["count"]]
        for role, facing in (("bank0", "east"), ("bank1", "west"), ("count", "east")):
            if role not in tile:
                continue
            component = macros[tile[role]]
            edge = pin_edge(component["orient"], cells[MACRO])
            check.expect(edge == facing, f"macro {tile[role]} has its pins to the {edge}, not the {facing}")
            box = box_of(component, cells, dbu)
            check.expect(core[0] + pair * quarter - 1e-6 <= box[0] and box[2] <= core[0] + (pair + 1) * quarter + 1e-6,
                         f"macro {tile[role]} is outside the quarter of tile {pair}")
    if len(expected_order) == len(order) == 3 * MACRO_PAIRS:
        check.expect([name for _, name in sorted(order)] == expected_order, "macros are out of tile order")

    # Keep-outs: no cell in a macro's halo.
    keep_outs = []
    for name, component in macros.items():
        box = box_of(component, cells, dbu)
        keep_outs.append((name, (box[0] - side_halo, box[1] - end_halo, box[2] + side_halo, box[3] + end_halo)))
    intruders = 0
    for name, component in layout["components"].items():
        if component["master"] == MACRO or component.get("x") is None:
            continue
        box = box_of(component, cells, dbu)
        for macro, keep_out in keep_outs:
            if overlaps(box, keep_out):
                intruders += 1
                if intruders <= 5:
                    check.expect(False, f"cell {name} lies in the keep-out of {macro}")
    check.expect(intruders <= 5, f"{intruders} cells lie in macro keep-outs in all")


def repeaters(components):
    """Buffers and inverters that repair may put into scan paths, by their input and output."""
    result = {}
    for name, component in components.items():
        match = re.match(r"(BUF|HB\d|INV)", component["master"])
        if match:
            result[name] = match.group(1) == "INV"
    return result


def check_scan(check, layout, cells, settings):
    prefix = settings.get("spare_prefix")
    components = layout["components"]
    if check.expect(prefix, "flow setting spare_prefix is missing or empty"):
        components = {name: component for name, component in components.items() if not name.startswith(prefix)}
        print(f"scan: left out {len(layout['components']) - len(components)} spare instances (prefix {prefix})")
    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDF")}
    plain_flops = [name for name, component in components.items() if component["master"].startswith("DFF")]
    check.expect(not plain_flops, f"{len(plain_flops)} flops are not scan flops, first {plain_flops[:1]}")

    pin_net = {}
    for net, connections in layout["nets"].items():
        for owner, pin in connections:
            pin_net[(owner, pin)] = net
    inverting = repeaters(components)
    sync_first_stage = re.compile(settings["sync_first_stage"])
    driver_of = {}
    for net, connections in layout["nets"].items():
        for owner, pin in connections:
            if owner in components:
                direction = cells[components[owner]["master"]]["pins"].get(pin, {}).get("direction")
                if direction == "OUTPUT":
                    driver_of[net] = owner

    def falling(name):
        """A falling-edge cell, or one whose clock passes an odd number of inverters."""
        edge = components[name]["master"].startswith(("SDFL", "DFFL"))
        net = pin_net.get((name, "CLK"))
        while net is not None and driver_of.get(net) in inverting:
            driver = driver_of[net]
            edge ^= inverting[driver]
            net = pin_net.get((driver, "A"))
        return edge

    def loads_through_repeaters(net):
        """SI pins and ports reached from a net through buffers and inverters."""
        found = []
        pending = [net]
        while pending:
            for owner, pin in layout["nets"].get(pending.pop(), []):
                if owner == "PIN" or (pin == "SI" and owner in scan_flops):
                    found.append((owner, pin))
                elif owner in inverting and pin == "A":
                    pending.append(pin_net.get((owner, "Y")))
        return found

    chained = set()
    lengths = []
    falling_count = 0
    for chain in range(SCAN_CHAINS):
        scan_in = pin_net.get(("PIN", f"scan_in[{chain}]"))
        if not check.expect(scan_in is not None, f"scan_in[{chain}] is not connected"):
            continue
        loads = loads_through_repeaters(scan_in)
        order = []
        while ("PIN", f"scan_out[{chain}]") not in loads:
            next_flops = [owner for owner, pin in loads if pin == "SI"]
            if not check.expect(len(next_flops) == 1,
                                f"chain {chain} splits or stops after {len(order)} flops", "chain broken"):
                break
            if not check.expect(next_flops[0] not in chained, f"chain {chain} meets {next_flops[0]} again"):
                break
            order.append(next_flops[0])
            chained.add(next_flops[0])
            loads = loads_through_repeaters(pin_net.get((next_flops[0], "QN")))
        lengths.append(len(order))
        edges = [0 if falling(name) else 1 for name in order]
        check.expect(edges == sorted(edges), f"chain {chain} has a falling-edge flop after a rising-edge one")
        falling_count += edges.count(0)
        if order:
            check.expect(not sync_first_stage.search(order[-1]),
                         f"chain {chain} ends on the synchronizer first stage {order[-1]}")
    missing = scan_flops - chained
    check.expect(not missing, f"{len(missing)} scan flops are in no chain, first {sorted(missing)[:1]}")
    if lengths and min(lengths) > 0:
        check.expect(max(lengths) - min(lengths) <= max(1, max(lengths) // 50),
                     f"chain lengths {lengths} are unbalanced")
    print(f"scan: {len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
          f"{falling_count} on the falling edge at their heads")

    # scan_en reaches every SE pin through a tree of buffers (or pairs of inverters), never
    # straight from the port.
    scan_enable = pin_net.get(("PIN", "scan_en"))
    for name in sorted(scan_flops):
        net = pin_net.get((name, "SE"))
        inversions = 0
        levels = 0
        while net is not None and net != scan_enable and levels < 32:
            driver = driver_of.get(net)
            if driver not in inverting:
                break
            inversions += inverting[driver]
            net = pin_net.get((driver, "A"))
            levels += 1
        check.expect(net == scan_enable and inversions % 2 == 0,
                     f"SE of {name} does not come from scan_en through buffers", "scan enable tree")
        check.expect(levels > 0, f"SE of {name} hangs on the scan_en port net itself", "scan enable unbuffered")


def check_layers(check, layout):
    above = sorted(layer for layer in layout["wire_layers"] if layer.startswith("M") and layer not in SIGNAL_LAYERS)
    check.expect(not above, f"signal wires on {above}")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed layout and the layout settings "
                                     "to the floorplan and scan targets.")
    parser.add_argument("placed", nargs="?", default="build/layout/3_place/saharsa_mpr.def",
                        help="DEF of the placed design")
    parser.add_argument("--start", default="build/layout/2_scan/saharsa_mpr.def",
                        help="DEF of the floorplan with scan flops, before placement")
    parser.add_argument("--settings", default="flow/settings.tcl", help="layout settings (Tcl)")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("PLATFORM_DIR") or
                        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"), "lef"))
    arguments = parser.parse_args()

    for path in (arguments.placed, arguments.start, arguments.settings):
        if not os.path.isfile(path):
            print(f"FAIL {path} is missing\nfloorplan check failed")
            return 1
    settings = read_settings(arguments.settings)
    lefs = [os.path.join(arguments.lef_dir, name) for name in sorted(os.listdir(arguments.lef_dir))
            if re.match(r"asap7sc7p5t_28_(R|L|SL)_1x_220121a\.lef$", name) or name == f"{MACRO}.lef"]
    cells = read_lef(lefs)
    layout = read_def(arguments.placed)
    start = layout if arguments.start == arguments.placed else read_def(arguments.start)

    check = Checker()
    for step in (lambda: check_settings(check, settings),
                 lambda: check_outline(check, layout, start, cells, settings),
                 lambda: check_pins(check, layout, settings),
                 lambda: check_macros(check, layout, cells, settings),
                 lambda: check_scan(check, layout, cells, settings),
                 lambda: check_layers(check, layout)):
        try:
            step()
        except (KeyError, ValueError, IndexError, ZeroDivisionError) as error:
            check.expect(False, f"check could not run: {type(error).__name__} {error}")

    check.report()
    print("floorplan check " + ("failed" if check.failures else "passed"))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
