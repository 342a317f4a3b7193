#!/usr/bin/env python3
# Changed registers of a functional ECO and the new logic behind them

import argparse
import gzip
import random
import re
import sys

WORDS = 64
MASK = (1 << 64) - 1


# Liberty: pins, directions and output functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as source:
            for line in source:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": {}, "sequential": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if re.match(r"\s*(ff|latch|statetable|ff_bank|latch_bank)\s*\(", line) or \
                        re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    cell["sequential"] = True
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin is not None:
                    if match.group(1) == "input" and pin not in cell["inputs"]:
                        cell["inputs"].append(pin)
                    elif match.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin is not None and pin in cell["outputs"]:
                    cell["outputs"][pin] = match.group(1)
    for cell in cells.values():
        for function in cell["outputs"].values():
            if function is None or re.search(r"\bIQ", function):
                cell["sequential"] = True
    return cells


def compile_function(text, inputs):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expression = re.sub(r"\b1\b", "MASK", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"})
    for name in names:
        if name not in inputs:
            raise ValueError(f"function {text} names {name}")
    code = compile(f"({expression}) & MASK", "<liberty>", "eval")
    return lambda values: eval(code, {"MASK": MASK}, values)


# Gate-level Verilog, flat
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return re.sub(r"\s+\[", "[", name)


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    ports = {"input": [], "output": []}
    for direction, high, low, name in PORT.findall(body):
        if high:
            step = 1 if int(low) <= int(high) else -1
            for bit in range(int(low), int(high) + step, step):
                ports[direction].append(f"{name}[{bit}]")
        else:
            ports[direction].append(name)
    instances = {}
    for master, name, connections in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            net = net.strip()
            if net.startswith("{"):
                bits = [clean(bit) for bit in net.strip("{} \n").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = clean(net)
        instances[clean(name)] = (master, pins)
    aliases = {clean(left): clean(right) for left, right in ASSIGN.findall(body)}
    return ports, instances, aliases


class Netlist:
    def __init__(self, path, cells):
        self.ports, self.instances, self.aliases = read_netlist(path)
        self.cells = cells
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, net in pins.items():
                if pin.split("[")[0] in cell["outputs"]:
                    self.driver[self.resolve(net)] = (name, pin)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def is_logic(self, name):
        cell = self.cells.get(self.instances[name][0])
        return cell is not None and not cell["sequential"] and bool(cell["outputs"])

    def is_bound(self, name):
        cell = self.cells.get(self.instances[name][0])
        return cell is not None and cell["sequential"]


# Each word draws its bits with a probability of a half, a quarter, an eighth
# or a sixteenth of 1 or of 0, so that decoded conditions such as a register
# address are met often enough.
def draw(key, seed):
    generator = random.Random(f"{seed}:{key}")
    words = []
    for word in range(WORDS):
        ones = word % 4 + 1
        value = MASK
        for _ in range(ones):
            value &= generator.getrandbits(64)
        if word % 8 >= 4:
            value ^= MASK
        words.append(value)
    return words


# Signature of a net: words of values simulated from random bounds, each
# drawn by the name of its register pin or port, so that both netlists see
# the same values
def signatures(netlist, constants, seed):
    values = {}
    functions = {}

    def value(net):
        net = netlist.resolve(net)
        stack = [net]
        active = set()
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if re.fullmatch(r"1'b[01]", current):
                result = [MASK if current.endswith("1") else 0] * WORDS
            elif current in constants:
                result = [MASK if constants[current] else 0] * WORDS
            elif current not in netlist.driver:
                kind = "port" if current in netlist.ports["input"] else "open"
                result = draw(f"{kind}:{current}", seed)
            else:
                name, pin = netlist.driver[current]
                master, pins = netlist.instances[name]
                if not netlist.is_logic(name):
                    result = draw(f"{name}/{pin}", seed)
                else:
                    cell = netlist.cells[master]
                    missing = [netlist.resolve(pins[p]) for p in cell["inputs"]
                               if p in pins and netlist.resolve(pins[p]) not in values]
                    if missing:
                        if current in active:
                            raise RuntimeError(f"combinational loop through {name}")
                        active.add(current)
                        stack.extend(missing)
                        continue
                    key = (master, pin)
                    if key not in functions:
                        functions[key] = compile_function(cell["outputs"][pin], cell["inputs"])
                    result = []
                    for word in range(WORDS):
                        inputs = {p: values[netlist.resolve(pins[p])][word] if p in pins else 0
                                  for p in cell["inputs"]}
                        result.append(functions[key](inputs))
            values[current] = result
            active.discard(current)
            stack.pop()
        return values[net]

    return value


# Bounds that a net depends on, by the names that draw() uses
def supports(netlist, constants):
    memo = {}

    def support(net):
        net = netlist.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if re.fullmatch(r"1'b[01]", current) or current in constants:
                result = frozenset()
            elif current not in netlist.driver:
                result = frozenset([f"port:{current}"])
            else:
                name, pin = netlist.driver[current]
                master, pins = netlist.instances[name]
                if not netlist.is_logic(name):
                    result = frozenset([f"{name}/{pin}"])
                else:
                    inputs = [netlist.resolve(pins[p]) for p in netlist.cells[master]["inputs"] if p in pins]
                    missing = [net for net in inputs if net not in memo]
                    if missing:
                        stack.extend(missing)
                        continue
                    result = frozenset().union(*(memo[net] for net in inputs))
            memo[current] = result
            stack.pop()
        return memo[net]

    return support


def tcl_list(items):
    words = []
    for item in items:
        if isinstance(item, list):
            words.append("{" + tcl_list(item) + "}")
        else:
            text = str(item)
            words.append("{" + text + "}" if not text or re.search(r"[\s\[\]$\\{}\"]", text) else text)
    return " ".join(words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist of the new synthesis")
    parser.add_argument("--liberty", nargs="+", required=True, help="cells, macros and hardened blocks")
    parser.add_argument("--constant", action="append", default=[], help="PORT=0|1")
    parser.add_argument("--ignore-port", action="append", default=[], help="output ports not compared")
    parser.add_argument("--ignore-pin", action="append", default=["CLK", "SE", "SI"],
                        help="register pins not compared")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    constants = {}
    for entry in arguments.constant:
        port, level = entry.split("=")
        constants[port] = int(level)
    database = Netlist(arguments.database, cells)
    new = Netlist(arguments.new, cells)
    old_value = signatures(database, constants, arguments.seed)
    new_value = signatures(new, constants, arguments.seed)
    old_support = supports(database, constants)
    new_support = supports(new, constants)

    # A point differs where it reads other bounds or, on the same bounds,
    # simulates to other values
    def differs(new_net, old_net):
        if new_support(new_net) != old_support(old_net):
            return "reads other registers or ports"
        if new_value(new_net) != old_value(old_net):
            return "next state differs"
        return ""

    def ignored_port(port):
        return any(re.fullmatch(pattern.replace("*", ".*"), port) for pattern in arguments.ignore_port)

    unknown = sorted({master for master, _ in new.instances.values() if master not in cells})
    if unknown:
        sys.exit(f"cells without a view: {' '.join(unknown)}")

    # Compare points: the inputs of every register, clock gate and macro, and
    # the output ports
    changed = []
    new_registers = []
    for name in new.instances:
        if not new.is_bound(name):
            continue
        if name not in database.instances:
            new_registers.append(name)
            continue
        master, pins = new.instances[name]
        old_pins = database.instances[name][1]
        for pin, net in sorted(pins.items()):
            base = pin.split("[")[0]
            if base in arguments.ignore_pin or base in cells[master]["outputs"]:
                continue
            if pin not in old_pins:
                changed.append((name, pin, "pin unconnected in the database"))
            elif differs(net, old_pins[pin]):
                changed.append((name, pin, differs(net, old_pins[pin])))
    for port in new.ports["output"]:
        if not ignored_port(port) and differs(port, port):
            changed.append(("", port, differs(port, port)))
    gone = [name for name in database.instances
            if database.is_bound(name) and name not in new.instances]

    # Nets of the database by function: where a cone reaches a net that the
    # database already holds, on the same bounds and with the same values,
    # the copy stops and reads the database's net. The final proof covers
    # each such match.
    known = {}
    for net, (name, pin) in database.driver.items():
        if database.instances[name][0].startswith("TIE"):
            continue
        key = (tuple(old_value(net)), old_support(net))
        known.setdefault(key, []).append(net)

    def match(net):
        if net in starts_set:
            return []
        return known.get((tuple(new_value(net)), new_support(net)), [])

    # The new netlist's cones behind the changed points and the new
    # registers' inputs, up to registers, macros, ports and matched nets
    starts = [new.resolve(new.instances[name][1][pin] if name else pin) for name, pin, _ in changed]
    for register in new_registers:
        master, pins = new.instances[register]
        for pin, net in pins.items():
            if pin.split("[")[0] not in arguments.ignore_pin and pin in cells[master]["inputs"]:
                starts.append(new.resolve(net))
    starts_set = set(starts)
    cone = []
    seen = set()
    matched = {}
    stack = list(starts)
    while stack:
        net = stack.pop()
        if net not in new.driver or net in matched:
            continue
        candidates = match(net)
        if candidates:
            matched[net] = candidates
            continue
        name, _ = new.driver[net]
        if name in seen or not new.is_logic(name):
            continue
        seen.add(name)
        cone.append(name)
        master, pins = new.instances[name]
        for input_pin in cells[master]["inputs"]:
            if input_pin in pins:
                stack.append(new.resolve(pins[input_pin]))

    def source(net):
        net = new.resolve(net)
        if re.fullmatch(r"1'b[01]", net):
            return ["constant", net[-1]]
        if net in matched:
            return ["match"] + sorted(matched[net])[:40]
        if net in new.driver:
            name, pin = new.driver[net]
            if name in seen:
                return ["cone", net]
            if name in new_registers:
                return ["new_register", name, pin]
            return ["pin", name, pin]
        if net in new.ports["input"]:
            return ["port", net]
        raise RuntimeError(f"net {net} has no driver in the new netlist")

    # A new register takes its clock from a register of the database on the
    # same clock net, the one whose name shares the longest start with its
    # own, so that it sits on a leaf of the same tree and scan chain.
    clocked = {}
    for name in new.instances:
        master, pins = new.instances[name]
        if name in database.instances and master.startswith("DFF") and "CLK" in pins:
            clocked.setdefault(new.resolve(pins["CLK"]), []).append(name)

    def clock_twin(register, net):
        candidates = clocked.get(new.resolve(net), [])
        if not candidates:
            raise RuntimeError(f"no register of the database shares the clock of {register}")

        def common(name):
            length = 0
            while length < min(len(name), len(register)) and name[length] == register[length]:
                length += 1
            return length
        return max(sorted(candidates), key=common)

    def connections(master, pins, clock_pins=(), register=""):
        entries = []
        for pin, net in sorted(pins.items()):
            if pin in cells[master]["outputs"]:
                entries.append([pin, ["output", new.resolve(net)]])
            elif pin.split("[")[0] in clock_pins:
                entries.append([pin, ["clock_of", clock_twin(register, net)]])
            else:
                entries.append([pin, source(net)])
        return entries

    with open(arguments.tcl, "w") as output:
        output.write("# Generated by flow/eco_cones.py from the database's netlist and the new synthesis\n")
        output.write("set eco_registers {\n")
        for register in new_registers:
            master, pins = new.instances[register]
            output.write("    {" + tcl_list([register, master, connections(master, pins, ["CLK"], register)]) + "}\n")
        output.write("}\nset eco_cells {\n")
        for name in cone:
            master, pins = new.instances[name]
            output.write("    {" + tcl_list([name, master, connections(master, pins)]) + "}\n")
        output.write("}\nset eco_reconnect {\n")
        for name, pin, reason in changed:
            net = new.instances[name][1][pin] if name else pin
            output.write("    {" + tcl_list([name, pin, source(net)]) + "}\n")
        output.write("}\n")

    with open(arguments.report, "w") as report:
        report.write(f"new registers {len(new_registers)}\n")
        for register in new_registers:
            report.write(f"  {register} ({new.instances[register][0]})\n")
        report.write(f"changed points {len(changed)}\n")
        for name, pin, reason in changed:
            report.write(f"  {name + '/' + pin if name else 'port ' + pin}: {reason}\n")
        report.write(f"registers of the database that the new netlist lacks {len(gone)}\n")
        for name in gone:
            report.write(f"  {name}\n")
        report.write(f"cone cells {len(cone)}\n")
        report.write(f"cone inputs matched to nets of the database {len(matched)}\n")
    print(open(arguments.report).read(), end="")
    if gone:
        sys.exit("the ECO would remove registers, which it does not do")


if __name__ == "__main__":
    main()
