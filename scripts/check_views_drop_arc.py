#!/usr/bin/env python3
import argparse
import re
import sys


def group_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise SystemExit(f"unbalanced group at offset {start}")


def main():
    parser = argparse.ArgumentParser(description="Copy a Liberty view without one timing arc of one pin.")
    parser.add_argument("liberty")
    parser.add_argument("output")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--type", required=True, help="timing_type of the arc, such as setup_falling")
    args = parser.parse_args()

    text = open(args.liberty).read()
    starts = [match.start() for match in re.finditer(r'pin\("%s"\)\s*\{' % re.escape(args.pin), text)]
    if len(starts) != 1:
        raise SystemExit(f"found pin {args.pin} {len(starts)} times")
    pin_end = group_end(text, starts[0])
    arcs = []
    for match in re.finditer(r"timing\(\)\s*\{", text[starts[0]:pin_end]):
        start = starts[0] + match.start()
        end = group_end(text, start)
        if re.search(r"timing_type : %s;" % re.escape(args.type), text[start:end]):
            arcs.append((start, end))
    if len(arcs) != 1:
        raise SystemExit(f"found {len(arcs)} arcs of type {args.type} on {args.pin}")
    start, end = arcs[0]
    with open(args.output, "w") as file:
        file.write(text[:start].rstrip(" ") + text[end:].lstrip("\n"))
    print(f"removed the {args.type} arc of {args.pin}, {text.count(chr(10), start, end) + 1} lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
