#!/usr/bin/env python3

import argparse
import re
import sys

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^(){}]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}


def instances(text):
    found = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in KEYWORDS:
            continue
        found[name] = (cell, dict(PIN.findall(body)), match.start(3), match.end(3))
    return found


def is_buffer(cell, pins):
    return set(pins) == {"A", "Y"}


# Nets that carry the port through buffers and inverters, with 1 where the port is inverted
def tree(cells, port):
    loads = {}
    for cell, pins, _, _ in cells.values():
        if is_buffer(cell, pins):
            loads.setdefault(pins["A"], []).append((cell, pins["Y"]))
    polarity = {port: 0}
    pending = [port]
    while pending:
        net = pending.pop()
        for cell, output in loads.get(net, []):
            if output not in polarity:
                polarity[output] = polarity[net] ^ cell.upper().startswith("INV")
                pending.append(output)
    return polarity


def main():
    parser = argparse.ArgumentParser(description="Copies a netlist with the gates that an ECO added moved from one input port to another.")
    parser.add_argument("netlist", help="the ECO netlist")
    parser.add_argument("original", help="the netlist that the ECO started from")
    parser.add_argument("output")
    parser.add_argument("--source", default="test_mode")
    parser.add_argument("--target", default="scan_en")
    parser.add_argument("--inverted", action="store_true", help="take the target's complement")
    parser.add_argument("--only", help="regular expression of the added gates to move; default every one")
    args = parser.parse_args()

    text = open(args.netlist).read()
    cells = instances(text)
    original = set(instances(open(args.original).read()))
    # Filler and tap cells have no pins, and the ECO refills the rows it used.
    added = {name: cells[name] for name in cells if name not in original and cells[name][1]}
    if not added:
        sys.exit(f"{args.netlist} has no cell that {args.original} lacks")

    # NETS OF EACH PORT, BY POLARITY
    source = tree(cells, args.source)
    target = tree(cells, args.target)
    replacement = {}
    for net, inverted in sorted(target.items(), key=lambda item: (item[0] != args.target, item[0])):
        replacement.setdefault(inverted, net)

    # REWIRE THE ADDED GATES
    # Added buffers and inverters keep their input, so only the gates that read them move.
    edits = []
    for name, (cell, pins, start, end) in added.items():
        if is_buffer(cell, pins) or (args.only and not re.search(args.only, name)):
            continue
        moved = {pin: net for pin, net in pins.items() if net in source}
        if not moved:
            continue
        body = text[start:end]
        for pin, net in moved.items():
            inverted = source[net] ^ args.inverted
            if inverted not in replacement:
                sys.exit(f"no {'inverted ' if inverted else ''}copy of {args.target} for {name} pin {pin}")
            body, count = re.subn(rf"\.{pin}\(\s*{re.escape(net)}\s*\)", f".{pin}({replacement[inverted]})", body)
            if count != 1:
                sys.exit(f"{name} pin {pin} is not connected once to {net}")
            print(f"{name} ({cell}) {pin}: {net} -> {replacement[inverted]}")
        edits.append((start, end, body))
    if not edits:
        sys.exit(f"none of the {len(added)} added cells reads {args.source}")

    pieces = []
    last = 0
    for start, end, body in sorted(edits):
        pieces.append(text[last:start])
        pieces.append(body)
        last = end
    pieces.append(text[last:])
    with open(args.output, "w") as out:
        out.write("".join(pieces))
    target_name = f"the complement of {args.target}" if args.inverted else args.target
    print(f"{len(added)} cells added, {len(edits)} gates moved from {args.source} to {target_name}")


if __name__ == "__main__":
    main()
