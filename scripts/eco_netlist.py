#!/usr/bin/env python3
"""Applies the ECO's connection table to a flat gate-level netlist.

Each row of the table (eco/min_count_connections.csv) connects one pin of one instance to a net;
a net that the netlist lacks must be marked new on the row that drives it. The result is release
1.3's routed netlist with release 1.4's connections, which the ECO stage's own netlist must equal
in its connections (--compare). Stops on an instance, pin or net that the table and the netlist
do not agree on.
"""
import argparse
import csv
import re
import sys

INSTANCE = re.compile(r'^(\s*)(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
PIN = re.compile(r'\.(\w+)\(([^()]*)\)')


def read_table(path):
    lines = [line for line in open(path) if not line.startswith('#')]
    rows = list(csv.DictReader(lines))
    if not rows:
        sys.exit(f'eco_netlist: {path} has no rows')
    return rows


def connections(text):
    """{instance: (cell, {pin: net})} of every cell instance."""
    result = {}
    for match in INSTANCE.finditer(text):
        _, cell, name, body = match.groups()
        if cell in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
            continue
        result[name.lstrip('\\')] = (cell, {pin: net.strip() for pin, net in PIN.findall(body)})
    return result


def nets_of(text):
    declared = set()
    for match in re.finditer(r'^\s*(?:wire|input|output|inout)\s+(?:\[[^]]*\]\s*)?(\\\S+|\w+)\s*;', text, re.M):
        declared.add(match.group(1).lstrip('\\'))
    return declared


def apply(text, rows):
    declared = nets_of(text)
    new_nets = [row['net'] for row in rows if row['new'] == '1']
    for net in new_nets:
        if net in declared:
            sys.exit(f'eco_netlist: net {net} is marked new but the netlist has it')
    known = declared | set(new_nets)
    wanted = {}
    for row in rows:
        if row['net'] not in known:
            sys.exit(f"eco_netlist: net {row['net']} of {row['instance']}/{row['pin']} is neither in the netlist nor new")
        wanted.setdefault(row['instance'], {})[row['pin']] = row['net']
    found = set()

    def edit(match):
        indent, cell, name, body = match.groups()
        bare = name.lstrip('\\')
        if bare not in wanted:
            return match.group(0)
        found.add(bare)
        pins = dict(PIN.findall(body))
        pins.update(wanted[bare])
        inner = ',\n    '.join(f'.{pin}({net})' for pin, net in pins.items())
        return f'{indent}{cell} {name} ({inner});'

    text = INSTANCE.sub(edit, text)
    missing = set(wanted) - found
    if missing:
        sys.exit(f'eco_netlist: instances not in the netlist: {", ".join(sorted(missing))}')
    declarations = ''.join(f' wire {net};\n' for net in new_nets)
    head, sep, tail = text.partition('\n wire ')
    if not sep:
        sys.exit('eco_netlist: no wire declarations found')
    return head + '\n' + declarations.rstrip('\n') + sep + tail


def compare(expected_text, actual_text):
    """Connections of two netlists, instance by instance; nets named alike. Returns the differences."""
    expected, actual = connections(expected_text), connections(actual_text)
    differences = []
    for name in sorted(set(expected) | set(actual)):
        if name not in actual:
            differences.append(f'{name}: missing'); continue
        if name not in expected:
            differences.append(f'{name}: added'); continue
        (cell_e, pins_e), (cell_a, pins_a) = expected[name], actual[name]
        if cell_e != cell_a:
            differences.append(f'{name}: {cell_e} became {cell_a}')
        pins_e = {p: n for p, n in pins_e.items() if n}
        pins_a = {p: n for p, n in pins_a.items() if n}
        if pins_e != pins_a:
            differences.append(f'{name}: {pins_e} against {pins_a}')
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--table', required=True)
    parser.add_argument('--netlist', required=True, help="release 1.3's routed netlist")
    parser.add_argument('--out', help='the netlist with the connections applied')
    parser.add_argument('--compare', help="the ECO stage's netlist, compared connection by connection")
    args = parser.parse_args()
    rows = read_table(args.table)
    result = apply(open(args.netlist).read(), rows)
    if args.out:
        open(args.out, 'w').write(result)
        print(f'eco_netlist: {len(rows)} connections applied to {args.netlist}, written to {args.out}')
    if args.compare:
        differences = compare(result, open(args.compare).read())
        for line in differences[:20]:
            print('  ' + line)
        if differences:
            print(f'eco_netlist: FAIL, {len(differences)} instances differ from the table applied to the start netlist')
            return 1
        print('eco_netlist: PASS, the ECO netlist is the start netlist with the table applied')
    return 0


if __name__ == '__main__':
    sys.exit(main())
