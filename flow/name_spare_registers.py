#!/usr/bin/env python3
# A copy of a netlist in which the spare flip-flops that a metal-only change
# uses take the names of the registers that they hold
#
#   name_spare_registers.py EDITS.tcl NETLIST.v OUTPUT.v
#
# EDITS.tcl is flow/spare_eco.py's output, whose spare_registers list pairs
# each register of the new synthesis with its spare cell. Only instance
# names change, so the copy has the netlist's cells and connections; the
# equivalence proof then pairs each spare with its register by name.

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: name_spare_registers.py EDITS.tcl NETLIST.v OUTPUT.v")
    edits, netlist, output = sys.argv[1:]
    text = open(edits).read()
    block = re.search(r"set spare_registers \{\n(.*?)\n\}", text, re.S)
    if not block:
        sys.exit(f"{edits} has no spare_registers list")
    pairs = re.findall(r"\{\{(\S+)\} (\S+)\}", block.group(1))
    if not pairs or len(pairs) != len(block.group(1).strip().split("\n")):
        sys.exit(f"unread lines in the spare_registers list of {edits}")
    source = open(netlist).read()
    for register, cell in pairs:
        pattern = re.compile(r"^(\s*\w+\s+)" + re.escape(cell) + r"(\s*\()", re.M)
        source, count = pattern.subn(lambda match: match.group(1) + "\\" + register + " " + match.group(2), source)
        if count != 1:
            sys.exit(f"{cell} stands {count} times as an instance in {netlist}")
        print(f"{cell} named {register}")
    with open(output, "w") as target:
        target.write(source)


if __name__ == "__main__":
    main()
