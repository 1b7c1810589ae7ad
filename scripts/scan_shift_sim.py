#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

from netlist_bench import (BenchError, instances, plain, port_connections, read_netlist, replace_pin, top_ports,
                           write_cell_models, write_file_list)

OUTPUT_PINS = ("Y", "Q", "QN", "GCLK")
TIE_PINS = ("H", "L")
SHIFT_PERIOD_NS = 10.0
EXTRA_BITS = 64
FLAVOURS = ("R", "L", "SL")
SEQUENTIAL_LIBERTY = "lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"


# SPARE CELLS
def flop_masters(platform_dir):
    """Cells of the kit with a flip-flop in their Liberty, in every threshold flavour."""
    path = os.path.join(platform_dir, SEQUENTIAL_LIBERTY)
    if not os.path.isfile(path):
        raise BenchError(f"{path} is missing")
    flops = set()
    cell = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)", line)
            if match:
                cell = match.group(1)
            elif cell and re.match(r"\s*ff\s*\(", line):
                flops.add(cell)
    if not flops:
        raise BenchError(f"no flip-flop found in {path}")
    return {re.sub(r"_R$", f"_{flavour}", name) for name in flops for flavour in FLAVOURS}


def read_table(path, columns):
    """Rows of a csv table whose comment lines start with #, which must have the columns given."""
    if not os.path.isfile(path):
        raise BenchError(f"{path} is missing")
    with open(path) as handle:
        reader = csv.DictReader(line for line in handle if not line.startswith("#"))
        rows = list(reader)
    missing = [column for column in columns if column not in (reader.fieldnames or [])]
    if missing:
        raise BenchError(f"{path} has no column {', '.join(missing)}")
    return rows


def read_spare_table(path):
    """{instance: net that it drives} of a spare table, empty for a spare that no ECO uses."""
    return {row["instance"]: (row["drives"] or "").strip() for row in read_table(path, ("instance", "drives"))}


def read_used_flops(path):
    """{instance: synthesized register name} of the spare flops that an ECO uses.

    A metal-only change cannot add a scan flop, so a register that an ECO adds stands on a spare
    flop without a scan input. The checks accept exactly the flops of this list as plain flops.
    """
    return {row["instance"]: row["synthesized_name"] for row in read_table(path, ("instance", "synthesized_name"))}


def leave_out_spares(netlist, prefix, table=None):
    """The netlist without its unused spare instances, their count, the nets that their outputs
    drove and the summary line. Without a table every instance named with the prefix is unused."""
    if not prefix:
        raise BenchError("the spare prefix is empty")
    spares = {}
    read_nets = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);[^\n]*\n?", netlist, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = plain(name)
        if table is None and not name.startswith(prefix):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
        if name.startswith(prefix):
            spares[name] = (match.span(), pins)
        if table is not None:
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS + TIE_PINS and net:
                    read_nets.setdefault(net, []).append(name)

    left_out = set(spares)
    absent = []
    if table is not None:
        unknown = sorted(set(spares) - set(table))
        if unknown:
            raise BenchError(f"{len(unknown)} instances with the spare prefix are not in the spare table, "
                             f"first {unknown[0]}")
        missing = sorted(name for name, net in table.items() if net and name not in spares)
        if missing:
            raise BenchError(f"{len(missing)} spares that the table marks used are not in the netlist, "
                             f"first {missing[0]}")
        absent = sorted(name for name, net in table.items() if not net and name not in spares)
        used = {name for name in spares if table[name]}

        # A tie cell stays while its net feeds a cell that stays, since that input is then held low
        # on purpose.
        for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", netlist, re.M):
            read_nets.setdefault(source, []).append(target)
        ties = set()
        for name in set(spares) - used:
            nets = [net for pin, net in spares[name][1].items() if pin in TIE_PINS and net]
            if any(reader not in spares or reader in used for net in nets for reader in read_nets.get(net, [])):
                ties.add(name)
        left_out -= used | ties

    spare_outputs = {}
    for name in left_out:
        for pin, net in spares[name][1].items():
            if pin in OUTPUT_PINS + TIE_PINS and net:
                spare_outputs[net] = name
    kept = []
    start = 0
    for first, last in sorted(spares[name][0] for name in left_out):
        kept.append(netlist[start:first])
        start = last
    kept.append(netlist[start:])

    if table is None:
        summary = f"left out {len(left_out)} spare instances (prefix {prefix})"
    else:
        summary = (f"left out {len(left_out)} unused spare instances of the spare table and kept "
                   f"{len(spares) - len(left_out)} in use (prefix {prefix})")
        if absent:
            summary += f", {len(absent)} of the table's unused spares not in the netlist"
    return "".join(kept), len(left_out), spare_outputs, summary


def check_kept_cells(netlist, cells, flops, spare_outputs, used_flops=()):
    """Every flop that is left is a scan flop or an ECO register of used_flops, and no cell or port
    that is left reads a spare that is left out."""
    for name in sorted(used_flops):
        if name not in cells or cells[name][0] not in flops or "SI" in cells[name][1]:
            raise BenchError(f"{name}, listed as an ECO register, is no plain flop of the netlist")
    plain_flops = sorted(name for name, (master, pins) in cells.items()
                         if master in flops and "SI" not in pins and name not in used_flops)
    if plain_flops:
        raise BenchError(f"{len(plain_flops)} flops are not scan flops, first {plain_flops[0]}")
    check_spare_readers(netlist, cells, spare_outputs)


def add_spare_arguments(parser):
    parser.add_argument("--spare-prefix", required=True, help="instances named with it are spares")
    parser.add_argument("--spare-table", help="spare table with a drives column: only its unused spares are left out")
    parser.add_argument("--used-flops", help="spare flops that an ECO uses (csv), accepted without a scan input")


def spare_copy(netlist, arguments):
    """The netlist without its unused spares, their count, the nets that they drove, the ECO's
    registers and the summary line, which is also written to spares.txt in the output folder."""
    table = read_spare_table(arguments.spare_table) if arguments.spare_table else None
    used_flops = read_used_flops(arguments.used_flops) if arguments.used_flops else {}
    if used_flops and table is None:
        raise BenchError("--used-flops needs --spare-table")
    for name in sorted(used_flops):
        if not table.get(name):
            raise BenchError(f"{name} of {arguments.used_flops} is not a used spare of {arguments.spare_table}")
    netlist, count, spare_outputs, summary = leave_out_spares(netlist, arguments.spare_prefix, table)
    print(summary)
    with open(os.path.join(arguments.out, "spares.txt"), "w") as handle:
        handle.write(summary + "\n")
    return netlist, count, spare_outputs, used_flops


def check_spare_readers(netlist, cells, spare_outputs):
    for name, (master, pins) in sorted(cells.items()):
        used = [net for net in pins.values() if net in spare_outputs]
        if used:
            raise BenchError(f"{name} reads {used[0]}, an output of the unused spare {spare_outputs[used[0]]}")
    for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", netlist, re.M):
        if source in spare_outputs:
            raise BenchError(f"{target} is driven by the unused spare {spare_outputs[source]}")


def read_chains(path):
    """{chain: {"flops": [instance], "inverters": n}} from the layout's chain table."""
    if not os.path.isfile(path):
        raise BenchError(f"{path} is missing")
    chains = {}
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or set(rows[0]) != {"chain", "position", "instance", "edge", "inverters_before"}:
        raise BenchError(f"{path} is not a chain table")
    for row in rows:
        chain = chains.setdefault(int(row["chain"]), {"flops": [], "inverters": 0, "end": None})
        if chain["end"] is not None:
            raise BenchError(f"chain {row['chain']} goes on after its scan output")
        if int(row["position"]) != len(chain["flops"]):
            raise BenchError(f"chain {row['chain']} skips position {len(chain['flops'])}")
        chain["inverters"] += int(row["inverters_before"])
        if row["edge"] == "port":
            chain["end"] = plain(row["instance"])
        elif row["edge"] in ("rise", "fall"):
            chain["flops"].append(plain(row["instance"]))
        else:
            raise BenchError(f"unknown edge {row['edge']} in {path}")
    for index, chain in chains.items():
        if chain["end"] != f"scan_out[{index}]":
            raise BenchError(f"chain {index} does not end at scan_out[{index}]")
    return chains


def trace_chains(netlist, cells, count):
    """{chain: {"flops": [instance], "inverters": n}} traced from each scan input through
    buffers and inverters to the SI pin of the next flop, and on from its QN."""
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, master, pin))
    aliases = {}
    for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", netlist, re.M):
        aliases.setdefault(source, []).append(target)
    chains = {}
    for index in range(count):
        flops = []
        inverters = 0
        net = f"scan_in[{index}]"
        end = f"scan_out[{index}]"
        while True:
            pending = [(net, 0)]
            stop = None
            seen = set()
            while pending and stop is None:
                net, inverted = pending.pop(0)
                if net in seen:
                    continue
                seen.add(net)
                if net == end:
                    stop = ("port", None, inverted)
                    break
                pending += [(alias, inverted) for alias in aliases.get(net, [])]
                for name, master, pin in loads.get(net, []):
                    if pin == "SI" and master.startswith("SDF"):
                        stop = ("flop", name, inverted)
                        break
                    if pin == "A" and re.match(r"(BUF|HB\d|INV)", master):
                        pending.append((cells[name][1]["Y"], inverted + master.startswith("INV")))
            if stop is None:
                raise BenchError(f"chain {index} is broken after {flops[-1] if flops else 'its scan input'}")
            kind, name, inverted = stop
            inverters += inverted
            if kind == "port":
                break
            if len(flops) > len(cells):
                raise BenchError(f"chain {index} loops")
            flops.append(name)
            net = cells[name][1]["QN"]
        chains[index] = {"flops": flops, "inverters": inverters, "end": end}
    return chains


def write_bench(path, top, ports, chains, values, seed):
    lengths = [len(chains[index]["flops"]) for index in sorted(chains)]
    # Each mux-D scan flop keeps the complement on QN, so a bit reaches the scan output inverted once
    # for every flop and every inverter on the way.
    inverted = [(len(chains[index]["flops"]) + chains[index]["inverters"]) % 2 for index in sorted(chains)]
    count = len(lengths)
    steps = max(lengths) + EXTRA_BITS
    declarations, connections = port_connections(ports, values)
    half = SHIFT_PERIOD_NS / 2
    with open(path, "w") as handle:
        handle.write(f"""`timescale 1ns/10ps
module scan_shift_tb;
  localparam int CHAINS = {count};
  localparam int STEPS = {steps};
  localparam int LENGTH [CHAINS] = '{{{", ".join(str(length) for length in lengths)}}};
  localparam bit INVERTED [CHAINS] = '{{{", ".join(str(bit) for bit in inverted)}}};

{declarations}

  {top} dut (
{connections}
  );

  always #({half}) scan_clk = !scan_clk;

  // SHIFT AND COMPARE
  // Bits enter a quarter period before each rising edge. The bit sent at step s leaves the chain
  // at step s + LENGTH, since falling-edge flops stand only at the heads of the chains.
  bit sent [CHAINS][STEPS];
  int compared [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  int result_file;
  int failed_chains;

  initial begin
    void'($urandom({seed}));
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_wrong[chain] = -1;
    end
    #({half / 2});
    for (int step = 0; step < STEPS; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (step >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[chain][step - LENGTH[chain]] ^ INVERTED[chain])) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = step;
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][step] = 1'($urandom);
        scan_in[chain] = sent[chain][step];
      end
      #({SHIFT_PERIOD_NS});
    end

    result_file = $fopen("scan_shift.txt", "w");
    $fdisplay(result_file, "chain\\tflops\\tinverted\\tcompared\\twrong\\tfirst_wrong_step");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $fdisplay(result_file, "%0d\\t%0d\\t%0d\\t%0d\\t%0d\\t%0d", chain, LENGTH[chain], INVERTED[chain], compared[chain], wrong[chain], first_wrong[chain]);
      if (wrong[chain] > 0 || compared[chain] < {EXTRA_BITS}) begin
        $display("chain %0d: %0d of %0d bits wrong, first at step %0d", chain, wrong[chain], compared[chain], first_wrong[chain]);
        failed_chains++;
      end
    end
    $fclose(result_file);
    if (failed_chains > 0) begin
      $error("SCAN SHIFT FAILED: %0d of %0d chains", failed_chains, CHAINS);
    end else begin
      $display("SCAN SHIFT PASSED: %0d chains, %0d bits compared on each", CHAINS, {EXTRA_BITS});
    end
    $finish;
  end
endmodule
""")


def main():
    parser = argparse.ArgumentParser(description="Writes a scan shift testbench for a netlist and its chain table.")
    parser.add_argument("netlist")
    parser.add_argument("--chains", help="chain table of the layout (tsv), checked against the netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="folder for the testbench, the cell models and the file list")
    parser.add_argument("--platform-dir", required=True)
    parser.add_argument("--model", action="append", default=[], help="Verilog model of a macro")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="input held during shift; every other input is 0")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cut-chain", type=int, help="tie the scan input of this chain's middle flop low")
    add_spare_arguments(parser)
    arguments = parser.parse_args()

    try:
        os.makedirs(arguments.out, exist_ok=True)
        netlist = read_netlist(arguments.netlist)
        ports = top_ports(netlist, arguments.top)
        for port, width in (("scan_clk", 1), ("scan_in", None), ("scan_out", None)):
            if port not in ports or (width and ports[port][1] != width):
                raise BenchError(f"{arguments.top} has no port {port}")
        netlist, spares, spare_outputs, used_flops = spare_copy(netlist, arguments)
        cells = instances(netlist)
        check_kept_cells(netlist, cells, flop_masters(arguments.platform_dir), spare_outputs, used_flops)
        chains = trace_chains(netlist, cells, ports["scan_in"][1])

        # Every scan flop of the netlist is on a chain, once.
        scan_flops = {name for name, (master, pins) in cells.items() if "SI" in pins}
        listed = [flop for chain in chains.values() for flop in chain["flops"]]
        if len(listed) != len(set(listed)) or set(listed) != scan_flops:
            raise BenchError(f"{len(set(listed))} of the netlist's {len(scan_flops)} scan flops are on the chains")

        # The layout's chain table, where given, must tell the same order.
        if arguments.chains:
            table = read_chains(arguments.chains)
            for index, chain in chains.items():
                if index not in table or table[index]["flops"] != chain["flops"]:
                    raise BenchError(f"chain {index} of the netlist differs from {arguments.chains}")
                if table[index]["inverters"] != chain["inverters"]:
                    raise BenchError(f"chain {index} has {chain['inverters']} inverters, {arguments.chains} says {table[index]['inverters']}")

        netlist_path = arguments.netlist
        if arguments.cut_chain is not None:
            flops = chains[arguments.cut_chain]["flops"]
            victim = flops[len(flops) // 2]
            netlist = replace_pin(netlist, victim, "SI", "1'b0")
            print(f"chain {arguments.cut_chain} cut at {victim}")
        if spares or arguments.cut_chain is not None:
            netlist_path = os.path.join(arguments.out, os.path.basename(arguments.netlist))
            with open(netlist_path, "w") as handle:
                handle.write(netlist)

        values = {}
        for hold in arguments.hold:
            name, value = hold.split("=")
            if name not in ports or ports[name][0] != "input":
                raise BenchError(f"{name} is no input of {arguments.top}")
            values[name] = value
        values["scan_clk"] = 0
        values["scan_in"] = 0

        models = write_cell_models(arguments.platform_dir, arguments.out,
                                   {master for master, pins in cells.values()}, arguments.model)
        bench = os.path.join(arguments.out, "scan_shift_tb.sv")
        write_bench(bench, arguments.top, ports, chains, values, arguments.seed)
        write_file_list(os.path.join(arguments.out, "files.f"), models + arguments.model + [netlist_path, bench])
    except (BenchError, OSError, ValueError) as error:
        print(f"scan_shift_sim: {error}")
        return 1
    lengths = [len(chain["flops"]) for chain in chains.values()]
    print(f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, bench in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
