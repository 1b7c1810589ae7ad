#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

FUNC_CLOCKS = ["core_clk", "dsp_clk"] + [f"lane_clk{lane}" for lane in range(8)]
RESETS = ["core_rst_n", "dsp_rst_n"] + [f"lane_rst_n{lane}" for lane in range(8)]
OBSTRUCTED_LAYERS = [f"M{layer}" for layer in range(1, 8)]
STRAP_LAYER = "M8"
SUPPLY_LAYER = "M9"

findings = []


def fail(message):
    findings.append(message)
    print(f"FAIL: {message}")


class ParseError(Exception):
    pass


# LIBERTY
# A strict reader: every token must fit a group, a simple attribute or a complex attribute.
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(path):
    text = open(path).read()
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ParseError(f"{path}:{line}: unparsed text {text[position:position + 30]!r}")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            yield token, line
        line += token.count("\n")
        position = match.end()


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    tokens = list(liberty_tokens(path))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ParseError(f"{path}: unexpected end of file")
        token, line = tokens[position]
        if expected is not None and token != expected:
            raise ParseError(f"{path}:{line}: unparsed line, expected {expected!r} and found {token!r}")
        position += 1
        return token, line

    def arguments():
        values = []
        while True:
            token, line = take()
            if token == ")":
                return values
            if token != ",":
                values.append(token.strip('"'))

    def statements(group):
        while True:
            token, line = take()
            if token == "}":
                return
            if token in "(){}:;,":
                raise ParseError(f"{path}:{line}: unparsed line at {token!r}")
            following, _ = take()
            if following == ":":
                value, _ = take()
                take(";")
                group.attributes[token] = value.strip('"')
            elif following == "(":
                values = arguments()
                after, after_line = take()
                if after == "{":
                    child = Group(token, values)
                    statements(child)
                    group.groups.append(child)
                elif after == ";":
                    group.attributes.setdefault(token, []).append(values)
                else:
                    raise ParseError(f"{path}:{after_line}: unparsed line at {after!r}")
            else:
                raise ParseError(f"{path}:{line}: unparsed line at {token!r} {following!r}")

    token, _ = take("library")
    take("(")
    library = Group("library", arguments())
    take("{")
    statements(library)
    if position != len(tokens):
        raise ParseError(f"{path}:{tokens[position][1]}: text after the library")
    return library


def numbers(text):
    return [float(value) for value in text.split(",")]


def value_at_zero_slew(table, templates):
    index = table.attributes.get("index_1") or templates.get(table.args[0], {}).get("index_1")
    if not index or numbers(index[0][0])[0] != 0.0:
        raise ParseError(f"table {table.kind}({table.args[0]}) has no point at zero input slew")
    return numbers(table.attributes["values"][0][0])[0]


def liberty_view(path):
    library = parse_liberty(path)
    templates = {group.args[0]: group.attributes for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1 or cells[0].args != ["saharsa_mpr"]:
        raise ParseError(f"{path}: expected one cell saharsa_mpr")
    cell = cells[0]
    pins = {}
    for group in cell.find("pin") + [pin for bus in cell.find("bus") for pin in bus.find("pin")]:
        arcs = []
        for timing in group.find("timing"):
            tables = {table.kind: table for table in timing.groups}
            arcs.append({
                "type": timing.attributes.get("timing_type", "combinational"),
                "related": timing.attributes.get("related_pin"),
                "sense": timing.attributes.get("timing_sense"),
                "tables": tables,
            })
        pins[group.args[0]] = {"direction": group.attributes.get("direction"), "arcs": arcs}
    supplies = {group.args[0] for group in cell.find("pg_pin")}
    return {"pins": pins, "supplies": supplies, "templates": templates}


def is_functional(mode):
    """Both grades' functional modes, func and func_1200mhz, share one Liberty and one set of arcs."""
    return mode.startswith("func")


def expected_arcs(mode):
    arcs = []
    if is_functional(mode):
        for lane in range(8):
            clock = f"lane_clk{lane}"
            for bit in range(16):
                for kind in ("setup_rising", "hold_rising", "setup_falling", "hold_falling"):
                    arcs.append((f"lane_data{lane}[{bit}]", [kind], clock))
            arcs.append((f"lane_valid{lane}", ["setup_rising"], clock))
            arcs.append((f"lane_valid{lane}", ["hold_rising"], clock))
            arcs.append((f"lane_rst_n{lane}", ["setup_rising"], clock))
        arcs.append(("core_rst_n", ["setup_rising"], "core_clk"))
        arcs.append(("dsp_rst_n", ["setup_rising"], "dsp_clk"))
        arcs.append(("hist_ready", ["setup_rising"], "dsp_clk"))
        arcs.append(("hist_ready", ["hold_rising"], "dsp_clk"))
        for pin in ["hist_valid"] + [f"hist_data[{bit}]" for bit in range(64)]:
            arcs.append((pin, ["rising_edge"], "dsp_clk"))
    elif mode == "capture":
        # Every domain runs on scan_clk, so lane data meet it on both edges as they meet their lane clock.
        for lane in range(8):
            for bit in range(16):
                for kind in ("setup_rising", "hold_rising", "setup_falling", "hold_falling"):
                    arcs.append((f"lane_data{lane}[{bit}]", [kind], "scan_clk"))
            arcs.append((f"lane_valid{lane}", ["setup_rising"], "scan_clk"))
            arcs.append((f"lane_valid{lane}", ["hold_rising"], "scan_clk"))
        arcs.append(("hist_ready", ["setup_rising"], "scan_clk"))
        arcs.append(("hist_ready", ["hold_rising"], "scan_clk"))
        for pin in RESETS:
            arcs.append((pin, ["setup_rising"], "scan_clk"))
        for pin in ["hist_valid"] + [f"hist_data[{bit}]" for bit in range(64)] + [f"scan_out[{chain}]" for chain in range(8)]:
            arcs.append((pin, ["rising_edge"], "scan_clk"))
    else:
        # Chains may start on either edge, so a scan input needs a setup and a hold arc on some edge.
        for chain in range(8):
            arcs.append((f"scan_in[{chain}]", ["setup_rising", "setup_falling"], "scan_clk"))
            arcs.append((f"scan_in[{chain}]", ["hold_rising", "hold_falling"], "scan_clk"))
            arcs.append((f"scan_out[{chain}]", ["rising_edge"], "scan_clk"))
        for pin in RESETS:
            arcs.append((pin, ["setup_rising"], "scan_clk"))
    return arcs


def check_arcs(case, view):
    mode, corner = case
    missing = 0
    for pin, kinds, related in expected_arcs(mode):
        arcs = view["pins"].get(pin, {}).get("arcs", [])
        if not any(arc["type"] in kinds and arc["related"] == related for arc in arcs):
            fail(f"arc missing in the {mode} {corner} Liberty: {pin} {' or '.join(kinds)} against {related}")
            missing += 1
    return len(expected_arcs(mode)) - missing, len(expected_arcs(mode))


# FIGURES
# One file from each session, as written by check_views_figures.tcl.
COLUMNS = ["figure", "pin", "clock", "edge", "transition", "early", "late"]


def read_figures(path):
    figures = {}
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise ParseError(f"{path}:1: unparsed header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or fields[0] not in ("required", "arrival", "latency"):
            raise ParseError(f"{path}:{number}: unparsed line {line!r}")
        times = []
        for field in fields[5:]:
            if field == "none":
                times.append(None)
            elif re.fullmatch(r"-?\d+\.\d+", field):
                times.append(float(field))
            else:
                raise ParseError(f"{path}:{number}: unparsed time {field!r}")
        key = tuple(fields[:5])
        if key in figures:
            raise ParseError(f"{path}:{number}: repeated figure {line!r}")
        figures[key] = times
    return figures


def parent_derates(path):
    derates = {}
    for line in open(path):
        match = re.fullmatch(r"set_timing_derate -(early|late) ([0-9.]+)\s*", line)
        if match:
            derates[match.group(1)] = float(match.group(2))
    if set(derates) != {"early", "late"}:
        raise ParseError(f"{path}: no global early and late derates")
    return derates


def group_name(pin):
    return re.sub(r"^(lane_rst_n|lane_clk)\d$", r"\1*", re.sub(r"\[\d+\]$", "[*]", pin))


def compare_figures(case, block, parent, tolerance, rows):
    mode, corner = case
    worst = {}
    block_pins = {key for key in block if key[0] != "latency"}
    for key in sorted(block_pins | set(parent)):
        figure, pin = key[0], key[1]
        if key not in parent:
            fail(f"{mode} {corner}: {figure} {' '.join(key[1:])} is timed in the block but not in the parent")
            continue
        if key not in block:
            fail(f"{mode} {corner}: {figure} {' '.join(key[1:])} is timed in the parent but not in the block")
            continue
        for side, block_time, parent_time in zip(("early", "late"), block[key], parent[key]):
            if block_time is None and parent_time is None:
                continue
            if block_time is None or parent_time is None:
                fail(f"{mode} {corner}: arc missing, {figure} {side} {' '.join(key[1:])} is block {block_time} and parent {parent_time}")
                continue
            difference = parent_time - block_time
            rows.append([mode, corner, figure, side] + list(key[1:]) + [f"{block_time:.3f}", f"{parent_time:.3f}", f"{difference:.3f}"])
            if abs(difference) > tolerance:
                fail(f"{mode} {corner}: {figure} {side} {' '.join(key[1:])} differs by {difference:.3f} ps (block {block_time:.3f}, parent {parent_time:.3f})")
            label = (figure, side, group_name(pin))
            if label not in worst or abs(difference) > abs(worst[label][0]):
                worst[label] = (difference, key, block_time, parent_time)
    return worst


# Insertion of each clock pin: the Liberty's clock tree arcs at zero input slew, with the parent's
# derates, against the block's own latency report.
INSERTION_TABLES = {("rise", "rise"): ("positive_unate", "cell_rise"), ("fall", "fall"): ("positive_unate", "cell_fall"),
                    ("rise", "fall"): ("negative_unate", "cell_fall"), ("fall", "rise"): ("negative_unate", "cell_rise")}


def compare_insertion(case, view, block, derates, tolerance, rows):
    mode, corner = case
    clocks = FUNC_CLOCKS if is_functional(mode) else ["scan_clk"]
    worst = {}
    for clock in clocks:
        arcs = [arc for arc in view["pins"].get(clock, {}).get("arcs", []) if arc["type"].endswith("clock_tree_path")]
        used = set()
        measured = {(key[3], key[4]): times for key, times in block.items() if key[0] == "latency" and key[1] == clock}
        if not measured:
            fail(f"{mode} {corner}: no latency of {clock} in the block")
        for edges, (early, late) in sorted(measured.items()):
            sense, table = INSERTION_TABLES[edges]
            for side, kind, block_time, derate in (("early", "min_clock_tree_path", early, derates["early"]),
                                                    ("late", "max_clock_tree_path", late, derates["late"])):
                arc = [arc for arc in arcs if arc["type"] == kind and arc["sense"] == sense and table in arc["tables"]]
                if not arc:
                    fail(f"{mode} {corner}: arc missing, {clock} {kind} {sense} {table}")
                    continue
                used.add((kind, sense, table))
                view_time = value_at_zero_slew(arc[0]["tables"][table], view["templates"]) * derate
                difference = view_time - block_time
                rows.append([mode, corner, "insertion", side, clock, clock, edges[0], edges[1],
                             f"{block_time:.3f}", f"{view_time:.3f}", f"{difference:.3f}"])
                if abs(difference) > tolerance:
                    fail(f"{mode} {corner}: insertion {side} {clock} {edges[0]} to {edges[1]} differs by {difference:.3f} ps (block {block_time:.3f}, view {view_time:.3f})")
                label = ("insertion", side, group_name(clock))
                if label not in worst or abs(difference) > abs(worst[label][0]):
                    worst[label] = (difference, ("insertion", clock, clock) + edges, block_time, view_time)
        for arc in arcs:
            for table in arc["tables"]:
                if table in ("cell_rise", "cell_fall") and (arc["type"], arc["sense"], table) not in used:
                    fail(f"{mode} {corner}: {clock} {arc['type']} {arc['sense']} {table} has no latency in the block")
    return worst


# LEF AND DEF
def def_pins(path):
    pins = {}
    die = None
    units = None
    with open(path) as file:
        section = False
        pin = None
        for line in file:
            words = line.split()
            if not section:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    die = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                elif words[:1] == ["PINS"]:
                    section = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            text = line.strip()
            match = re.fullmatch(r"- (\S+) \+ NET \S+ (?:\+ SPECIAL )?\+ DIRECTION (\w+) \+ USE (\w+)", text)
            if match:
                pin = {"direction": match.group(2), "use": match.group(3), "shapes": [], "origin": None}
                pins[match.group(1)] = pin
                continue
            match = re.fullmatch(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if match and pin is not None:
                pin["shapes"].append((match.group(1),) + tuple(int(value) for value in match.groups()[1:]))
                continue
            match = re.fullmatch(r"\+ FIXED \( (-?\d+) (-?\d+) \) N ;", text)
            if match and pin is not None:
                pin["origin"] = (int(match.group(1)), int(match.group(2)))
                pin = None
                continue
            if text != "+ PORT":
                raise ParseError(f"{path}: unparsed pin line {text!r}")
    if units is None or die is None or len(die) != 4 or not pins:
        raise ParseError(f"{path}: no units, die area or pins")
    shapes = {}
    for name, pin in pins.items():
        if pin["origin"] is None:
            raise ParseError(f"{path}: pin {name} is not fixed")
        x, y = pin["origin"]
        shapes[name] = {"direction": pin["direction"], "use": pin["use"],
                        "shapes": sorted((layer, round((x + x1) / units, 3), round((y + y1) / units, 3),
                                          round((x + x2) / units, 3), round((y + y2) / units, 3))
                                         for layer, x1, y1, x2, y2 in pin["shapes"])}
    return shapes, [value / units for value in die]


def parse_lef(path):
    macro = None
    pins = {}
    obstructions = {}
    stack = []
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0] == "#":
            continue
        context = stack[-1] if stack else None
        if words[0] == "END":
            if not stack:
                if words == ["END", "LIBRARY"]:
                    continue
                raise ParseError(f"{path}:{number}: unparsed line {line.strip()!r}")
            stack.pop()
            layer = None
            continue
        if context is None:
            if words[0] == "MACRO" and len(words) == 2:
                macro = {"name": words[1], "size": None}
                stack.append("macro")
            elif words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and words[-1] == ";":
                pass
            elif words == ["UNITS"]:
                stack.append("units")
            else:
                raise ParseError(f"{path}:{number}: unparsed line {line.strip()!r}")
        elif context == "units":
            if words[:2] != ["DATABASE", "MICRONS"]:
                raise ParseError(f"{path}:{number}: unparsed line {line.strip()!r}")
        elif context == "macro":
            if words[0] == "SIZE" and len(words) == 5 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE") and words[-1] == ";":
                pass
            elif words[0] == "PIN" and len(words) == 2:
                pin = {"direction": None, "use": None, "shapes": []}
                pins[words[1]] = pin
                stack.append("pin")
            elif words == ["OBS"]:
                stack.append("obs")
            else:
                raise ParseError(f"{path}:{number}: unparsed line {line.strip()!r}")
        elif context == "pin":
            if words[0] == "DIRECTION" and len(words) == 3:
                pin["direction"] = words[1]
            elif words[0] == "USE" and len(words) == 3:
                pin["use"] = words[1]
            elif words[0] in ("SHAPE", "ANTENNADIFFAREA", "ANTENNAGATEAREA") and words[-1] == ";":
                pass
            elif words == ["PORT"]:
                stack.append("port")
            else:
                raise ParseError(f"{path}:{number}: unparsed line {line.strip()!r}")
        elif context in ("port", "obs"):
            if words[0] == "LAYER" and len(words) == 3:
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 6 and layer is not None:
                rect = (layer,) + tuple(round(float(value), 3) for value in words[1:5])
                if context == "port":
                    pin["shapes"].append(rect)
                else:
                    obstructions.setdefault(layer, []).append(rect[1:])
            else:
                raise ParseError(f"{path}:{number}: unparsed line {line.strip()!r}")
    if macro is None or macro["size"] is None or stack:
        raise ParseError(f"{path}: no complete macro")
    for pin in pins.values():
        pin["shapes"].sort()
    return macro, pins, obstructions


def pin_edge(shape, width, height):
    layer, x1, y1, x2, y2 = shape
    edges = [edge for edge, touches in (("south", y1 <= 0.0), ("north", y2 >= height), ("west", x1 <= 0.0), ("east", x2 >= width)) if touches]
    return edges[0] if len(edges) == 1 else None


def check_lef(lef_path, def_path, liberty_pins):
    macro, pins, obstructions = parse_lef(lef_path)
    built, die = def_pins(def_path)
    width, height = die[2] - die[0], die[3] - die[1]
    if macro["name"] != "saharsa_mpr":
        fail(f"the LEF holds macro {macro['name']}, not saharsa_mpr")
    if abs(macro["size"][0] - width) > 0.001 or abs(macro["size"][1] - height) > 0.001:
        fail(f"the LEF size {macro['size']} differs from the die {width} x {height}")
    edges = {"south": 0, "north": 0, "east": 0, "west": 0}
    for name, pin in sorted(built.items()):
        view = pins.get(name)
        if view is None:
            fail(f"pin {name} of the layout is missing from the LEF")
            continue
        if view["direction"] != pin["direction"] or view["shapes"] != pin["shapes"]:
            fail(f"pin {name} differs between the LEF and the layout")
        if pin["use"] == "SIGNAL":
            edge = pin_edge(pin["shapes"][0], width, height) if len(pin["shapes"]) == 1 else None
            if edge is None:
                fail(f"pin {name} does not stand on one edge of the die")
            else:
                edges[edge] += 1
    for name in sorted(set(pins) - set(built)):
        fail(f"pin {name} of the LEF is not in the layout")
    signal_pins = {name for name, pin in built.items() if pin["use"] == "SIGNAL"}
    if signal_pins != liberty_pins:
        fail(f"the LEF and the Liberty disagree on pins: {sorted(signal_pins ^ liberty_pins)[:6]}")
    for edge, count in edges.items():
        if count == 0:
            fail(f"no pin on the {edge} edge")
    supplies = {}
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        layers = {shape[0] for shape in pin["shapes"]} if pin else set()
        if pin is None or pin["use"] != use or layers != {SUPPLY_LAYER}:
            fail(f"supply pin {name} is missing, or not {use} on {SUPPLY_LAYER} alone")
        else:
            supplies[name] = len(pin["shapes"])
    whole = (0.0, 0.0, round(width, 3), round(height, 3))
    for layer in OBSTRUCTED_LAYERS:
        if whole not in obstructions.get(layer, []):
            fail(f"the LEF has no obstruction over the whole block on {layer}")
    if not obstructions.get(STRAP_LAYER):
        fail(f"the LEF has no strap obstructions on {STRAP_LAYER}")
    if SUPPLY_LAYER in obstructions:
        fail(f"the LEF obstructs {SUPPLY_LAYER}, which holds the supply pins")
    print(f"LEF: {len(signal_pins)} signal pins as built (south {edges['south']}, north {edges['north']}, "
          f"east {edges['east']}, west {edges['west']}), VDD {supplies.get('VDD', 0)} and VSS {supplies.get('VSS', 0)} "
          f"straps on {SUPPLY_LAYER}, whole obstructions on {OBSTRUCTED_LAYERS[0]} to {OBSTRUCTED_LAYERS[-1]}, "
          f"{len(obstructions.get(STRAP_LAYER, []))} strap obstructions on {STRAP_LAYER}")


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Compare the block's hand-off views with its own timing.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--case", nargs=6, action="append", required=True,
                        metavar=("MODE", "CORNER", "LIBERTY", "BLOCK_FIGURES", "PARENT_FIGURES", "PARENT_SDC"))
    parser.add_argument("--view", action="append", default=[], help="another view file that must exist")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--table", required=True, help="every compared figure, as TSV")
    args = parser.parse_args()

    inputs = [args.def_file, args.lef] + args.view + [path for case in args.case for path in case[2:]]
    missing = [path for path in inputs if not os.path.isfile(path) or os.path.getsize(path) == 0]
    for path in missing:
        fail(f"{path} is missing or empty")
    if missing:
        print(f"check_views: FAIL ({len(findings)} findings)")
        return 1
    layout_time = os.path.getmtime(args.def_file)
    for path in [args.lef] + args.view + [case[2] for case in args.case]:
        if os.path.getmtime(path) < layout_time:
            fail(f"{path} is older than the layout {args.def_file}")

    rows = []
    summary = []
    try:
        liberty_pins = None
        for mode, corner, liberty, block_file, parent_file, parent_sdc in args.case:
            case = (mode, corner)
            view = liberty_view(liberty)
            if liberty_pins is None:
                liberty_pins = set(view["pins"])
            elif set(view["pins"]) != liberty_pins:
                fail(f"{liberty} has other pins than the first Liberty")
            if view["supplies"] != {"VDD", "VSS"}:
                fail(f"{liberty} lacks the supply pins VDD and VSS")
            present, expected = check_arcs(case, view)
            print(f"{mode} {corner}: {present} of {expected} expected arcs in {os.path.basename(liberty)}")
            block = read_figures(block_file)
            parent = read_figures(parent_file)
            worst = compare_figures(case, block, parent, args.tolerance, rows)
            worst.update(compare_insertion(case, view, block, parent_derates(parent_sdc), args.tolerance, rows))
            for (figure, side, group), (difference, key, block_time, parent_time) in sorted(worst.items()):
                summary.append((mode, corner, figure, side, group, difference, " ".join(key[1:]), block_time, parent_time))
        check_lef(args.lef, args.def_file, liberty_pins)
    except (ParseError, OSError, ValueError, KeyError) as error:
        fail(str(error))

    with open(args.table, "w", newline="") as file:
        writer = csv.writer(file, delimiter="\t", lineterminator="\n")
        writer.writerow(["mode", "corner", "figure", "side", "pin", "clock", "edge", "transition", "block", "view", "difference"])
        writer.writerows(rows)

    print(f"{'mode':5} {'corner':7} {'figure':9} {'side':5} {'pins':15} {'worst path':38} {'block':>9} {'view':>9} {'diff':>7}")
    for mode, corner, figure, side, group, difference, path, block_time, parent_time in summary:
        print(f"{mode:5} {corner:7} {figure:9} {side:5} {group:15} {path:38} {block_time:9.3f} {parent_time:9.3f} {difference:7.3f}")
    compared = len(rows)
    worst = max((abs(float(row[-1])) for row in rows), default=0.0)
    if findings or compared == 0:
        print(f"check_views: FAIL ({len(findings)} findings, {compared} figures compared, tolerance {args.tolerance:g} ps)")
        return 1
    print(f"check_views: PASS ({compared} figures within {args.tolerance:g} ps, worst {worst:.3f} ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
