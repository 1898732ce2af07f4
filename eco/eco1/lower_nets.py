import argparse
import glob
import gzip
import os
import random
import re
import sys

# LIBERTY FUNCTIONS
LIBRARY_GROUPS = ("AO", "OA", "INVBUF", "SIMPLE")


def read_functions(platform):
    functions = {}
    paths = []
    for group in LIBRARY_GROUPS:
        for vt in ("LVT", "SLVT"):
            paths += glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
    if len(paths) != 2 * len(LIBRARY_GROUPS):
        sys.exit(f"LOWER FAIL: expected {2 * len(LIBRARY_GROUPS)} Liberty files, found {len(paths)}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def python_expression(function):
    text = function.replace("!", "~").replace("'", "").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|^()]", text):
        raise ValueError(f"cannot read function {function}")
    return text


# NETLIST
def read_netlist(path):
    """Instances as (master, name, {pin: net}), and the output and input ports."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    inputs, outputs, instances = [], [], []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output"):
            match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            for name in match.group(5).split(","):
                name = name.strip().lstrip("\\")
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    names = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    names = [name]
                (inputs if words[0] == "input" else outputs).extend(names)
            continue
        if words[0] == "wire":
            continue
        if words[0] == "assign":
            match = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$", statement)
            if not match:
                sys.exit(f"LOWER FAIL: unread statement: {statement[:80]}")
            target, source = (name.lstrip("\\").replace("\\", "") for name in match.groups())
            instances.append(("assign", f"assign {target}", {"A": source, "Y": target}))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit(f"LOWER FAIL: unread statement: {statement[:80]}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]*)\s*\)", match.group(3)):
            if net:
                pins[pin] = net.lstrip("\\").replace("\\", "")
        instances.append((match.group(1), match.group(2).lstrip("\\").replace("\\", ""), pins))
    return inputs, outputs, instances


def register_base(name):
    """The register that a flop or one of its clones holds."""
    return re.sub(r"_clone\d+$", "", name)


# SIMULATION
class Design:
    def __init__(self, netlist, functions):
        self.inputs, self.outputs, self.instances = read_netlist(netlist)
        self.functions = dict(functions, assign={"Y": "A"})
        functions = self.functions
        self.flops = {}
        self.gates = []
        self.leaves = {}
        drivers = {}
        for master, name, pins in self.instances:
            if master.startswith("SDFH"):
                self.flops[name] = pins
                if "QN" in pins:
                    drivers[pins["QN"]] = ("flop", name)
            elif master in functions:
                for pin, function in functions[master].items():
                    if pin in pins:
                        drivers[pins[pin]] = ("gate", len(self.gates))
                        self.gates.append((master, name, pin, python_expression(function), pins))
            else:
                for pin, net in pins.items():
                    if pin in ("Y", "QN", "Q", "GCLK") or re.match(r"(rd_out|R\d_data|rd_data)", pin):
                        drivers[net] = ("leaf", name)
        self.drivers = drivers
        self.order = self._order()

    def _order(self):
        inputs_of = []
        for master, name, pin, expression, pins in self.gates:
            names = set(re.findall(r"[A-Za-z_]\w*", expression))
            inputs_of.append([pins[p] for p in names if p in pins])
        state = [0] * len(self.gates)
        order = []
        for start in range(len(self.gates)):
            if state[start]:
                continue
            stack = [(start, iter(inputs_of[start]))]
            state[start] = 1
            while stack:
                gate, pending = stack[-1]
                advanced = False
                for net in pending:
                    driver = self.drivers.get(net)
                    if driver and driver[0] == "gate":
                        other = driver[1]
                        if state[other] == 1:
                            sys.exit(f"LOWER FAIL: combinational loop through {self.gates[other][1]}")
                        if state[other] == 0:
                            state[other] = 1
                            stack.append((other, iter(inputs_of[other])))
                            advanced = True
                            break
                if not advanced:
                    state[gate] = 2
                    order.append(gate)
                    stack.pop()
        return order

    def evaluate(self, states, width, rng):
        """Net values for register states given per register base."""
        mask = (1 << width) - 1
        values = {}
        for net in self.inputs:
            values[net] = rng.getrandbits(width)
        for net, driver in self.drivers.items():
            if driver[0] == "leaf":
                values[net] = rng.getrandbits(width)
        for name, pins in self.flops.items():
            base = register_base(name)
            if base not in states:
                states[base] = rng.getrandbits(width)
            values[pins["QN"]] = ~states[base] & mask
        for gate in self.order:
            master, name, pin, expression, pins = self.gates[gate]
            scope = {p: values.get(n, 0) for p, n in pins.items()}
            if expression.strip() in ("0", "1"):
                values[pins[pin]] = mask if expression.strip() == "1" else 0
            else:
                values[pins[pin]] = eval(expression, {}, scope) & mask
        for net in ("1'b0", "1'b1"):
            values[net] = 0 if net.endswith("0") else mask
        return values


# REFERENCE
def find_register(states_names, pattern):
    found = {}
    for base in states_names:
        match = re.fullmatch(pattern, base)
        if match:
            found[int(match.group(1)) if match.groups() else 0] = base
    return found


def lower_reference(design, states, width):
    bases = {register_base(name) for name in design.flops}
    high = find_register(bases, r"core/cost/bound_high_q\$\S*")
    bound = find_register(bases, r"core/cost/bound_inverted_q\[(\d+)\]\$\S*")
    total_sum = find_register(bases, r"core/distortion/dist_sum_s2_q\[(\d+)\]\$\S*")
    total_carry = find_register(bases, r"core/distortion/dist_carry_s2_q\[(\d+)\]\$\S*")
    missing = [f"bound_inverted_q[{bit}]" for bit in range(43) if bit not in bound]
    missing += [f"dist_sum_s2_q[{bit}]" for bit in range(43) if bit not in total_sum]
    missing += [f"dist_carry_s2_q[{bit}]" for bit in range(2, 43) if bit not in total_carry]
    if len(high) != 1 or missing:
        sys.exit(f"LOWER FAIL: compare registers not found: {missing or 'bound_high_q'}")
    lower = 0
    for vector in range(width):
        def bit(base):
            return states[base] >> vector & 1
        s = sum(bit(total_sum[k]) << k for k in range(43))
        c = sum(bit(total_carry[k]) << k for k in range(2, 43))
        b = sum(bit(bound[k]) << k for k in range(43))
        majority = (s & c) | (s & b) | (c & b)
        compare = ((s ^ c ^ b) + ((majority << 1) | 1)) & ((1 << 43) - 1)
        lower |= (bit(high[0]) | compare >> 42 & 1) << vector
    return lower, high[0], [bound[k] for k in range(43)]


def find_lower(design, width, seed):
    rng = random.Random(seed)
    states = {}
    values = design.evaluate(states, width, rng)
    lower, _, _ = lower_reference(design, states, width)
    mask = (1 << width) - 1
    equal = {}
    for net, value in values.items():
        if value == lower:
            equal[net] = "true"
        elif value == ~lower & mask:
            equal[net] = "inverted"
    roots = []
    for net, polarity in equal.items():
        driver = design.drivers.get(net)
        if not driver or driver[0] != "gate":
            continue
        master, name, pin, expression, pins = design.gates[driver[1]]
        inputs = [pins[p] for p in set(re.findall(r"[A-Za-z_]\w*", expression)) if p in pins]
        if not any(n in equal for n in inputs):
            roots.append((net, polarity, name))
    return equal, sorted(roots)


# CHECK OF THE EDIT
def check_edit(original, edited, width, seed):
    """The edited netlist against the original one whose compare sees no bound while the flag is clear."""
    rng = random.Random(seed)
    mask = (1 << width) - 1
    # The distortion is below 2^41 at every compare (carry-save rows of two
    # values below 2^40), which the compare's sign bit relies on.
    states = {}
    for name in edited.flops:
        match = re.fullmatch(r"core/distortion/dist_(sum|carry)_s2_q\[(\d+)\]\$\S*", register_base(name))
        if match and int(match.group(2)) >= 40:
            states[register_base(name)] = 0
    edited_values = edited.evaluate(states, width, rng)
    eligible = {}
    for name in ("eligible_s1_q", "eligible_s2_q", "eligible_s3_q", "eligible_q"):
        found = [base for base in states if base.startswith(f"core/cost/{name}$")]
        if len(found) != 1:
            sys.exit(f"LOWER FAIL: register {name} found {len(found)} times in the edited netlist")
        eligible[name] = found[0]
    flag = states[eligible["eligible_q"]]

    _, high, bound = lower_reference(original, states, width)
    original_states = dict(states)
    original_states[high] = states[high] & flag
    for base in bound:
        original_states[base] = states[base] | (~flag & mask)
    rng = random.Random(seed)
    design_values = original.evaluate(original_states, width, rng)

    misses = []
    for name, pins in original.flops.items():
        if name not in edited.flops:
            misses.append(f"flop {name} is missing")
            continue
        net_original = pins.get("D")
        net_edited = edited.flops[name].get("D")
        if design_values.get(net_original) != edited_values.get(net_edited):
            misses.append(f"D of {name}")
    for port in original.outputs:
        if port.startswith("scan_out"):
            continue
        if design_values.get(port) != edited_values.get(port):
            misses.append(f"output {port}")

    # the flag registers against their RTL
    bases = {register_base(name) for name in edited.flops}

    def word(pattern, bits):
        registers = find_register(bases, pattern)
        if sorted(registers) != list(range(bits)):
            sys.exit(f"LOWER FAIL: {pattern} has bits {sorted(registers)}")
        return [states[registers[k]] for k in range(bits)]

    def is_zero(bits):
        zero = mask
        for value in bits:
            zero &= ~value & mask
        return zero

    def equals(bits, constant):
        match = mask
        for k, value in enumerate(bits):
            match &= value if constant >> k & 1 else ~value & mask
        return match

    valid_registers = find_register(bases, r"core/sequencer/serial_valid_line_q\[(\d+)\]\$\S*")
    if not all(line in valid_registers for line in (5, 6, 7)):
        sys.exit(f"LOWER FAIL: serial_valid_line_q has lines {sorted(valid_registers)}")
    valid = {line: states[valid_registers[line]] for line in (5, 6, 7)}
    block_5 = word(r"core/sequencer/serial_block_line_q\[5\]\[(\d+)\]\$\S*", 3)
    block_6 = word(r"core/sequencer/serial_block_line_q\[6\]\[(\d+)\]\$\S*", 3)
    block_7 = word(r"core/sequencer/serial_block_line_q\[7\]\[(\d+)\]\$\S*", 3)
    level_0 = word(r"core/quant/units\[0\]\.level_s6_q\[(\d+)\]\$\S*", 16)
    level_1 = word(r"core/quant/units\[1\]\.level_s6_q\[(\d+)\]\$\S*", 16)
    inv_valid = find_register(bases, r"core/sequencer/inv_valid_line_q\[(\d+)\]\$\S*")
    inv_first = find_register(bases, r"core/sequencer/inv_first_line_q\[(\d+)\]\$\S*")
    inv_tick = word(r"core/sequencer/inv_tick_line_q\[6\]\[(\d+)\]\$\S*", 2)

    e1, e2, e3, eq = (states[eligible[n]] for n in ("eligible_s1_q", "eligible_s2_q", "eligible_s3_q", "eligible_q"))
    first = equals(block_5, 0)
    nonzero = (~is_zero(level_1) & mask) | (~is_zero(level_0) & ~first & mask)
    product_load = valid[6] & equals(block_6, 7)
    term_load = valid[7] & equals(block_7, 7)
    context_load = states[inv_valid[6]] & states[inv_first[6]] & equals(inv_tick, 3)
    expected = {
        "eligible_s1_q": (valid[5] & ((e1 & ~first) | nonzero)) | (~valid[5] & e1),
        "eligible_s2_q": (product_load & e1) | (~product_load & e2),
        "eligible_s3_q": (term_load & e2) | (~term_load & e3),
        "eligible_q": (context_load & e3) | (~context_load & eq),
    }
    for name, value in expected.items():
        flop = [n for n in edited.flops if register_base(n) == eligible[name]]
        if edited_values.get(edited.flops[flop[0]]["D"]) != value & mask:
            misses.append(f"D of {eligible[name]} differs from its RTL")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("find", "check"))
    parser.add_argument("netlist")
    parser.add_argument("edited", nargs="?")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--width", type=int, default=256)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out")
    arguments = parser.parse_args()
    functions = read_functions(arguments.platform)
    design = Design(arguments.netlist, functions)

    if arguments.mode == "find":
        equal, roots = find_lower(design, arguments.width, arguments.seed)
        print(f"LOWER {len(equal)} nets carry the compare result, {len(roots)} of them first from their driver")
        lines = [f"{net} {polarity} {name}" for net, polarity, name in roots]
        for line in lines:
            print(f"LOWER root {line}")
        if not roots:
            sys.exit("LOWER FAIL: no net carries the compare result")
        if arguments.out:
            with open(arguments.out, "w") as stream:
                stream.write("".join(f"{net} {polarity}\n" for net, polarity, name in roots))
        return

    if not arguments.edited:
        sys.exit("LOWER FAIL: check needs the original and the edited netlist")
    edited = Design(arguments.edited, functions)
    misses = check_edit(design, edited, arguments.width, arguments.seed)
    if misses:
        for miss in misses[:20]:
            print(f"LOWER miss: {miss}")
        sys.exit(f"LOWER FAIL: {len(misses)} differences between the edit and the gated compare")
    print(f"LOWER PASS: every flop input and output port of the edit equals the gated compare, "
          f"and the four flag registers follow their RTL, on {arguments.width} random states")


if __name__ == "__main__":
    main()
