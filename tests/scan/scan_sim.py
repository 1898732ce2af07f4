import argparse
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_VERILOG = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
KIT_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
CHAINS = 8
TOP = "lfnst"

# A flop output changes this long after its clock edge. The clock tree is
# made of zero-delay buffers here, so a flop late in the tree would otherwise
# take its neighbour's new value on the same edge.
CLOCK_TO_OUTPUT_NS = 0.05


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def run(command, log, env=None):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env)
    return result.returncode


# NETLIST FROM THE DATABASE
def write_netlist(odb, folder):
    netlist = os.path.join(folder, "lfnst_scan.v")
    env = dict(os.environ, ODB=odb, NETLIST=netlist)
    script = os.path.join(ROOT, "tests", "scan", "write_netlist.tcl")
    if run(["openroad", "-no_init", "-exit", script], os.path.join(folder, "netlist.log"), env) or not os.path.isfile(netlist):
        fail(f"openroad could not write the netlist of {odb}, see {folder}/netlist.log")
    return netlist


# CELL MODELS
# The kit ships Verilog for its RVT cells only. Every LVT and SLVT cell of the
# netlist gets a module of its own name around the RVT model of the same
# function, and flops get their clock-to-output delay there.
def kit_files():
    files = []
    for group in KIT_GROUPS:
        found = sorted(glob.glob(os.path.join(KIT_VERILOG, f"asap7sc7p5t_{group}_RVT_*.v")))
        if not found:
            fail(f"no kit model for the {group} cells in {KIT_VERILOG}")
        files.append(found[0])
    return files


def kit_modules(files):
    """Pin directions of every kit module, in declaration order."""
    modules = {}
    for path in files:
        with open(path) as source:
            text = source.read()
        for name, pins, body in re.findall(r"\bmodule\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)\bendmodule", text, re.S):
            directions = {}
            for direction, names in re.findall(r"\b(input|output)\b([^;]*);", body):
                for pin in re.findall(r"\w+", names):
                    directions[pin] = direction
            modules[name] = [(pin, directions[pin]) for pin in re.findall(r"\w+", pins)]
    return modules


def is_flop(cell):
    return re.match(r"(DFF|SDF)", cell) is not None


def write_wrappers(cell_types, modules, folder):
    path = os.path.join(folder, "cells.v")
    pins_of = {}
    with open(path, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for cell in sorted(cell_types):
            match = re.fullmatch(r"(\w+)_ASAP7_75t_(L|SL)", cell)
            if not match:
                continue
            kit = f"{match.group(1)}_ASAP7_75t_R"
            if kit not in modules:
                fail(f"the kit has no model {kit} for {cell}")
            pins = modules[kit]
            pins_of[cell] = dict(pins)
            delay = f"#{CLOCK_TO_OUTPUT_NS} " if is_flop(cell) else ""
            declarations = [f"{direction} {pin}" for pin, direction in pins]
            connections = []
            assigns = []
            for pin, direction in pins:
                if direction == "output":
                    connections.append(f".{pin}(kit_{pin})")
                    assigns.append(f"  wire kit_{pin};\n  assign {delay}{pin} = kit_{pin};\n")
                else:
                    connections.append(f".{pin}({pin})")
            out.write(f"module {cell} ({', '.join(declarations)});\n")
            out.write("".join(assigns))
            out.write(f"  {kit} kit_model ({', '.join(connections)});\n")
            out.write("endmodule\n")
    return path, pins_of


def macro_pins(paths):
    pins_of = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            found = re.findall(r"\b(input|output)\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body)
            pins_of[name] = {pin: direction for direction, pin in found}
    return pins_of


# NETLIST
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|([A-Za-z_][\w$]*)|(\d+)|(.)", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, constant, word, number, symbol = match.groups()
        if escaped:
            yield escaped[1:]
        elif constant:
            yield "'" + constant
        elif word or number:
            yield word or number
        elif symbol:
            yield symbol


class Netlist:
    def __init__(self, path):
        with open(path) as source:
            text = source.read()
        start = re.search(rf"\bmodule\s+{TOP}\b", text)
        if not start:
            fail(f"{path} has no module {TOP}")
        stream = list(tokens(text[start.start():text.index("endmodule", start.start())]))
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.assigns = {}
        statement = []
        for token in stream[stream.index(";") + 1:]:
            if token == ";":
                self.statement(statement)
                statement = []
            else:
                statement.append(token)

    def range_of(self, words):
        if words and words[0] == "[":
            return (int(words[1]), int(words[3])), words[5:]
        return None, words

    def statement(self, words):
        head = words[0]
        if head in ("input", "output", "inout", "wire"):
            bits, names = self.range_of(words[1:])
            for name in names:
                if name == ",":
                    continue
                self.ranges[name] = bits
                if head != "wire":
                    self.ports[name] = head
        elif head == "assign":
            equal = words.index("=")
            left, right = self.bits(words[1:equal]), self.bits(words[equal + 1:])
            for target, source in zip(left, right):
                self.assigns[target] = source
        else:
            cell, name = words[0], words[1]
            pins = {}
            position = 3
            while position < len(words) and words[position] == ".":
                pin = words[position + 1]
                depth, end = 0, position + 2
                while True:
                    depth += {"(": 1, ")": -1}.get(words[end], 0)
                    end += 1
                    if depth == 0:
                        break
                pins[pin] = self.bits(words[position + 3:end - 1])
                position = end + (words[end] == "," if end < len(words) else 0)
            self.instances[name] = (cell, pins)

    def bits(self, words):
        if not words:
            return []
        if words[0] == "{":
            result, part, depth = [], [], 0
            for word in words[1:-1]:
                depth += {"{": 1, "}": -1}.get(word, 0)
                if word == "," and depth == 0:
                    result += self.bits(part)
                    part = []
                else:
                    part.append(word)
            return result + self.bits(part)
        name = words[0]
        if name.startswith("'"):
            width, value = name[1:].split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"const{number >> k & 1}" for k in reversed(range(int(width)))]
        if len(words) >= 4 and words[1] == "[" and words[3] == "]":
            return [f"{name}[{words[2]}]"]
        if len(words) >= 6 and words[1] == "[" and words[3] == ":":
            high, low = int(words[2]), int(words[4])
            step = -1 if high >= low else 1
            return [f"{name}[{k}]" for k in range(high, low + step, step)]
        bits = self.ranges.get(name)
        if bits:
            high, low = bits
            step = -1 if high >= low else 1
            return [f"{name}[{k}]" for k in range(high, low + step, step)]
        return [name]


# CHAIN TRACE
# Each chain is followed from its scan output back to its scan input, through
# buffers, inverters and the scan flops' SI pins. Every QN pin and inverter on
# the way flips the data.
def kind_of(cell):
    if re.match(r"SDF", cell):
        return "scan"
    if re.match(r"(BUF|HB\d)", cell):
        return "buffer"
    if re.match(r"(INV|CKINV)", cell):
        return "inverter"
    return "other"


def trace(netlist, pins_of):
    drivers = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, bits in pins.items():
            if pins_of.get(cell, {}).get(pin) == "output":
                for bit in bits:
                    drivers[bit] = (name, pin)
    for port, direction in netlist.ports.items():
        if direction == "input":
            for bit in netlist.bits([port]):
                drivers[bit] = ("port", bit)

    chains = []
    for chain in range(CHAINS):
        net = f"scan_out[{chain}]"
        flops, inversions, visited = [], 0, set()
        while True:
            if net in netlist.assigns:
                net = netlist.assigns[net]
                continue
            driver = drivers.get(net)
            if driver is None:
                fail(f"chain {chain}: net {net} has no driver")
            name, pin = driver
            if name == "port":
                if pin != f"scan_in[{chain}]":
                    fail(f"chain {chain}: reaches input port {pin} instead of scan_in[{chain}]")
                break
            if name in visited:
                fail(f"chain {chain}: loops through {name}")
            visited.add(name)
            cell, pins = netlist.instances[name]
            kind = kind_of(cell)
            if kind == "scan" and pin == "QN":
                flops.append(name)
                inversions += 1
                net = pins["SI"][0]
            elif kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                net = pins["A"][0]
            else:
                fail(f"chain {chain}: {net} is driven by {cell} {name} pin {pin}")
        chains.append((list(reversed(flops)), inversions % 2))
    return chains


def rename_clashes(source_path, target_path, netlist, cell_types):
    clashing = set(netlist.instances) & set(netlist.ranges)
    declaration = re.compile(r"^(\s*)(\w+)(\s+)\\?(\S+)(\s+\()")
    count = 0
    with open(source_path) as source, open(target_path, "w") as target:
        for line in source:
            match = declaration.match(line)
            if match and match.group(2) in cell_types and match.group(4) in clashing:
                indent, cell, space, name, rest = match.groups()
                line = f"{indent}{cell}{space}\\{name}_instance {rest.lstrip()}" + line[match.end():]
                count += 1
            target.write(line)
    return count


def stitched_chains(path):
    """Chains as the stitch stage wrote them, from scan input to scan output.

    Each line is a Tcl list whose names keep the database's escapes before
    brackets, which the Verilog writer drops.
    """
    chains = {}
    with open(path) as source:
        for line in source:
            words = [braced or bare for braced, bare in re.findall(r"\{([^{}]*)\}|(\S+)", line)]
            if words:
                chains[int(words[0])] = [word.replace("\\", "") for word in words[2:]]
    return chains


# SIMULATION
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--chains", help="chain file of the stitch stage, default scan_chains.txt beside the database")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "verif", "scan"))
    arguments = parser.parse_args()
    folder = os.path.abspath(arguments.out)
    os.makedirs(folder, exist_ok=True)
    odb = os.path.abspath(arguments.odb)
    if not os.path.isfile(odb):
        fail(f"no database at {odb}")
    chain_file = arguments.chains or os.path.join(os.path.dirname(odb), "scan_chains.txt")
    if not os.path.isfile(chain_file):
        fail(f"no chain file at {chain_file}")

    netlist_path = write_netlist(odb, folder)
    netlist = Netlist(netlist_path)
    cell_types = {cell for cell, _ in netlist.instances.values()}
    files = kit_files()
    wrappers, pins_of = write_wrappers(cell_types, kit_modules(files), folder)
    macros = sorted(glob.glob(os.path.join(ROOT, "rtl", "macros", "*.v")))
    pins_of.update(macro_pins(macros))
    missing = sorted(cell_types - set(pins_of))
    if missing:
        fail(f"no model for {', '.join(missing)}")

    # Every flop must be on a chain, in the order that the stitch stage chose.
    chains = trace(netlist, pins_of)
    expected = stitched_chains(chain_file)
    flops = {name for name, (cell, _) in netlist.instances.items() if is_flop(cell)}
    on_chains = set()
    for chain, (order, invert) in enumerate(chains):
        print(f"netlist chain {chain}: {len(order)} flops, {'inverting' if invert else 'not inverting'}")
        if order != expected.get(chain):
            fail(f"chain {chain} of the netlist is not the chain in {chain_file}")
        on_chains.update(order)
    print(f"{len(on_chains)} of {len(flops)} flops on the chains")
    if flops - on_chains:
        fail(f"{len(flops - on_chains)} flops on no chain, for example {sorted(flops - on_chains)[0]}")

    # Verilog keeps instances and nets in one name space. An instance that
    # shares its name with a net is renamed in the simulated copy, and counted.
    simulated = os.path.join(folder, "lfnst_scan_sim.v")
    clashes = rename_clashes(netlist_path, simulated, netlist, cell_types)
    if clashes:
        print(f"note: {clashes} instances share their names with nets and are renamed for the simulation")

    image = os.path.join(folder, "scan.vvp")
    sources = [os.path.join(ROOT, "tests", "scan", "lfnst_scan_tb.sv"), simulated, wrappers] + files + macros
    if run(["iverilog", "-g2012", "-o", image, "-s", "lfnst_scan_tb"] + sources, os.path.join(folder, "build.log")):
        fail(f"iverilog failed, see {folder}/build.log")
    plusargs = [f"+length{chain}={len(order)}" for chain, (order, _) in enumerate(chains)]
    plusargs += [f"+invert{chain}={invert}" for chain, (_, invert) in enumerate(chains)]
    log = os.path.join(folder, "scan.log")
    code = run(["vvp", "-n", image] + plusargs, log)
    with open(log) as source:
        lines = [line.rstrip() for line in source if line.strip()]
    for line in lines:
        if line.startswith(("SCAN", "chain", "mismatch")):
            print(line)
    if code or "SCAN PASS" not in lines:
        fail(f"the shift simulation did not pass, see {log}")


if __name__ == "__main__":
    main()
