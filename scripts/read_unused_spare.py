#!/usr/bin/env python3
import argparse
import re
import sys

from netlist_bench import BenchError, instances, read_netlist, replace_pin
from scan_shift_sim import OUTPUT_PINS, read_spare_table

NET = "unused_spare_output"


def choose(cells, table, prefix):
    """A cell outside the spares that reads a used spare's output, that pin, and an unused spare
    of the same cell and island, which stands in for the used one. With no such spare, a reader of
    a kept cell's output and an unused spare of that cell's master."""
    readers = {}
    for name, (master, pins) in cells.items():
        if not name.startswith(prefix):
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS:
                    readers.setdefault(net, []).append((name, pin))
    islands = {name: re.sub(r"_[a-z0-9]+_\d+$", "", name) for name in table}
    for used in sorted(name for name, net in table.items() if net):
        if used not in cells:
            raise BenchError(f"{used}, used in the spare table, is not in the netlist")
        master, pins = cells[used]
        outputs = [pin for pin, net in pins.items() if pin in OUTPUT_PINS and net == table[used]]
        others = sorted(name for name, net in table.items()
                        if not net and name in cells and cells[name][0] == master and islands[name] == islands[used])
        if outputs and readers.get(table[used]) and others:
            return sorted(readers[table[used]])[0], others[0], outputs[0]

    # With no spare in use, a reader of a kept cell's output moves onto an unused spare of that cell.
    unused = {}
    for name in sorted(name for name, net in table.items() if not net and name in cells):
        unused.setdefault(cells[name][0], name)
    for name, (master, pins) in sorted(cells.items()):
        if name.startswith(prefix) or master not in unused:
            continue
        outputs = [(pin, net) for pin, net in pins.items() if pin in OUTPUT_PINS and readers.get(net)]
        spare_pins = cells[unused[master]][1]
        if outputs and not any(pin in spare_pins for pin, _ in outputs):
            pin, net = outputs[0]
            return sorted(readers[net])[0], unused[master], pin
    raise BenchError("no cell outside the spares reads a used spare that has an unused twin in its island, "
                     "nor a kept cell's output that an unused spare of its master could drive")


def main():
    parser = argparse.ArgumentParser(description="Copies a netlist with one input of a kept cell moved onto "
                                     "the output of a spare that the spare table marks unused.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--spare-table", required=True)
    parser.add_argument("--prefix", required=True, help="the spare prefix")
    arguments = parser.parse_args()

    try:
        text = read_netlist(arguments.netlist)
        table = read_spare_table(arguments.spare_table)
        cells = instances(text)
        (reader, pin), spare, output = choose(cells, table, arguments.prefix)
        if re.search(rf"\b{NET}\b", text):
            raise BenchError(f"the netlist has a net {NET} already")
        text = replace_pin(text, reader, pin, NET)
        declaration = re.compile(rf"(^\s*\w+\s+{re.escape(spare)}\s*\()", re.M)
        text, count = declaration.subn(rf"\1.{output}({NET}),\n    ", text, count=1)
        if count != 1:
            raise BenchError(f"{spare} not found")
        head, separator, tail = text.partition("\n wire ")
        if not separator:
            raise BenchError("no wire declarations found")
        text = f"{head}\n wire {NET};{separator}{tail}"
    except (BenchError, OSError) as error:
        print(f"read_unused_spare: {error}")
        return 1
    with open(arguments.copy, "w") as handle:
        handle.write(text)
    print(f"{reader} pin {pin} reads {NET}, the output {output} of the unused spare {spare}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
