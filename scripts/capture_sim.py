#!/usr/bin/env python3
import argparse
import fnmatch
import os
import random
import re
import sys

from netlist_bench import (BenchError, instances, port_connections, read_netlist, top_ports, write_cell_models,
                           write_file_list)
from scan_shift_sim import OUTPUT_PINS, add_spare_arguments, check_kept_cells, flop_masters, spare_copy, trace_chains

PERIOD_NS = 10.0
GROUPS = ("written_count", "flush_data", "tracker_data")
EXAMPLES = 3


def load_parities(netlist, cells, chains):
    """{chain: [parity]}: flop p holds the bit that entered the chain's scan input, inverted parity[p] times."""
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, master, pin))
    aliases = {}
    for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", netlist, re.M):
        aliases.setdefault(source, []).append(target)

    def inverters(start, flop):
        pending = [(start, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop(0)
            if net in seen:
                continue
            seen.add(net)
            pending += [(alias, inverted) for alias in aliases.get(net, [])]
            for name, master, pin in loads.get(net, []):
                if name == flop and pin == "SI":
                    return inverted
                if pin == "A" and re.match(r"(BUF|HB\d|INV)", master):
                    pending.append((cells[name][1]["Y"], inverted + master.startswith("INV")))
        raise BenchError(f"no path from {start} to the scan input of {flop}")

    # A mux-D scan flop takes SI as it is and drives its complement on QN.
    parities = {}
    for index, chain in chains.items():
        parity = 0
        net = f"scan_in[{index}]"
        parities[index] = []
        for flop in chain["flops"]:
            parity ^= inverters(net, flop) % 2
            parities[index].append(parity)
            parity ^= 1
            net = cells[flop][1]["QN"]
    return parities


def group_of(name):
    for index, group in enumerate(GROUPS):
        if f".{group}[" in name:
            return index
    return len(GROUPS)


def reference(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def hex_literal(bits):
    value = sum(bit << index for index, bit in enumerate(bits))
    return f"{len(bits)}'h{value:x}"


def write_bench(path, top, ports, values, chains, flops, loaded, send):
    names = GROUPS + ("other",)
    groups = [group_of(name) for name in flops]
    sizes = [groups.count(index) for index in range(len(names))]
    lengths = [len(chains[index]["flops"]) for index in sorted(chains)]
    steps = max(lengths)
    declarations, connections = port_connections(ports, values)
    quarter = PERIOD_NS / 4
    summary = ", ".join(f"{name} %0d" for name in names)
    counts = ", ".join(f"count[{index}]" for index in range(len(names)))
    lines = [f"""`timescale 1ns/10ps
module capture_tb;
  localparam int FLOPS = {len(flops)};
  localparam int CHAINS = {len(lengths)};
  localparam int STEPS = {steps};
  localparam int GROUPS = {len(names)};
  localparam int EXAMPLES = {EXAMPLES};
  localparam int LENGTH [CHAINS] = '{{{", ".join(str(length) for length in lengths)}}};
  localparam bit [STEPS-1:0] SEND [CHAINS] = '{{{", ".join(hex_literal(send[index]) for index in sorted(chains))}}};
  localparam bit [FLOPS-1:0] LOADED_QN = {hex_literal([1 - bit for bit in loaded])};
  localparam string GROUP_NAME [GROUPS] = '{{{", ".join(f'"{name}"' for name in names)}}};
  localparam int GROUP_SIZE [GROUPS] = '{{{", ".join(str(size) for size in sizes)}}};
  localparam int GROUP [FLOPS] = '{{{", ".join(str(group) for group in groups)}}};
  localparam string NAME [FLOPS] = '{{{", ".join(f'"{name}"' for name in flops)}}};

{declarations}

  {top} dut (
{connections}
  );

  // FLOP STATES
  // The scan flops have no Q pin, so each state is read inverted from QN.
  wire [FLOPS-1:0] state_n;
"""]
    lines += [f"  assign state_n[{index}] = dut.{reference(name)}.QN;\n" for index, name in enumerate(flops)]
    lines.append(f"""
  // SCAN CLOCK
  task automatic cycle();
    #({quarter}) scan_clk = 1;
    #({2 * quarter}) scan_clk = 0;
    #({quarter});
  endtask

  // CHECKS
  int result_file;
  int failures;

  task automatic check_load();
    int wrong;
    for (int flop = 0; flop < FLOPS; flop++) begin
      if (state_n[flop] !== LOADED_QN[flop]) begin
        if (wrong < EXAMPLES) begin
          $display("  %s holds %b, the pattern %b", NAME[flop], ~state_n[flop], ~LOADED_QN[flop]);
        end
        wrong++;
      end
    end
    $display("after load: %0d of %0d scan flops differ from the pattern", wrong, FLOPS);
    failures += wrong;
  endtask

  task automatic check_unknown(input string point);
    int count [GROUPS];
    int shown [GROUPS];
    int total;
    for (int flop = 0; flop < FLOPS; flop++) begin
      if ($isunknown(state_n[flop])) begin
        count[GROUP[flop]]++;
        total++;
      end
    end
    $display("%s: %0d of %0d scan flops unknown ({summary})", point, total, FLOPS, {counts});
    for (int flop = 0; flop < FLOPS; flop++) begin
      if ($isunknown(state_n[flop]) && shown[GROUP[flop]] < EXAMPLES) begin
        $display("  %s", NAME[flop]);
        shown[GROUP[flop]]++;
      end
    end
    for (int group = 0; group < GROUPS; group++) begin
      $fdisplay(result_file, "%s\\t%s\\t%0d\\t%0d", point, GROUP_NAME[group], GROUP_SIZE[group], count[group]);
    end
    failures += total;
  endtask

  // LOAD, CAPTURE AND UNLOAD
  int unknown_out [CHAINS];
  int unloaded;
  int unknown_bits;

  initial begin
    result_file = $fopen("capture.txt", "w");
    $fdisplay(result_file, "point\\tgroup\\tflops\\tunknown");

    for (int step = 0; step < STEPS; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = SEND[chain][step];
      end
      cycle();
    end
    scan_in = '0;
    check_load();

    scan_en = 0;
    cycle();
    check_unknown("after capture 1");
    cycle();
    cycle();
    check_unknown("after captures 2 and 3");

    scan_en = 1;
    for (int step = 0; step < STEPS; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (step < LENGTH[chain]) begin
          unloaded++;
          if ($isunknown(scan_out[chain])) begin
            unknown_out[chain]++;
          end
        end
      end
      cycle();
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (unknown_out[chain] > 0) begin
        $display("  chain %0d: %0d of %0d bits unknown", chain, unknown_out[chain], LENGTH[chain]);
      end
      unknown_bits += unknown_out[chain];
    end
    $display("scan_out: %0d of %0d bits shifted out unknown", unknown_bits, unloaded);
    $fdisplay(result_file, "unload\\tscan_out\\t%0d\\t%0d", unloaded, unknown_bits);
    failures += unknown_bits;
    $fclose(result_file);

    if (failures > 0 || unloaded != FLOPS) begin
      $error("CAPTURE FAILED: %0d unknown or wrong flop states and bits, %0d of %0d flops shifted out", failures, unloaded, FLOPS);
    end else begin
      $display("CAPTURE PASSED: %0d scan flops on %0d chains known after every capture and unload", FLOPS, CHAINS);
    end
    $finish;
  end
endmodule
""")
    with open(path, "w") as handle:
        handle.write("".join(lines))
    return dict(zip(names, sizes))


def main():
    parser = argparse.ArgumentParser(description="Writes a four-state testbench that loads the scan chains, "
                                     "pulses the scan clock in capture with every SRAM read unknown, and "
                                     "looks for unknowns in the scan flops and at the scan outputs.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="folder for the testbench, the cell models and the file list")
    parser.add_argument("--platform-dir", required=True)
    parser.add_argument("--model", action="append", default=[], help="Verilog model of a macro")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="input held throughout; every other input but the scan ports is 0")
    parser.add_argument("--load", action="append", default=[], metavar="PATTERN=BIT",
                        help="state loaded into the scan flops whose names match; the others get seeded bits")
    parser.add_argument("--seed", type=int, default=1)
    add_spare_arguments(parser)
    arguments = parser.parse_args()

    try:
        os.makedirs(arguments.out, exist_ok=True)
        netlist = read_netlist(arguments.netlist)
        ports = top_ports(netlist, arguments.top)
        for port in ("scan_clk", "scan_en", "scan_in", "scan_out"):
            if port not in ports:
                raise BenchError(f"{arguments.top} has no port {port}")
        netlist, spares, spare_outputs, used_flops = spare_copy(netlist, arguments)
        cells = instances(netlist)
        check_kept_cells(netlist, cells, flop_masters(arguments.platform_dir), spare_outputs, used_flops)
        chains = trace_chains(netlist, cells, ports["scan_in"][1])

        # Every scan flop of the netlist is on a chain, once.
        scan_flops = {name for name, (master, pins) in cells.items() if "SI" in pins}
        flops = [flop for index in sorted(chains) for flop in chains[index]["flops"]]
        if not flops:
            raise BenchError("the netlist has no scan flops")
        if len(flops) != len(set(flops)) or set(flops) != scan_flops:
            raise BenchError(f"{len(set(flops))} of the netlist's {len(scan_flops)} scan flops are on the chains")
        for flop in flops:
            if "QN" not in cells[flop][1]:
                raise BenchError(f"scan flop {flop} ({cells[flop][0]}) has no QN pin")

        # PATTERN
        rng = random.Random(arguments.seed)
        state = {flop: rng.getrandbits(1) for flop in flops}
        for item in arguments.load:
            pattern, _, bit = item.rpartition("=")
            matched = fnmatch.filter(flops, pattern)
            if not matched or bit not in ("0", "1"):
                raise BenchError(f"--load {item} matches no scan flop or gives no bit")
            state.update({flop: int(bit) for flop in matched})
            print(f"{len(matched)} scan flops matching {pattern} loaded with {bit}")

        # The bit sent at step s ends in flop STEPS - 1 - s of its chain.
        parities = load_parities(netlist, cells, chains)
        steps = max(len(chain["flops"]) for chain in chains.values())
        send = {}
        for index, chain in chains.items():
            send[index] = [0] * steps
            for position, flop in enumerate(chain["flops"]):
                send[index][steps - 1 - position] = state[flop] ^ parities[index][position]

        values = {}
        for hold in arguments.hold:
            name, _, value = hold.partition("=")
            if name not in ports or ports[name][0] != "input" or name.startswith("scan_"):
                raise BenchError(f"{name} is no input of {arguments.top} that the bench leaves alone")
            values[name] = value
        values.update(scan_clk=0, scan_en=1, scan_in=0)

        netlist_path = arguments.netlist
        if spares:
            netlist_path = os.path.join(arguments.out, os.path.basename(arguments.netlist))
            with open(netlist_path, "w") as handle:
                handle.write(netlist)

        models = write_cell_models(arguments.platform_dir, arguments.out,
                                   {master for master, pins in cells.values()}, arguments.model)
        bench = os.path.join(arguments.out, "capture_tb.sv")
        sizes = write_bench(bench, arguments.top, ports, values, chains, flops, [state[flop] for flop in flops], send)
        write_file_list(os.path.join(arguments.out, "files.f"), models + arguments.model + [netlist_path, bench])
    except (BenchError, OSError, ValueError) as error:
        print(f"capture_sim: {error}")
        return 1
    print(f"{len(flops)} scan flops on {len(chains)} chains ({', '.join(f'{name} {size}' for name, size in sizes.items())}), "
          f"bench in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
