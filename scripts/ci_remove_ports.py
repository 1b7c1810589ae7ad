#!/usr/bin/env python3
"""Copy a flat gate netlist with some output ports of its top turned into plain wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="an output port of the top, repeatable")
    args = parser.parse_args()

    text = open(args.netlist).read()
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
