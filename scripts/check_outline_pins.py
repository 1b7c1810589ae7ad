#!/usr/bin/env python3
import argparse
import os
import sys
from fractions import Fraction

SHOWN = 10
EDGES = ("south", "east", "north", "west")


class Unreadable(Exception):
    pass


def microns(word):
    try:
        return Fraction(word)
    except ValueError:
        raise Unreadable(f"{word} is not a number") from None


# READERS
# Every pin becomes {direction, use, shapes}, its shapes a sorted list of (layer, x0, y0, x1, y1)
# in um from the lower left corner of the outline.
def read_lef(path):
    blocks = {}
    block = pin = None
    in_port = in_obstruction = False
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0] == "#":
                continue
            keyword = words[0]
            where = f"{path} line {number}"
            if in_obstruction:
                in_obstruction = keyword != "END"
            elif keyword == "MACRO":
                block = blocks[words[1]] = {"size": None, "pins": {}}
            elif block is None:
                continue
            elif keyword == "ORIGIN" and pin is None:
                if len(words) < 3 or microns(words[1]) or microns(words[2]):
                    raise Unreadable(f"{where}: an ORIGIN other than 0 0 is not handled")
            elif keyword == "SIZE":
                if len(words) < 5 or words[2] != "BY":
                    raise Unreadable(f"{where}: {line.strip()}")
                block["size"] = (microns(words[1]), microns(words[3]))
            elif keyword == "OBS":
                in_obstruction = True
            elif keyword == "PIN":
                pin = block["pins"][words[1]] = {"direction": None, "use": "SIGNAL", "shapes": []}
            elif pin is None:
                if keyword == "END" and len(words) > 1 and words[1] in blocks:
                    block = None
            elif keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "PORT":
                in_port = True
            elif in_port and keyword == "LAYER":
                layer = words[1]
            elif in_port and keyword == "RECT":
                values = [word for word in words[1:] if word != ";"]
                if values[0] == "MASK":
                    values = values[2:]
                if len(values) != 4 or layer is None:
                    raise Unreadable(f"{where}: {line.strip()}")
                pin["shapes"].append((layer, *(microns(value) for value in values)))
            elif in_port and keyword in ("POLYGON", "VIA"):
                raise Unreadable(f"{where}: {keyword} shapes are not compared")
            elif keyword == "END":
                if in_port:
                    in_port = False
                    layer = None
                else:
                    pin = None
    for name, block in blocks.items():
        if block["size"] is None:
            raise Unreadable(f"{path}: block {name} has no SIZE")
        for pin in block["pins"].values():
            pin["shapes"].sort()
    return blocks


def place(point, origin, orientation):
    """A shape point of a DEF port after the port's orientation, moved to its origin."""
    x, y = point
    x, y = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orientation]
    return origin[0] + x, origin[1] + y


def def_pin(statement, units, corner):
    """One statement of the PINS section, without its leading dash."""
    name = statement[0].replace("\\", "")
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    ports = [{"shapes": [], "origin": None}]
    position = 1
    while position < len(statement):
        word = statement[position]
        if word == "DIRECTION":
            pin["direction"] = statement[position + 1]
        elif word == "USE":
            pin["use"] = statement[position + 1]
        elif word == "PORT" and ports[-1]["shapes"]:
            ports.append({"shapes": [], "origin": None})
        elif word == "LAYER":
            layer = statement[position + 1]
            position += 2
            while statement[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                position += 2
            values = statement[position:position + 8]
            if [values[0], values[3], values[4], values[7]] != ["(", ")", "(", ")"]:
                raise Unreadable(f"pin {name}: LAYER {layer} {' '.join(values)}")
            ports[-1]["shapes"].append((layer, (int(values[1]), int(values[2])), (int(values[5]), int(values[6]))))
            position += 7
        elif word in ("POLYGON", "VIA"):
            raise Unreadable(f"pin {name}: {word} shapes are not compared")
        elif word in ("PLACED", "FIXED", "COVER"):
            ports[-1]["origin"] = (int(statement[position + 2]), int(statement[position + 3]))
            ports[-1]["orientation"] = statement[position + 5]
            position += 5
        position += 1

    for port in ports:
        if port["shapes"] and port["origin"] is None:
            raise Unreadable(f"pin {name} is not placed")
        for layer, first, second in port["shapes"]:
            (x0, y0), (x1, y1) = (place(point, port["origin"], port["orientation"]) for point in (first, second))
            box = (Fraction(min(x0, x1) - corner[0], units), Fraction(min(y0, y1) - corner[1], units),
                   Fraction(max(x0, x1) - corner[0], units), Fraction(max(y0, y1) - corner[1], units))
            pin["shapes"].append((layer, *box))
    pin["shapes"].sort()
    return name, pin


def read_def(path):
    """The outline and pins of a DEF as a block, read up to the end of its PINS section."""
    design = units = die = None
    pins = {}
    statement = None
    ended = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if statement is not None:
                if words[:2] == ["END", "PINS"]:
                    ended = True
                    break
                statement += words
                while ";" in statement:
                    end = statement.index(";")
                    current, statement = statement[:end], statement[end + 1:]
                    if current[0] != "-":
                        raise Unreadable(f"{path}: {' '.join(current[:6])} in the PINS section")
                    name, pin = def_pin(current[1:], units, die[:2])
                    pins[name] = pin
            elif words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words[1:] if word not in ("(", ")", ";")]
                if len(numbers) != 4:
                    raise Unreadable(f"{path}: the die is not a rectangle: {line.strip()}")
                die = numbers
            elif words[0] == "PINS":
                if units is None or die is None:
                    raise Unreadable(f"{path}: PINS before UNITS or DIEAREA")
                statement = []
    if design is None or not ended:
        raise Unreadable(f"{path}: no DESIGN or no whole PINS section")
    size = (Fraction(die[2] - die[0], units), Fraction(die[3] - die[1], units))
    return {design: {"size": size, "pins": pins}}


def read_layout(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    if path.endswith(".def"):
        return read_def(path)
    if path.endswith(".lef"):
        return read_lef(path)
    raise Unreadable(f"{path} is neither a .def nor a .lef file")


# COMPARISON
def edge_order(block):
    """Signal pins of each edge, by the edge nearest their first shape, in order along it."""
    width, height = block["size"]
    edges = {edge: [] for edge in EDGES}
    for name, pin in block["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        _, x0, y0, x1, y1 = pin["shapes"][0]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        distances = {"south": y, "east": width - x, "north": height - y, "west": x}
        edge = min(EDGES, key=lambda side: distances[side])
        edges[edge].append((x if edge in ("south", "north") else y, name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}


def show(shapes):
    return ", ".join(f"{layer} ({float(x0):g} {float(y0):g}) ({float(x1):g} {float(y1):g})"
                     for layer, x0, y0, x1, y1 in shapes)


def compare(block, reference):
    """Differences as (kind, pin or None, text)."""
    differences = []
    if block["size"] != reference["size"]:
        differences.append(("outline size differs", None, f"size {float(block['size'][0]):g} x {float(block['size'][1]):g} um, "
                            f"{float(reference['size'][0]):g} x {float(reference['size'][1]):g} um in the reference"))
    missing = sorted(set(reference["pins"]) - set(block["pins"]))
    extra = sorted(set(block["pins"]) - set(reference["pins"]))
    if missing:
        differences.append(("missing pins", None, f"{len(missing)} pins missing, first {missing[:3]}"))
    if extra:
        differences.append(("extra pins", None, f"{len(extra)} pins not in the reference, first {extra[:3]}"))

    order, reference_order = edge_order(block), edge_order(reference)
    for edge in EDGES:
        placed, wanted = order[edge], reference_order[edge]
        if placed != wanted:
            position = next((index for index, pair in enumerate(zip(placed, wanted)) if pair[0] != pair[1]),
                            min(len(placed), len(wanted)))
            differences.append((f"{edge} edge out of order", None,
                                f"{edge} edge order differs at position {position}: "
                                f"{placed[position:position + 3]} where the reference has {wanted[position:position + 3]}"))

    for name in sorted(set(block["pins"]) & set(reference["pins"])):
        pin, wanted = block["pins"][name], reference["pins"][name]
        for field in ("direction", "use"):
            if pin[field] != wanted[field]:
                differences.append(("pins", name, f"pin {name} {field} {pin[field]}, {wanted[field]} in the reference"))
        if pin["shapes"] != wanted["shapes"]:
            differences.append(("pins", name, f"pin {name} at {show(pin['shapes'])}, "
                                f"at {show(wanted['shapes'])} in the reference"))
    return differences


def main():
    parser = argparse.ArgumentParser(description="Holds the outline, pins and pin order of a block LEF or DEF "
                                     "to a committed block LEF.")
    parser.add_argument("layout", nargs="+", help="block LEF or DEF")
    parser.add_argument("--reference", required=True, help="committed block LEF")
    parser.add_argument("--top", default="saharsa_mpr")
    arguments = parser.parse_args()

    findings = []
    try:
        reference = read_lef(arguments.reference).get(arguments.top)
        if reference is None:
            raise Unreadable(f"{arguments.reference} has no block {arguments.top}")
        for path in arguments.layout:
            block = read_layout(path).get(arguments.top)
            if block is None:
                raise Unreadable(f"{path} has no block {arguments.top}")
            differences = compare(block, reference)
            for kind, name, text in differences[:SHOWN]:
                print(f"{path}: {text}")
            if len(differences) > SHOWN:
                print(f"{path}: ... {len(differences)} differences in all")
            findings += differences
    except (Unreadable, OSError, IndexError, KeyError, ValueError) as error:
        print(f"check_outline_pins: FAIL (cannot read: {error})")
        return 1

    if findings:
        summary = []
        for kind, _, _ in findings:
            if kind not in summary:
                summary.append(kind)
        differing = sorted({name for kind, name, _ in findings if kind == "pins"})
        if differing:
            listed = ", ".join(differing[:4]) + (", ..." if len(differing) > 4 else "")
            summary[summary.index("pins")] = f"{len(differing)} pins differ ({listed})"
        print(f"check_outline_pins: FAIL {', '.join(summary)}, against {arguments.reference}")
        return 1
    signals = sum(pin["use"] not in ("POWER", "GROUND") for pin in reference["pins"].values())
    width, height = reference["size"]
    print(f"check_outline_pins: PASS {', '.join(arguments.layout)}: size {float(width):g} x {float(height):g} um, "
          f"{len(reference['pins'])} pins ({signals} signal) with their directions, layers and rectangles, "
          f"and the order on every edge as in {arguments.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
