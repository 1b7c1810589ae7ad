import os
import re

FLAVOURS = ("R", "L", "SL")
FLOP_DELAY_NS = 0.01
KIT_MODELS = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v")


class BenchError(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


# CELL MODELS
# The kit ships RVT models only, so each flavour gets a run-time copy with its own suffix. Every
# register output is given 10 ps, because with specify blocks off the clock tree has no delay and
# a register clocked a few buffers later could otherwise take its neighbour's new value.
def write_cell_models(platform_dir, out_dir, masters, macro_models):
    source_dir = os.path.join(platform_dir, "verilog", "stdcell")
    text = ""
    for name in KIT_MODELS:
        path = os.path.join(source_dir, name)
        if not os.path.isfile(path):
            raise BenchError(f"{path} is missing")
        with open(path) as handle:
            body = handle.read()
        if "SEQ" in name:
            body, count = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);",
                                  rf"\1buf #({FLOP_DELAY_NS}) (\2, \3);", body, flags=re.M)
            if count == 0:
                raise BenchError(f"no register output found in {path}")
        text += body + "\n"

    # Every kit file repeats the same primitives, which are kept once.
    primitives = {}
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive\n", text, re.M | re.S):
        primitives.setdefault(match.group(1), match.group(0))
    text = re.sub(r"^primitive\s+(\w+).*?^endprimitive\n", "", text, flags=re.M | re.S)
    path = os.path.join(out_dir, "cells_primitives.v")
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n" + "".join(primitives.values()))
    paths = [path]
    for flavour in FLAVOURS:
        copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
        path = os.path.join(out_dir, f"cells_{flavour}.v")
        with open(path, "w") as handle:
            handle.write(copy)
        paths.append(path)

    # Taps, fillers and decaps have no model, and no pins in the netlist.
    defined = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    defined = {re.sub(r"_ASAP7_75t_R$", f"_ASAP7_75t_{flavour}", name) for name in defined for flavour in FLAVOURS}
    for path in macro_models:
        with open(path) as handle:
            defined |= set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    stubs = []
    for master in sorted(set(masters) - defined):
        if not re.match(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$", master):
            raise BenchError(f"no simulation model for {master}")
        stubs.append(f"module {master} ();\nendmodule\n")
    path = os.path.join(out_dir, "cells_physical.v")
    with open(path, "w") as handle:
        handle.write("".join(stubs))
    paths.append(path)
    return paths


# NETLIST
def read_netlist(path):
    if not os.path.isfile(path):
        raise BenchError(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def top_ports(netlist, top):
    match = re.search(rf"^module {re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", netlist, re.M | re.S)
    if match is None:
        raise BenchError(f"module {top} not found")
    ports = {}
    for declaration in re.finditer(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", match.group(2), re.M):
        direction, _, msb, lsb, names = declaration.groups()
        width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
        for name in names.split(","):
            ports[plain(name)] = (direction, width)
    order = [plain(name) for name in match.group(1).split(",")]
    if sorted(order) != sorted(ports):
        raise BenchError(f"the port list of {top} and its declarations differ")
    return ports


def instances(netlist):
    """Cell instances as {name: (master, {pin: net})}."""
    found = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", netlist, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
        found[plain(name)] = (master, pins)
    return found


def replace_pin(netlist, instance, pin, net):
    """The netlist with one pin of one instance connected to net."""
    pattern = re.compile(rf"(^\s*\w+\s+\\?{re.escape(instance)}\s*\(.*?\.{pin}\s*\()([^()]*)(\))", re.M | re.S)
    changed, count = pattern.subn(lambda match: match.group(1) + net + match.group(3), netlist, count=1)
    if count != 1:
        raise BenchError(f"pin {pin} of {instance} not found")
    return changed


def port_connections(ports, values):
    """Declarations of the bench's signals and the instance's connections, one per port."""
    declarations = []
    connections = []
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            declarations.append(f"  logic {vector}{name} = {values.get(name, 0)};")
        else:
            declarations.append(f"  wire {vector}{name};")
        connections.append(f"    .{name}({name})")
    return "\n".join(declarations), ",\n".join(connections)


def write_file_list(path, files):
    with open(path, "w") as handle:
        for name in files:
            handle.write(os.path.abspath(name) + "\n")
