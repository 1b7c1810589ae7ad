#!/usr/bin/env python3
import argparse
import fnmatch
import os
import random
import re
import sys

from netlist_bench import (BenchError, instances, port_connections, read_netlist, replace_pin, top_ports,
                           write_cell_models, write_file_list)
from scan_shift_sim import add_spare_arguments, check_kept_cells, flop_masters, spare_copy

RESET_CYCLES = 20
OUTPUT_PINS = ("Y", "Q", "QN", "GCLK")


def pairs(items, what):
    found = []
    for item in items:
        if item.count("=") != 1:
            raise BenchError(f"{what} {item} is not NAME=VALUE")
        found.append(tuple(item.split("=")))
    return found


def break_driver(netlist, port):
    """The netlist with the first input of the cell that drives port left open."""
    match = re.search(rf"^\s*assign\s+{re.escape(port)}\s*=\s*(\S+?)\s*;", netlist, re.M)
    net = match.group(1) if match else port
    for name, (master, pins) in instances(netlist).items():
        if any(pins.get(pin) == net for pin in OUTPUT_PINS):
            inputs = [pin for pin in pins if pin not in OUTPUT_PINS]
            if not inputs:
                break
            print(f"{port}: input {inputs[0]} of {name} ({master}) left open")
            return replace_pin(netlist, name, inputs[0], "")
    raise BenchError(f"no cell drives {port}")


def write_bench(path, arguments, ports, clocks, resets, values, randoms, rng):
    declarations, connections = port_connections(ports, values)
    lines = ["`timescale 1ns/1ps", "module xprop_tb;", declarations, "",
             f"  {arguments.top} dut (", connections, "  );", ""]

    # Clocks start at random phases and all run from the beginning, resets included.
    lines.append("  // CLOCKS")
    for name, period in clocks.items():
        offset = rng.uniform(0, period)
        lines.append(f"  initial begin #({offset / 1000:.3f}); forever #({period / 2000:.4f}) {name} = !{name}; end")
    lines.append("")

    # Inputs change a quarter period away from every edge of their clock.
    lines.append("  // TRAFFIC")
    for clock, names in randoms.items():
        quarter = clocks[clock] / 4000
        updates = " ".join(f"{name} = $urandom;" for name in names)
        lines.append(f"  always @(posedge {clock}) begin #({quarter:.4f}); {updates} #({2 * quarter:.4f}); {updates} end")
    lines.append("")

    # The whole block is reset first, then each reset alone in mid-traffic.
    longest = max(clocks[clock] for name, clock in resets)
    phases = ["all resets"] + [f"{name} alone" for name, clock in resets]
    lines += ["  // RESETS",
              f"  localparam int PHASES = {len(phases)};",
              f"  localparam string PHASE_NAME [PHASES] = '{{{', '.join(chr(34) + phase + chr(34) for phase in phases)}}};",
              "  int phase;",
              "  bit checking;",
              "  initial begin"]
    lines.append(f"    #({RESET_CYCLES * longest / 1000:.3f});")
    lines.append("    checking = 1;")
    for name, clock in resets:
        lines.append(f"    #({rng.uniform(0, clocks[clock]) / 1000:.3f}) {name} = 1;")
    lines.append(f"    #({arguments.run_ns});")
    for index, (name, clock) in enumerate(resets):
        lines.append(f"    phase = {index + 1};")
        lines.append(f"    #({rng.uniform(0, clocks[clock]) / 1000:.3f}) {name} = 0;")
        lines.append(f"    #({RESET_CYCLES * clocks[clock] / 1000:.3f}) {name} = 1;")
        lines.append(f"    #({arguments.run_ns});")
    lines += ["    report();", "    $finish;", "  end", ""]

    # CHECKS
    known = " || ".join(f"$isunknown({name})" for name in arguments.known) or "0"
    qualified = pairs(arguments.qualified, "--qualified")
    valid = " || ".join(f"{flag} === 1'b1" for data, flag in qualified) or "0"
    data_unknown = " || ".join(f"({flag} === 1'b1 && $isunknown({data}))" for data, flag in qualified) or "0"
    idle_unknown = " || ".join(f"({flag} !== 1'b1 && $isunknown({data}))" for data, flag in qualified) or "0"
    lines += ["  // CHECKS",
              "  int samples [PHASES];",
              "  int unknown [PHASES];",
              "  int valid [PHASES];",
              "  int unknown_data [PHASES];",
              "  int idle_unknown_data [PHASES];",
              "  realtime first_failure = -1;",
              "",
              f"  always @(posedge {arguments.watch_clock}) begin",
              "    if (checking) begin",
              "      samples[phase]++;",
              f"      if ({valid}) valid[phase]++;",
              f"      if ({idle_unknown}) idle_unknown_data[phase]++;",
              f"      if ({known}) unknown[phase]++;",
              f"      if ({data_unknown}) unknown_data[phase]++;",
              f"      if (first_failure < 0 && (({known}) || ({data_unknown}))) begin",
              "        first_failure = $realtime;",
              f"        $display(\"unknown output at %0.1f ns, phase %s: {' '.join(name + '=%b' for name in arguments.known)}\",",
              f"                 $realtime, PHASE_NAME[phase]{''.join(', ' + name for name in arguments.known)});",
              "      end",
              "    end",
              "  end",
              "",
              "  task automatic report();",
              "    int result_file;",
              "    int failures;",
              "    result_file = $fopen(\"xprop.txt\", \"w\");",
              "    $fdisplay(result_file, \"phase\\tsamples\\tunknown_control\\tvalid\\tunknown_valid_data\\tunknown_idle_data\");",
              "    for (int index = 0; index < PHASES; index++) begin",
              "      $fdisplay(result_file, \"%s\\t%0d\\t%0d\\t%0d\\t%0d\\t%0d\", PHASE_NAME[index], samples[index], unknown[index],",
              "                valid[index], unknown_data[index], idle_unknown_data[index]);",
              "      failures += unknown[index] + unknown_data[index] + (samples[index] == 0);",
              "    end",
              "    $fclose(result_file);",
              "    if (failures > 0) begin",
              "      $error(\"XPROP FAILED: %0d samples with an unknown output, or a phase without samples\", failures);",
              "    end else begin",
              "      $display(\"XPROP PASSED: %0d phases\", PHASES);",
              "    end",
              "  endtask",
              "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Writes a four-state testbench that resets a netlist "
                                     "domain by domain and watches its outputs for unknowns.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="folder for the testbench, the cell models and the file list")
    parser.add_argument("--platform-dir", required=True)
    parser.add_argument("--model", action="append", default=[], help="Verilog model of a macro")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=PERIOD_PS")
    parser.add_argument("--reset", action="append", default=[], metavar="PORT=CLOCK", help="active-low reset and its clock")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--random", action="append", default=[], metavar="PATTERN=CLOCK",
                        help="inputs that take random values between the edges of the clock")
    parser.add_argument("--known", action="append", default=[], metavar="PORT", help="output that must never be unknown")
    parser.add_argument("--qualified", action="append", default=[], metavar="DATA=VALID",
                        help="output that must be known while its valid is 1")
    parser.add_argument("--watch-clock", required=True, help="outputs are sampled at its rising edges")
    parser.add_argument("--run-ns", type=float, default=2000.0, help="traffic after each reset")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break-driver", metavar="PORT", help="leave an input of the cell that drives PORT open")
    add_spare_arguments(parser)
    arguments = parser.parse_args()

    try:
        os.makedirs(arguments.out, exist_ok=True)
        netlist = read_netlist(arguments.netlist)
        ports = top_ports(netlist, arguments.top)
        netlist, spares, spare_outputs, used_flops = spare_copy(netlist, arguments)
        cells = instances(netlist)
        check_kept_cells(netlist, cells, flop_masters(arguments.platform_dir), spare_outputs, used_flops)
        inputs = [name for name, (direction, width) in ports.items() if direction == "input"]
        clocks = {name: float(period) for name, period in pairs(arguments.clock, "--clock")}
        resets = pairs(arguments.reset, "--reset")
        values = dict(pairs(arguments.hold, "--hold"))
        randoms = {}
        for pattern, clock in pairs(arguments.random, "--random"):
            matched = fnmatch.filter(inputs, pattern)
            if not matched or clock not in clocks:
                raise BenchError(f"--random {pattern}={clock} matches no input or names no clock")
            randoms.setdefault(clock, []).extend(matched)
        values.update({name: 0 for name in clocks})
        values.update({name: 0 for name, clock in resets})
        for name in values:
            if name not in inputs:
                raise BenchError(f"{name} is no input of {arguments.top}")
        driven = set(values) | {name for names in randoms.values() for name in names}
        if driven != set(inputs):
            raise BenchError(f"inputs left undriven: {sorted(set(inputs) - driven)}")
        watched = list(arguments.known) + [name for pair in pairs(arguments.qualified, "--qualified") for name in pair]
        for name in watched:
            if name not in ports or ports[name][0] != "output":
                raise BenchError(f"{name} is no output of {arguments.top}")
        if arguments.watch_clock not in clocks or any(clock not in clocks for name, clock in resets):
            raise BenchError("the watch clock and every reset's clock must be among the clocks")

        netlist_path = arguments.netlist
        if arguments.break_driver:
            netlist = break_driver(netlist, arguments.break_driver)
        if spares or arguments.break_driver:
            netlist_path = os.path.join(arguments.out, os.path.basename(arguments.netlist))
            with open(netlist_path, "w") as handle:
                handle.write(netlist)

        models = write_cell_models(arguments.platform_dir, arguments.out,
                                   {master for master, pins in cells.values()}, arguments.model)
        bench = os.path.join(arguments.out, "xprop_tb.sv")
        write_bench(bench, arguments, ports, clocks, resets, values, randoms, random.Random(arguments.seed))
        write_file_list(os.path.join(arguments.out, "files.f"), models + arguments.model + [netlist_path, bench])
    except (BenchError, OSError, ValueError) as error:
        print(f"xprop_sim: {error}")
        return 1
    print(f"{len(clocks)} clocks, {len(resets)} resets, bench in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
