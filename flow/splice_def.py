#!/usr/bin/env python3
# The start's DEF with the new wire of a metal-only change spliced in
#
# Nets that the change leaves alone keep their text. A net of the start that
# only gains pins keeps its wire and adds the router's branch. A net that
# loses a pin, and a new net, take the router's wire.

import argparse
import re
import sys


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


# Entries of the NETS section: name, then the text of each line
def read_nets(lines):
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        stripped = line.strip()
        if stripped.startswith("- "):
            current = stripped.split()[1]
            entries[current] = []
            order.append(current)
        if current is None:
            sys.exit(f"unread line in NETS: {line.rstrip()}")
        entries[current].append(line)
        if stripped.endswith(";"):
            current = None
    return start, end, entries, order


# An entry's pins, its other properties, and its routing statements
def split_entry(raw_lines):
    text_lines = [line.strip() for line in raw_lines]
    text = " ".join(text_lines)
    body = text.rstrip(" ;")
    routing_at = body.find("+ ROUTED")
    header = body if routing_at < 0 else body[:routing_at]
    routing = [] if routing_at < 0 else [line.rstrip(" ;") for line in text_lines if
                                         line.startswith("+ ROUTED") or line.startswith("NEW ")]
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header.split("+")[0])
    properties = ["+" + part.rstrip() for part in header.split("+")[1:]]
    return pins, properties, [re.sub(r"^\+ ROUTED ", "NEW ", line) for line in routing]


# Straight segments of routing statements: (layer, x0, y0, x1, y1), with
# '*' resolved, or None for a via or a patch
def segment(statement):
    match = re.match(r"NEW (\S+) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)$", statement)
    if not match:
        return None
    layer, x0, y0, x1, y1 = match.groups()
    x0, y0 = int(x0), int(y0)
    x1 = x0 if x1 == "*" else int(x1)
    y1 = y0 if y1 == "*" else int(y1)
    return layer, x0, y0, x1, y1


# The router's branch of a net that keeps its wire may run along that wire
# from the tap to one of its ends. Drawn twice, the piece breaks the
# extractor's tree there (run r24: net _06719_ read open at sign-off), so a
# branch segment on the same layer and line as a held segment loses the
# part that the held one covers.
def trim_branch(held, branch):
    kept = []
    trimmed = 0
    for statement in branch:
        piece = segment(statement)
        if piece is None:
            kept.append(statement)
            continue
        layer, x0, y0, x1, y1 = piece
        horizontal = y0 == y1
        line = y0 if horizontal else x0
        low, high = sorted((x0, x1) if horizontal else (y0, y1))
        parts = [(low, high)]
        for other in held:
            o_layer, ox0, oy0, ox1, oy1 = other
            if o_layer != layer or (oy0 == oy1) != horizontal:
                continue
            if (oy0 if horizontal else ox0) != line:
                continue
            o_low, o_high = sorted((ox0, ox1) if horizontal else (oy0, oy1))
            split = []
            for a, b in parts:
                if b <= o_low or a >= o_high:
                    split.append((a, b))
                    continue
                if a < o_low:
                    split.append((a, o_low))
                if b > o_high:
                    split.append((o_high, b))
            parts = split
        if parts == [(low, high)]:
            kept.append(statement)
            continue
        trimmed += 1
        for a, b in parts:
            if horizontal:
                kept.append(f"NEW {layer} ( {a} {line} ) ( {b} * )")
            else:
                kept.append(f"NEW {layer} ( {line} {a} ) ( * {b} )")
    return kept, trimmed


def write_entry(name, pins, properties, routing):
    lines = ["    - " + name + " " + " ".join(f"( {instance} {pin} )" for instance, pin in pins) +
             ("" if not properties else " " + " ".join(properties))]
    for index, statement in enumerate(routing):
        lines.append("      " + (re.sub(r"^NEW ", "+ ROUTED ", statement) if index == 0 else statement))
    lines[-1] += " ;"
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the start database")
    parser.add_argument("--routes", required=True, help="the router's DEF of the change")
    parser.add_argument("--moves", required=True, help="pins moved: instance, pin, old net, new net")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    start_lines = open(arguments.start).read().split("\n")
    route_lines = open(arguments.routes).read().split("\n")
    first, last, start_nets, order = read_nets(start_lines)
    _, _, route_nets, _ = read_nets(route_lines)

    moves = []
    for line in open(arguments.moves):
        words = re.findall(r"\{[^}]*\}|\S+", line)
        if words:
            moves.append([word.strip("{}") for word in words])
    leaving = {escape(old) for instance, pin, old, new in moves if old}

    # Pins of each changed net after the moves
    changed = {}
    for instance, pin, old, new in moves:
        for net in (old, new):
            if net and escape(net) not in changed:
                name = escape(net)
                changed[name] = split_entry(start_nets[name])[0] if name in start_nets else []
    for instance, pin, old, new in moves:
        key = (escape(instance), pin)
        if old:
            changed[escape(old)].remove(key)
        changed[escape(new)].append(key)

    output = start_lines[:first + 1]
    kept = 0
    trimmed = 0
    for name in order:
        if name not in changed:
            output.extend(start_nets[name])
            kept += 1
            continue
        pins, properties, routing = split_entry(start_nets[name])
        if name in leaving:
            routing = []
        if name not in route_nets:
            sys.exit(f"the router wrote no entry for the changed net {name}")
        branch = split_entry(route_nets[name])[2]
        if routing:
            branch, count = trim_branch([piece for piece in map(segment, routing) if piece], branch)
            trimmed += count
        routing += branch
        output.extend(write_entry(name, changed[name], properties, routing))
    new_nets = [name for name in changed if name not in start_nets]
    for name in new_nets:
        if name not in route_nets:
            sys.exit(f"the router wrote no wire for the new net {name}")
        pins, properties, routing = split_entry(route_nets[name])
        output.extend(write_entry(name, changed[name], properties, routing))
    output.extend(start_lines[last:])
    output[first] = f"NETS {len(order) + len(new_nets)} ;"
    with open(arguments.output, "w") as target:
        target.write("\n".join(output))
    print(f"spliced DEF: {kept} nets as they were, {len(changed) - len(new_nets)} changed, {len(new_nets)} new, "
          f"{trimmed} branch segments trimmed where they ran along held wire")


if __name__ == "__main__":
    main()
