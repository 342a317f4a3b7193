#!/usr/bin/env python3
# Gates of a metal-only change on the spare cells of a routed database

import argparse
import math
import random
import re
import sys

import eco_cones as cones

# Each gate kind of a change, and the spare kinds that can serve as one, with
# the change's input for each spare input. LOW is the group's tie-low net.
# A second kind costs SUBSTITUTE um more, so that the named kind comes first.
SUBSTITUTE = 2.0
SERVES = {
    "INV": [("INV", {"A": "A"}), ("NAND2", {"A": "A", "B": "A"}), ("NOR2", {"A": "A", "B": "A"}),
            ("AOI21", {"A1": "A", "A2": "A", "B": "A"}), ("OAI21", {"A1": "A", "A2": "A", "B": "A"})],
    "NAND2": [("NAND2", {"A": "A", "B": "B"}), ("OAI21", {"A1": "A", "A2": "A", "B": "B"}),
              ("AOI21", {"A1": "A", "A2": "B", "B": "LOW"})],
    "NOR2": [("NOR2", {"A": "A", "B": "B"}), ("AOI21", {"A1": "A", "A2": "A", "B": "B"})],
    "AOI21": [("AOI21", {"A1": "A1", "A2": "A2", "B": "B"})],
    "OAI21": [("OAI21", {"A1": "A1", "A2": "A2", "B": "B"})],
    "AO22": [("AO22", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"})],
    "BUF": [("BUF", {"A": "A"})],
}
OUTPUT = {"INV": "Y", "NAND2": "Y", "NOR2": "Y", "AOI21": "Y", "OAI21": "Y", "AO22": "Y", "BUF": "Y"}

# Wire that a driver may take before its slew nears the limit: the spare
# kinds of drive 1 75 um, the spare INVx2 85 um and BUFx4 200 um, and a
# database driver, which has loads of its own already, 60 um. Each um beyond
# costs LONG_WEIGHT um. In the ECO's first placements, on wire alone,
# release 1.2's spare SDFHx1 drove 106 um to 0.320 ns at SS in sign-off's
# reading, the status reset's flip-flop 63 um more to 0.302 ns and a drop
# flip-flop 75 um more to 0.291 ns in the ECO's own (runs/r24_rev3_eco.rst).
# Reaches of 60 and 40 um made the change's paths longer than any wire
# saved: one missed setup at SS by 27 ps. An INVx2 drove 117 um to 0.308 ns
# and 100 um to 0.311 ns.
REACH = {"INV": 85.0, "BUF": 200.0, "database": 60.0}
WEAK_REACH = 75.0
LONG_WEIGHT = 10.0


def kind_of(master):
    match = re.match(r"(INV|NAND2|NOR2|AOI21|OAI21|AO22|BUF|SDFH|TIEHI|TIELO)x", master)
    return match.group(1) if match else None


# Placement of every instance, in um, from the database's DEF
def read_places(path):
    places = {}
    units = 1000.0
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match and not match.group(1).startswith("FILLER"):
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def read_change(path):
    text = open(path).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S).group(1)
    ports = {}
    for direction, high, low, name in re.findall(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)", header):
        bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [name]
        for bit in bits:
            ports[bit] = direction
    gates = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\w+)\s*\((.*?)\)\s*;", text, re.M):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.replace(" ", "") for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
        gates[name] = (master, pins)
    return ports, gates


# Ports: name, kind, target, and optionally reach=UM, the wire that the
# port's database driver may take on, in place of REACH["database"]
def read_bindings(path):
    bindings = {}
    reaches = {}
    for line in open(path):
        line = line.split("#")[0].strip()
        if line:
            words = line.split()
            if len(words) < 3:
                sys.exit(f"unread line in {path}: {line}")
            port, kind, target = words[:3]
            for extra in words[3:]:
                if not re.fullmatch(r"reach=\d+(\.\d+)?", extra):
                    sys.exit(f"unread word {extra} in {path}: {line}")
                reaches[port] = float(extra.split("=")[1])
            bindings[port] = (kind, target)
    return bindings, reaches


def compile_exact(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b1\b", "FULL", text)
    return compile("(" + text + ") & FULL", "<liberty>", "eval")


# Exact values of a net over every assignment of the registers and ports it
# reads, each assignment one bit of a Python integer
def truth_tables(names):
    size = 1 << len(names)
    full = (1 << size) - 1
    tables = {}
    for index, name in enumerate(names):
        span = 1 << index
        block = ((1 << span) - 1) << span
        tables[name] = block * (full // ((1 << (2 * span)) - 1))
    return tables, full


def evaluator(netlist, cells, constants, tables, full):
    values = {}
    compiled = {}

    def value(net):
        net = netlist.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if re.fullmatch(r"1'b[01]", current):
                result = full if current.endswith("1") else 0
            elif current in constants:
                result = full if constants[current] else 0
            elif current not in netlist.driver:
                result = tables[f"port:{current}"]
            else:
                name, pin = netlist.driver[current]
                master, pins = netlist.instances[name]
                if not netlist.is_logic(name):
                    result = tables[f"{name}/{pin}"]
                else:
                    cell = cells[master]
                    missing = [netlist.resolve(pins[p]) for p in cell["inputs"]
                               if p in pins and netlist.resolve(pins[p]) not in values]
                    if missing:
                        stack.extend(missing)
                        continue
                    key = (master, pin)
                    if key not in compiled:
                        compiled[key] = compile_exact(cell["outputs"][pin])
                    inputs = {p: values[netlist.resolve(pins[p])] if p in pins else 0 for p in cell["inputs"]}
                    result = eval(compiled[key], {"FULL": full}, inputs)
            values[current] = result
            stack.pop()
        return values[net]

    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True, help="netlist of the routed database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed database")
    parser.add_argument("--new", required=True, help="netlist of the new synthesis")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--change", required=True, help="the change in spare gate kinds")
    parser.add_argument("--bindings", required=True, help="ports of the change on the database")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--match-reach", type=float, default=25.0,
                        help="farthest driver, in um, of a database net that stands in for a gate")
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = cones.read_liberty(arguments.liberty)
    constants = {entry.split("=")[0]: int(entry.split("=")[1]) for entry in arguments.constant}
    database = cones.Netlist(arguments.database, cells)
    new = cones.Netlist(arguments.new, cells)
    old_value = cones.signatures(database, constants, 1)
    new_value = cones.signatures(new, constants, 1)
    old_support = cones.supports(database, constants)
    places = read_places(arguments.def_file)
    ports, gates = read_change(arguments.change)
    bindings, port_reach = read_bindings(arguments.bindings)
    report = []

    def location(name):
        if name not in places:
            sys.exit(f"{name} has no place in the DEF")
        return places[name]

    # Loads of every net of the database
    loads = {}
    for name, (master, pins) in database.instances.items():
        cell = cells.get(master)
        for pin, net in pins.items():
            if cell is not None and pin.split("[")[0] in cell["inputs"]:
                loads.setdefault(database.resolve(net), []).append((name, pin))

    def pin_net(target):
        instance, pin = target.rsplit("/", 1)
        if instance not in database.instances or pin not in database.instances[instance][1]:
            sys.exit(f"binding names {target}, which the database lacks")
        return database.resolve(database.instances[instance][1][pin])

    # Ports on the database. A register port stands for a new register of
    # the synthesis, which a spare flip-flop will hold.
    unbound = sorted(set(ports) - set(bindings))
    if unbound:
        sys.exit(f"ports without a binding: {' '.join(unbound)}")
    value = {}
    support = {}
    anchors = {}
    registers = {}
    for port, (kind, target) in bindings.items():
        if port not in ports:
            sys.exit(f"binding of {port}, which the change lacks")
        if kind in ("pin", "old"):
            net = pin_net(target)
            if ports[port] == "input":
                value[port] = old_value(net)
                support[port] = old_support(net)
                driver = database.driver.get(net)
                anchors[port] = [location(driver[0])] if driver else []
        elif kind in ("register_q", "register_d"):
            if target not in new.instances or target in database.instances:
                sys.exit(f"{target} is no new register of the synthesis")
            registers.setdefault(target, {})[kind] = port
            if kind == "register_q":
                value[port] = cones.draw(f"{target}/QN", 1)
                support[port] = frozenset([f"{target}/QN"])
        else:
            sys.exit(f"binding kind {kind} of {port} is unknown")

    # Values of the change's nets, gate by gate
    functions = {}
    driver_of = {}
    for name, (master, pins) in gates.items():
        kind = kind_of(master)
        if kind not in SERVES:
            sys.exit(f"{name}: {master} is no spare gate kind")
        driver_of[pins[OUTPUT[kind]]] = name
    order = []
    pending = dict(gates)
    while pending:
        progress = False
        for name, (master, pins) in list(pending.items()):
            inputs = [net for pin, net in pins.items() if pin in cells[master]["inputs"]]
            if all(net in value for net in inputs):
                key = master
                if key not in functions:
                    functions[key] = cones.compile_function(cells[master]["outputs"]["Y"], cells[master]["inputs"])
                words = []
                for word in range(cones.WORDS):
                    words.append(functions[key]({pin: value[pins[pin]][word] for pin in cells[master]["inputs"]}))
                value[pins["Y"]] = words
                support[pins["Y"]] = frozenset().union(*(support[net] for net in inputs))
                order.append(name)
                del pending[name]
                progress = True
        if not progress:
            sys.exit(f"gates with undriven inputs or a loop: {' '.join(sorted(pending))}")

    # Spare cells by group
    spares = {}
    for name, (master, pins) in database.instances.items():
        match = re.fullmatch(re.escape(arguments.spare_prefix) + r"(\d+)_(\w+)", name)
        if match:
            spares[name] = {"group": int(match.group(1)), "kind": kind_of(master), "master": master,
                            "place": location(name), "pins": pins}
    tie_low = {}
    tie_high = {}
    for name, spare in spares.items():
        if spare["kind"] == "TIELO":
            tie_low[spare["group"]] = spare["pins"]["L"]
        elif spare["kind"] == "TIEHI":
            tie_high[spare["group"]] = name

    # Gates whose function a net of the database already has, on the same
    # registers, stand down for that net when its driver is near
    known = {}
    for net, (name, pin) in database.driver.items():
        master = database.instances[name][0]
        if master.startswith("TIE") or name.startswith(arguments.spare_prefix) or \
                not (database.is_logic(name) or database.is_bound(name)):
            continue
        known.setdefault((tuple(old_value(net)), old_support(net)), []).append(net)

    net_loads = {}
    for name, (master, pins) in gates.items():
        for pin, net in pins.items():
            if pin in cells[master]["inputs"]:
                net_loads.setdefault(net, []).append(name)
    output_nets = {port for port in ports if ports[port] == "output"}
    matched = {}
    for name in order:
        master, pins = gates[name]
        net = pins["Y"]
        if net in output_nets:
            continue
        candidates = known.get((tuple(value[net]), support[net]), [])
        if not candidates:
            continue
        # Nearest to the input anchors of the gate's loads
        points = [point for load in net_loads.get(net, []) for pin, source in gates[load][1].items()
                  if pin != "Y" for point in anchors.get(source, [])]
        if not points:
            points = [point for pin, source in pins.items() if pin != "Y" for point in anchors.get(source, [])]
        if not points:
            continue
        centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        best = min(candidates, key=lambda candidate: abs(location(database.driver[candidate][0])[0] - centre[0]) +
                   abs(location(database.driver[candidate][0])[1] - centre[1]))
        place = location(database.driver[best][0])
        reach = abs(place[0] - centre[0]) + abs(place[1] - centre[1])
        if reach <= arguments.match_reach:
            matched[net] = best
            anchors[net] = [place]

    # Gates that drive nothing once their nets are matched
    used = set(output_nets)
    live = []
    for name in reversed(order):
        master, pins = gates[name]
        if pins["Y"] in used and pins["Y"] not in matched:
            live.append(name)
            used.update(net for pin, net in pins.items() if pin != "Y")
    live.reverse()
    report.append(f"gates of the change {len(gates)}, standing down for nets of the database {len(gates) - len(live)}")
    for net, existing in sorted(matched.items()):
        if net in used:
            report.append(f"  {net:16} is {existing} ({database.instances[database.driver[existing][0]][0]}"
                          f" {database.driver[existing][0]})")

    # The database with the change, against the new synthesis: the next
    # state of every register that the change reaches, and of each new
    # register, over every value of the registers and ports that it reads
    patched = cones.Netlist.__new__(cones.Netlist)
    patched.ports = database.ports
    patched.aliases = database.aliases
    patched.cells = cells
    patched.instances = {name: (master, dict(pins)) for name, (master, pins) in database.instances.items()}

    def patched_net(net):
        if net in matched:
            return matched[net]
        if net in ports and ports[net] == "input":
            kind, target = bindings[net]
            if kind in ("pin", "old"):
                return pin_net(target)
            if kind == "register_q":
                return f"eco3:{target}/QN"
        return f"eco3:{net}"

    for name in live:
        master, pins = gates[name]
        patched.instances[f"eco3:{name}"] = (master, {pin: patched_net(net) for pin, net in pins.items()})
    for register, roles in registers.items():
        patched.instances[register] = (new.instances[register][0], {
            "QN": f"eco3:{register}/QN", "D": f"eco3:{roles['register_d']}"})
    reached = set()
    for port, (kind, target) in bindings.items():
        if ports[port] == "output" and kind == "pin":
            instance, pin = target.rsplit("/", 1)
            patched.instances[instance][1][pin] = f"eco3:{port}"
            if database.is_bound(instance):
                reached.add((instance, pin))
            frontier = [instance]
            for depth in range(8):
                following = []
                for current in frontier:
                    master, pins = database.instances[current]
                    if database.is_bound(current):
                        continue
                    for out_pin, net in pins.items():
                        if out_pin in cells[master]["outputs"]:
                            for load, load_pin in loads.get(database.resolve(net), []):
                                if database.is_bound(load):
                                    reached.add((load, load_pin))
                                else:
                                    following.append(load)
                frontier = following
    patched.driver = {}
    for name, (master, pins) in patched.instances.items():
        for pin, net in pins.items():
            if pin.split("[")[0] in cells[master]["outputs"]:
                patched.driver[patched.resolve(net)] = (name, pin)
    patched_support = cones.supports(patched, constants)
    new_support = cones.supports(new, constants)
    points = sorted(reached) + [(register, "D") for register in sorted(registers)]
    report.append("next state against the new synthesis, over every value of the registers and ports read")
    failed = False
    for instance, pin in points:
        mine = patched.resolve(patched.instances[instance][1][pin])
        reference = new.resolve(new.instances[instance][1][pin])
        names = sorted(patched_support(mine) | new_support(reference))
        if len(names) > 24:
            sys.exit(f"{instance}/{pin} reads {len(names)} registers and ports, too many to compare exactly")
        tables, full = truth_tables(names)
        same = evaluator(patched, cells, constants, tables, full)(mine) == \
            evaluator(new, cells, constants, tables, full)(reference)
        failed |= not same
        report.append(f"  {instance + '/' + pin:42} {'equal' if same else 'DIFFERS'} ({len(names)} registers and ports)")
        if not same:
            report.append(f"    read by the change alone: {' '.join(sorted(patched_support(mine) - new_support(reference)))}")
            report.append(f"    read by the synthesis alone: {' '.join(sorted(new_support(reference) - patched_support(mine)))}")
    if failed:
        print("\n".join(report))
        sys.exit("the change does not give the new synthesis's next state")

    # Fixed points of each net of the change: the database pins it reads or
    # drives, and the flip-flops of the registers
    def database_net(port):
        kind, target = bindings[port]
        return pin_net(target) if kind in ("pin", "old") else None

    fixed = {}
    for port in ports:
        kind, target = bindings[port]
        if ports[port] == "input" and kind in ("pin", "old"):
            fixed[port] = list(anchors[port])
        elif ports[port] == "output" and kind == "pin":
            fixed[port] = [location(target.rsplit("/", 1)[0])]
    for net, existing in matched.items():
        fixed[net] = list(anchors[net])

    def mean(points):
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Items to place: the live gates, and each new register as a flip-flop
    # whose D and QN are its ports
    items = {}
    for name in live:
        master, pins = gates[name]
        items[name] = {"kind": kind_of(master), "nets": list(pins.values())}
    for register, roles in sorted(registers.items()):
        items[register] = {"kind": "SDFH", "nets": list(roles.values())}
    choices = {}
    for name, item in items.items():
        serves = SERVES.get(item["kind"], [("SDFH", {})])
        choices[name] = [(cell, rank) for rank, (spare_kind, pin_map) in enumerate(serves)
                         for cell, spare in sorted(spares.items()) if spare["kind"] == spare_kind]

    # The kind that drives each net of the change
    driven_by = {}
    for name in live:
        master, pins = gates[name]
        driven_by[pins[OUTPUT[kind_of(master)]]] = kind_of(master)
    for register, roles in registers.items():
        driven_by[roles["register_q"]] = "SDFH"

    def long_cost(net, length):
        reach = port_reach.get(net, REACH.get(driven_by.get(net, "database"), WEAK_REACH))
        return LONG_WEIGHT * max(0.0, length - reach)

    def wire_length(placed):
        nets = {}
        for name, item in items.items():
            for net in item["nets"]:
                nets.setdefault(net, []).append(placed[name][1])
        total = 0.0
        for net, points in nets.items():
            points = points + fixed.get(net, [])
            if len(points) > 1:
                length = max(p[0] for p in points) - min(p[0] for p in points) + \
                    max(p[1] for p in points) - min(p[1] for p in points)
                total += length + long_cost(net, length)
        penalty = SUBSTITUTE * sum(1 for name in items if placed[name][2] > 0)
        return total + penalty

    # A first placement puts each item, most connected first, on the free
    # cell nearest the mean of what it shares nets with. Moves to free cells
    # and swaps of two items then go on while the wire gets shorter.
    placed = {}
    taken = set()
    for name in sorted(items, key=lambda name: -sum(len(fixed.get(net, [])) for net in items[name]["nets"])):
        points = []
        for net in items[name]["nets"]:
            points.extend(fixed.get(net, []))
            for other in placed:
                if net in items[other]["nets"]:
                    points.append(placed[other][1])
        centre = mean(points) if points else (210.0, 140.0)
        free = [(cell, rank) for cell, rank in choices[name] if cell not in taken]
        if not free:
            sys.exit(f"no spare cell is left for {name} ({items[name]['kind']})")
        cell, rank = min(free, key=lambda choice: abs(spares[choice[0]]["place"][0] - centre[0]) +
                         abs(spares[choice[0]]["place"][1] - centre[1]) + SUBSTITUTE * (choice[1] > 0))
        taken.add(cell)
        placed[name] = (cell, spares[cell]["place"], rank)
    length = wire_length(placed)
    report.append(f"first placement: {length:.1f} um of half-perimeter wire, substitutions counted at {SUBSTITUTE} um")
    # Annealing from there, with a fixed seed: an item moves to a free cell
    # or trades cells with another, and a longer wire is taken with a
    # chance that falls as the temperature does
    nets_of = {}
    for name, item in items.items():
        for net in item["nets"]:
            nets_of.setdefault(net, set()).add(name)

    def net_length(net, placement):
        points = [placement[name][1] for name in nets_of[net]] + fixed.get(net, [])
        if len(points) < 2:
            return 0.0
        length = max(p[0] for p in points) - min(p[0] for p in points) + \
            max(p[1] for p in points) - min(p[1] for p in points)
        return length + long_cost(net, length)

    def change(placement, moved):
        nets = set()
        for name in moved:
            nets.update(items[name]["nets"])
        return sum(net_length(net, placement) for net in nets) + \
            SUBSTITUTE * sum(1 for name in moved if placement[name][2] > 0)

    generator = random.Random(3)
    names = sorted(items)
    owner = {placed[name][0]: name for name in names}
    best = (length, dict(placed))
    temperature = 20.0
    while temperature > 0.05:
        for step in range(4000):
            name = generator.choice(names)
            cell, rank = generator.choice(choices[name])
            if cell == placed[name][0]:
                continue
            other = owner.get(cell)
            moved = [name] if other is None else [name, other]
            if other is not None:
                back = next((r for c, r in choices[other] if c == placed[name][0]), None)
                if back is None:
                    continue
            before = change(placed, moved)
            trial = dict(placed)
            trial[name] = (cell, spares[cell]["place"], rank)
            if other is not None:
                trial[other] = (placed[name][0], placed[name][1], back)
            delta = change(trial, moved) - before
            if delta <= 0 or generator.random() < math.exp(-delta / temperature):
                if other is None:
                    del owner[placed[name][0]]
                else:
                    owner[placed[name][0]] = other
                owner[cell] = name
                placed = trial
                length += delta
                if length < best[0] - 1e-6:
                    best = (length, dict(placed))
        temperature *= 0.8
    length, placed = best
    length = wire_length(placed)
    report.append(f"after annealing: {length:.1f} um, with {LONG_WEIGHT} um for each um of a net beyond its driver's reach")
    report.append("nets of the change by half-perimeter length (um), driver kind and its reach")
    for net in sorted(nets_of, key=lambda net: -net_length(net, placed))[:12]:
        points = [placed[name][1] for name in nets_of[net]] + fixed.get(net, [])
        if len(points) < 2:
            continue
        span = max(p[0] for p in points) - min(p[0] for p in points) + \
            max(p[1] for p in points) - min(p[1] for p in points)
        kind = driven_by.get(net, "database")
        reach = port_reach.get(net, REACH.get(kind, WEAK_REACH))
        report.append(f"  {net:20} {span:6.1f}  {kind:8} {reach:5.0f}{'  OVER' if span > reach else ''}")
    register_cells = {register: placed[register][0] for register in registers}
    for register, roles in registers.items():
        for role, port in roles.items():
            fixed[port] = [spares[register_cells[register]]["place"]]

    # Net names in the database: matched and bound nets keep theirs, new nets
    # are named for the change's nets
    def db_name(net):
        if net in matched:
            return matched[net]
        if net in ports:
            kind, target = bindings[net]
            if kind in ("pin", "old"):
                return database_net(net)
            return None
        return "eco3_" + re.sub(r"\W", "_", net).strip("_")

    edits = []
    for register, cell in sorted(register_cells.items()):
        roles = registers[register]
        if "register_d" in roles:
            edits.append([cell, "D", "eco3_" + re.sub(r"\W", "_", roles["register_d"]).strip("_")])
    register_q = {}
    for register, cell in register_cells.items():
        if "register_q" in registers[register]:
            register_q[registers[register]["register_q"]] = spares[cell]["pins"]["QN"]
    for name in live:
        master, pins = gates[name]
        cell, place, rank = placed[name]
        spare_kind, pin_map = SERVES[kind_of(master)][rank]
        for spare_pin, source in pin_map.items():
            if source == "LOW":
                net = tie_low[spares[cell]["group"]]
            else:
                net = pins[source]
                net = register_q.get(net) or db_name(net)
            edits.append([cell, spare_pin, net])
        out = pins["Y"]
        if out in ports:
            edits.append([cell, "Y", "eco3_" + re.sub(r"\W", "_", out).strip("_")])
        else:
            edits.append([cell, "Y", db_name(out)])
    reconnect = []
    for port, (kind, target) in sorted(bindings.items()):
        if ports[port] == "output" and kind == "pin":
            instance, pin = target.rsplit("/", 1)
            reconnect.append([instance, pin, "eco3_" + re.sub(r"\W", "_", port).strip("_")])

    # Record: each gate, its cell and group, and how far its cell lies from
    # the pins that it drives
    def far(name):
        cell, place, rank = placed[name]
        out = gates[name][1]["Y"]
        points = list(fixed.get(out, []))
        for other in live:
            if out in [net for pin, net in gates[other][1].items() if pin != "Y"]:
                points.append(placed[other][1])
        for port, (kind, target) in bindings.items():
            if port == out and kind == "register_d":
                points.append(spares[register_cells[target]]["place"])
        return max((abs(p[0] - place[0]) + abs(p[1] - place[1]) for p in points), default=0.0)

    report.append(f"spare flip-flops {len(register_cells)}")
    for register, cell in sorted(register_cells.items()):
        place = spares[cell]["place"]
        report.append(f"  {register:40} {cell:14} group {spares[cell]['group']:2} at ({place[0]:.1f}, {place[1]:.1f})")
    report.append(f"spare gates {len(live)}: gate, kind, cell, cell kind, group, place, farthest load (um)")
    groups = set()
    for name in live:
        cell, place, rank = placed[name]
        groups.add(spares[cell]["group"])
        report.append(f"  {name:20} {kind_of(gates[name][0]):6} {cell:12} {spares[cell]['kind']:6} "
                      f"{spares[cell]['group']:3} ({place[0]:6.1f}, {place[1]:6.1f}) {far(name):6.1f}")
    groups.update(spares[cell]["group"] for cell in register_cells.values())
    report.append(f"groups used {len(groups)}: {' '.join(str(group) for group in sorted(groups))}")

    with open(arguments.tcl, "w") as output:
        output.write("# Generated by flow/spare_eco.py from the change, its bindings and the database\n")
        output.write("set spare_edits {\n")
        for edit in edits:
            output.write("    {" + cones.tcl_list(edit) + "}\n")
        output.write("}\nset spare_reconnect {\n")
        for edit in reconnect:
            output.write("    {" + cones.tcl_list(edit) + "}\n")
        output.write("}\n")
        output.write("set spare_registers {\n")
        for register, cell in sorted(register_cells.items()):
            output.write("    {" + cones.tcl_list([register, cell]) + "}\n")
        output.write("}\n")
    with open(arguments.report, "w") as output:
        output.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
