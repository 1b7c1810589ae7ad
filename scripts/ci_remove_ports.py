#!/usr/bin/env python3
"""Copy a flat gate netlist with some output ports of its top turned into plain wires and its spares left out."""

import argparse
import re
import sys

from netlist_bench import BenchError, instances
from rename_spare import NAME_CHARACTERS
from scan_shift_sim import (OUTPUT_PINS, check_spare_readers, leave_out_spares, read_spare_table, read_used_flops)


def remove_instance(text, name):
    """The netlist without one instance, and its pins."""
    pattern = re.compile(rf"^\s*\w+\s+\\?{re.escape(name)}\s*\((.*?)\);[^\n]*\n?", re.M | re.S)
    match = pattern.search(text)
    if match is None:
        raise BenchError(f"no instance {name}")
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(1))}
    return text[:match.start()] + text[match.end():], pins


def tie_outputs(text, name, value):
    """The netlist with one instance taken out and every net that it drove held at value."""
    text, pins = remove_instance(text, name)
    nets = [net for pin, net in pins.items() if pin in OUTPUT_PINS and net]
    if not nets:
        raise BenchError(f"{name} drives no net")
    assigns = "".join(f" assign {net} = 1'b{value};\n" for net in nets)
    end = text.rfind("endmodule")
    print(f"{name} taken out, {', '.join(nets)} held at {value}")
    return text[:end] + assigns + text[end:]


def drop_unread(text, prefix):
    """The netlist without the spares in use whose outputs reach no other cell and no port."""
    cells = instances(text)
    readers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and net:
                readers.setdefault(net, set()).add(name)
    for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M):
        readers.setdefault(source, set()).add(target)
    ports = set(re.findall(r"^\s*output\s+(?:\[[^]]+\]\s*)?(\w+)\s*;", text, re.M))

    # A spare stays if one of its outputs reaches a cell outside the spares, a port, or a spare
    # that stays. Loops through a spare flop alone therefore go.
    spares = {name for name in cells if name.startswith(prefix)}
    live = set()

    def reaches(net):
        if re.sub(r"\[\d+\]$", "", net) in ports:
            return True
        return any(reader not in spares or reader in live for reader in readers.get(net, ()))

    changed = True
    while changed:
        changed = False
        for name in spares - live:
            if any(reaches(net) for pin, net in cells[name][1].items() if pin in OUTPUT_PINS and net):
                live.add(name)
                changed = True
    dropped = sorted(spares - live)
    for name in dropped:
        text, _ = remove_instance(text, name)
    print(f"left out {len(dropped)} spares in use that reach no output: {', '.join(dropped) or 'none'}")
    return text


def rename_flops(text, used_flops):
    """The netlist with each spare flop of an ECO named as its register in the synthesized netlist."""
    for name, register in sorted(used_flops.items()):
        pattern = rf"(?<!{NAME_CHARACTERS}){re.escape(name)}(?!{NAME_CHARACTERS})"
        text, count = re.subn(pattern, lambda match: f"\\{register} ", text)
        if count != 1:
            raise BenchError(f"{name} found {count} times, not once")
        print(f"{name} named {register}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", default=[], help="an output port of the top, repeatable")
    parser.add_argument("--spare-prefix", help="leave out the instances named with it")
    parser.add_argument("--spare-table", help="spare table with a drives column: leave out only its unused spares")
    parser.add_argument("--used-flops", help="spare flops that an ECO uses (csv): each takes its register's name")
    parser.add_argument("--tie", action="append", default=[], metavar="INSTANCE=VALUE",
                        help="take the instance out and hold the nets that it drove at 0 or 1")
    parser.add_argument("--drop-unread", action="store_true", help="leave out the spares in use that reach no output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    try:
        if (args.spare_table or args.used_flops or args.drop_unread) and args.spare_prefix is None:
            raise BenchError("--spare-table, --used-flops and --drop-unread need --spare-prefix")
        # Without a table a spare that the netlist uses leaves its loads undriven in the copy, which
        # the equivalence check then reports.
        if args.spare_prefix is not None:
            table = read_spare_table(args.spare_table) if args.spare_table else None
            text, spares, spare_outputs, summary = leave_out_spares(text, args.spare_prefix, table)
            print(summary)
            if table is not None:
                check_spare_readers(text, instances(text), spare_outputs)
        for item in args.tie:
            name, _, value = item.partition("=")
            if value not in ("0", "1"):
                raise BenchError(f"--tie {item} gives no value 0 or 1")
            text = tie_outputs(text, name, value)
        if args.drop_unread:
            text = drop_unread(text, args.spare_prefix)
        if args.used_flops:
            text = rename_flops(text, read_used_flops(args.used_flops))
    except (BenchError, OSError) as error:
        sys.exit(f"{args.netlist}: {error}")

    header = re.search(rf"\bmodule\s+{re.escape(args.top)}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"module {args.top} not found in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.port if port not in names]
    if missing:
        sys.exit(f"{args.top} has no port {', '.join(missing)}")
    kept = ", ".join(name for name in names if name not in args.port)
    start, end = header.span(1)
    body = text[end:]
    for port in args.port:
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^]]+\]\s*)?){re.escape(port)}\s*;[^\n]*\n", re.M)
        if not declaration.search(body):
            sys.exit(f"no output declaration of {port} in {args.netlist}")
        # A netlist that declares the port's wire apart keeps that declaration alone.
        if re.search(rf"^\s*wire\s+(?:\[[^]]+\]\s*)?{re.escape(port)}\s*;", body, re.M):
            body = declaration.sub("", body, count=1)
        else:
            body = declaration.sub(lambda match: f"{match[1]}wire{match[2]}{port};\n", body, count=1)
    with open(args.output, "w") as out:
        out.write(text[:start] + kept + body)


if __name__ == "__main__":
    main()
