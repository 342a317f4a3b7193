#!/usr/bin/env python3
"""Compare the timing arcs of two Liberty timing models of one level.

Each arc (pin, related pin, timing type, table kind, and its order among equal
keys) is read at one point of its table: a clock and input transition of
20 ps and an output load of 10 fF, interpolated linearly between the table's
indices (and extrapolated from the last two beyond them). Tables are compared
at that point since the two models may use different indices. Prints the arcs
whose value moved by more than the threshold, largest first, and exits 1 when
a file cannot be read or an arc of one model is missing from the other.

    lib_arc_diff.py OLD.lib NEW.lib [THRESHOLD_PS]
"""
import re
import sys

POINT = {"related_pin_transition": 20.0, "constrained_pin_transition": 20.0,
         "input_net_transition": 20.0, "total_output_net_capacitance": 10.0}


def numbers(text):
    return [float(x) for x in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text)]


def block_end(text, start):
    """Index just past the brace that closes the group opened at start."""
    depth = 0
    for i in range(start, len(text)):
        if text[i] == "{":
            depth += 1
        elif text[i] == "}":
            depth -= 1
            if depth == 0:
                return i + 1
    raise ValueError("unbalanced braces")


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    i = 0
    while i < len(axis) - 2 and x > axis[i + 1]:
        i += 1
    x0, x1 = axis[i], axis[i + 1]
    return values[i] + (values[i + 1] - values[i]) * (x - x0) / (x1 - x0)


def read(path):
    text = open(path).read()
    templates = {}
    for m in re.finditer(r"lu_table_template\((\w+)\)\s*\{", text):
        body = text[m.end():block_end(text, m.end() - 1)]
        variables = re.findall(r"variable_(\d)\s*:\s*(\w+)", body)
        indices = {k: numbers(v) for k, v in re.findall(r"index_(\d)\(\"([^\"]*)\"\)", body)}
        templates[m.group(1)] = [(name, indices[k]) for k, name in sorted(variables)]
    arcs = {}
    for m in re.finditer(r"\n\s*pin\(\"?([^\")]+)\"?\)\s*\{", text):
        end = block_end(text, m.end() - 1)
        pin_body = text[m.end():end]
        for t in re.finditer(r"timing\(\)\s*\{", pin_body):
            body = pin_body[t.end():block_end(pin_body, t.end() - 1)]
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)", body)
            kind = re.search(r"timing_type\s*:\s*\"?([^\";]+)", body)
            for g in re.finditer(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)\s*\{", body):
                table = body[g.end():block_end(body, g.end() - 1)]
                axes = list(templates.get(g.group(2), [])) if g.group(2) != "scalar" else []
                for k, v in re.findall(r"index_(\d)\(\"([^\"]*)\"\)", table):
                    name = axes[int(k) - 1][0]
                    axes[int(k) - 1] = (name, numbers(v))
                rows = [numbers(r) for r in re.findall(r"\"([^\"]*)\"", table.split("values", 1)[1])]
                if not axes:
                    value = rows[0][0]
                elif len(axes) == 1:
                    value = interpolate(axes[0][1], rows[0], POINT[axes[0][0]])
                else:
                    column = [interpolate(axes[1][1], row, POINT[axes[1][0]]) for row in rows]
                    value = interpolate(axes[0][1], column, POINT[axes[0][0]])
                key = (m.group(1), related.group(1) if related else "",
                       kind.group(1) if kind else "combinational", g.group(1))
                n = 0
                while key + (n,) in arcs:
                    n += 1
                arcs[key + (n,)] = value
    if not arcs:
        raise ValueError(f"{path}: no timing arcs read")
    return arcs


def main():
    old, new = read(sys.argv[1]), read(sys.argv[2])
    threshold = float(sys.argv[3]) if len(sys.argv) > 3 else 0.5
    missing = sorted(set(old) ^ set(new))
    for key in missing:
        print("only in", sys.argv[1] if key in old else sys.argv[2], key)
    moved = sorted(((new[k] - old[k], k) for k in set(old) & set(new)
                    if abs(new[k] - old[k]) > threshold), key=lambda x: -abs(x[0]))
    print(f"arcs: {len(old)} and {len(new)}; moved by more than {threshold} ps: {len(moved)}")
    for delta, (pin, related, kind, table, n) in moved:
        print(f"{delta:+8.2f} ps  {pin:<22} {related:<6} {kind:<14} {table} {n} "
              f"({old[(pin, related, kind, table, n)]:.2f} -> {new[(pin, related, kind, table, n)]:.2f})")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
