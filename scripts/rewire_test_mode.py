#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^(){}]*?)\s*\)")
ALIAS = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
REPEATER = re.compile(r"(BUF|HB\d|INV|CKINV)")
INVERTER_CELL = "INVx1_ASAP7_75t_R"


def instances(text):
    """{name: (master, {pin: net}, body start, body end)}"""
    found = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in KEYWORDS:
            continue
        found[name] = (master, dict(PIN.findall(body)), match.start(3), match.end(3))
    return found


def is_repeater(master, pins):
    return set(pins) == {"A", "Y"} and REPEATER.match(master) is not None


def tree(cells, readers, aliases, port):
    """Nets that carry the port through buffers, inverters and assigns: {net: (inverted, driver)}."""
    nets = {port: (0, None)}
    pending = [port]
    while pending:
        net = pending.pop(0)
        inverted = nets[net][0]
        for alias in aliases.get(net, []):
            if alias not in nets:
                nets[alias] = (inverted, None)
                pending.append(alias)
        for name, pin in readers.get(net, []):
            master, pins = cells[name][:2]
            if pin == "A" and is_repeater(master, pins) and pins["Y"] not in nets:
                nets[pins["Y"]] = (inverted ^ ("INV" in master), name)
                pending.append(pins["Y"])
    return nets


def main():
    parser = argparse.ArgumentParser(description="Copies a netlist with every load of the test_mode tree, "
                                     "the clock-mux selects aside, moved onto scan_en or onto the complement of test_mode.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--onto", required=True, choices=("scan_en", "not_test_mode"))
    parser.add_argument("--port", default="test_mode")
    parser.add_argument("--clocks", default=r"clk\d*$", help="regular expression of the clock ports that the muxes select")
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        sys.exit(f"rewire_test_mode: {error}")
    cells = instances(text)
    readers = {}
    for name, (master, pins, _, _) in cells.items():
        for pin, net in pins.items():
            readers.setdefault(net, []).append((name, pin))
    aliases = {}
    for target, source in ALIAS.findall(text):
        aliases.setdefault(source, []).append(target)
    ports = set(re.findall(r"^\s*input\s*(?:\[[^]]*\])?\s*(\w+)\s*;", text, re.M))
    if args.port not in ports or "scan_en" not in ports:
        sys.exit(f"rewire_test_mode: {args.netlist} has no input {args.port} or scan_en")

    # TEST_MODE TREE AND ITS LOADS
    # Every pin on a tree net is a load, except the driver of that net.
    source = tree(cells, readers, aliases, args.port)
    repeaters = {driver for _, driver in source.values() if driver}
    loads = []
    for net, (inverted, driver) in source.items():
        for name, pin in readers.get(net, []):
            if name == driver or (name in repeaters and pin == "A"):
                continue
            loads.append((name, pin, net, inverted))

    # CLOCK-MUX SELECTS
    # The clock muxes are the only cells that read test_mode and a clock port together.
    clock_nets = set()
    for port in sorted(ports):
        if re.search(args.clocks, port):
            clock_nets |= set(tree(cells, readers, aliases, port))
    selects = [load for load in loads if clock_nets & set(cells[load[0]][1].values())]
    moved = [load for load in loads if load not in selects]
    print(f"{args.port} tree: {len(source)} nets, {len(repeaters)} buffers and inverters, {len(loads)} loads, "
          f"{len(selects)} of them clock-mux selects on {len({load[0] for load in selects})} cells")

    # REPLACEMENT NETS
    # Each load keeps its polarity on scan_en, or takes the complement of test_mode.
    if args.onto == "scan_en":
        target = tree(cells, readers, aliases, "scan_en")
        flip = 0
    else:
        target = source
        flip = 1
    replacement = {}
    for net, (inverted, _) in target.items():
        replacement.setdefault(inverted, net)
    root = "scan_en" if args.onto == "scan_en" else args.port
    inverter = None
    if any(inverted ^ flip for _, _, _, inverted in moved) and 1 not in replacement:
        replacement[1] = f"rewire_{root}_n"
        inverter = f"rewire_{root}_inverter"
        print(f"added {INVERTER_CELL} {inverter} for the complement of {root}")

    # REWIRE
    edits = {}
    for name, pin, net, inverted in moved:
        master, pins, start, end = cells[name]
        body = edits.get(name, (start, end, text[start:end]))[2]
        new = replacement[inverted ^ flip]
        body, count = re.subn(rf"\.{pin}\(\s*{re.escape(net)}\s*\)", f".{pin}({new})", body)
        if count != 1:
            sys.exit(f"rewire_test_mode: {name} pin {pin} is not connected once to {net}")
        edits[name] = (start, end, body)
        print(f"  {name} ({master}) {pin}: {net} -> {new}")
    if not moved:
        sys.exit(f"rewire_test_mode: no load of {args.port} besides the clock-mux selects, nothing moved")

    pieces = []
    last = 0
    for start, end, body in sorted(edits.values()):
        pieces += [text[last:start], body]
        last = end
    pieces.append(text[last:])
    result = "".join(pieces)
    if inverter:
        declaration = re.search(rf"^\s*input\s+{re.escape(root)}\s*;\n", result, re.M)
        end = result.find("\nendmodule", declaration.end()) if declaration else -1
        if end < 0:
            sys.exit(f"rewire_test_mode: no module end after the declaration of {root}")
        cell = f"  {INVERTER_CELL} {inverter} (.A({root}), .Y({replacement[1]}));\n"
        result = (result[:declaration.end()] + f"  wire {replacement[1]};\n" + result[declaration.end():end + 1]
                  + cell + result[end + 1:])
    with open(args.output, "w") as handle:
        handle.write(result)
    onto = "scan_en" if args.onto == "scan_en" else f"the complement of {args.port}"
    print(f"moved {len(moved)} loads on {len(edits)} cells from {args.port} onto {onto}, kept {len(selects)} clock-mux selects")


if __name__ == "__main__":
    main()
