#!/usr/bin/env python3
# Nets of a SPEF whose resistor tree does not join all their pins
#
#   spef_connected.py SPEF NET...      (a name starting with @ is a file of names)
#
# Each named net must have an entry, and its pins and nodes must form one
# piece over the entry's resistors. Exits 1 if a net is missing or in pieces.

import sys


def read_names(arguments):
    names = []
    for argument in arguments:
        if argument.startswith("@"):
            names.extend(line.split()[0] for line in open(argument[1:]) if line.strip())
        else:
            names.append(argument)
    return names


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: spef_connected.py SPEF NET...")
    path = sys.argv[1]
    wanted = set(read_names(sys.argv[2:]))
    # The name map, and the D_NET entries of the wanted nets
    index_of = {}
    entries = {}
    section = None
    current = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and words[0].startswith("*") and len(words) == 2 and words[0][1:].isdigit():
                if words[1].replace("\\", "") in wanted:
                    index_of[words[0]] = words[1].replace("\\", "")
                continue
            if words[0] == "*D_NET":
                section = "net"
                name = index_of.get(words[1], words[1].replace("\\", ""))
                current = {"pins": [], "resistors": []} if name in wanted else None
                if current is not None:
                    entries[name] = current
                part = None
                continue
            if current is None:
                continue
            if words[0] in ("*CONN", "*CAP", "*RES"):
                part = words[0]
                continue
            if words[0] == "*END":
                current = None
                continue
            if part == "*CONN" and words[0] in ("*I", "*P"):
                current["pins"].append(words[1])
            elif part == "*RES" and len(words) >= 4:
                current["resistors"].append((words[1], words[2]))
    failed = 0
    for name in sorted(wanted):
        if name not in entries:
            print(f"MISSING {name}: no entry in {path}")
            failed += 1
            continue
        parent = {}

        def root(node):
            parent.setdefault(node, node)
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        for a, b in entries[name]["resistors"]:
            parent[root(a)] = root(b)
        pins = entries[name]["pins"]
        pieces = {root(pin) for pin in pins}
        if len(pins) > 1 and len(pieces) > 1:
            print(f"OPEN {name}: {len(pins)} pins in {len(pieces)} pieces")
            failed += 1
    print(f"{len(wanted)} nets read, {failed} missing or open")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
