#!/usr/bin/env python3
"""Copy a flat gate netlist with some output ports of its top turned into plain wires and its spares left out."""

import argparse
import re
import sys

from netlist_bench import BenchError
from scan_shift_sim import leave_out_spares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="an output port of the top, repeatable")
    parser.add_argument("--spare-prefix", help="leave out the instances named with it")
    args = parser.parse_args()

    text = open(args.netlist).read()
    # A spare that the netlist uses leaves its loads undriven in the copy, which the
    # equivalence check then reports.
    if args.spare_prefix is not None:
        try:
            text, spares, _ = leave_out_spares(text, args.spare_prefix)
        except BenchError as error:
            sys.exit(f"{args.netlist}: {error}")
        print(f"left out {spares} spare instances (prefix {args.spare_prefix})")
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
