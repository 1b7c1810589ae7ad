#!/usr/bin/env python3
import argparse
import re
import sys

from netlist_bench import BenchError
from scan_shift_sim import read_spare_table

NAME_CHARACTERS = r"[\w$\[\].\\]"


def definitions(text, is_def):
    """Instance names and masters of a DEF or a Verilog netlist, in file order."""
    if is_def:
        section = re.search(r"^COMPONENTS\b.*?^END COMPONENTS", text, re.M | re.S)
        if section is None:
            return []
        return [(name.replace("\\", ""), master)
                for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(0), re.M)]
    return [(name.replace("\\", "").strip(), master)
            for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M)
            if master not in ("module", "input", "output", "inout", "wire", "assign")]


def main():
    parser = argparse.ArgumentParser(description="Copies a DEF or netlist with one spare instance renamed "
                                     "out of the spare prefix.")
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--prefix", required=True, help="the spare prefix")
    parser.add_argument("--master", help="rename the first spare of this cell, by name")
    parser.add_argument("--instance", help="rename this spare")
    parser.add_argument("--new-name", help="x and the old name if not given")
    parser.add_argument("--spare-table", help="spare table with a drives column: choose among its unused spares")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text = handle.read()
    is_def = re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M) is not None
    spares = [(name, master) for name, master in definitions(text, is_def) if name.startswith(arguments.prefix)]
    if arguments.spare_table:
        try:
            table = read_spare_table(arguments.spare_table)
        except BenchError as error:
            print(f"rename_spare: {error}")
            return 1
        spares = [(name, master) for name, master in spares if name in table and not table[name]]
    if arguments.instance:
        chosen = [name for name, master in spares if name == arguments.instance]
    else:
        chosen = sorted(name for name, master in spares if master == arguments.master)
    if not arguments.prefix or not chosen:
        print(f"rename_spare: no spare {arguments.instance or arguments.master} with the prefix "
              f"'{arguments.prefix}' in {arguments.source}")
        return 1
    old = chosen[0]
    new = arguments.new_name or f"x{old}"
    if new.startswith(arguments.prefix):
        print(f"rename_spare: {new} still starts with {arguments.prefix}")
        return 1

    text, count = re.subn(rf"(?<!{NAME_CHARACTERS}){re.escape(old)}(?!{NAME_CHARACTERS})", new, text)
    renamed = [name for name, master in definitions(text, is_def) if name == new]
    if len(renamed) != 1:
        print(f"rename_spare: {len(renamed)} instances named {new} in the copy, not one")
        return 1
    with open(arguments.copy, "w") as handle:
        handle.write(text)
    print(f"renamed {old} to {new} in {count} places of {arguments.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
