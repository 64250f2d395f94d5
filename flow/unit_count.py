#!/usr/bin/env python3
"""Cell count by unit of a synthesized netlist."""

import collections
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)")
INSTANCE = re.compile(r"^\s*(\\\S+|[\w$]+)\s+(\\\S+\s|[\w$.\[\]]+)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}


def read_netlist(path):
    modules = collections.OrderedDict()
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                current = match.group(1).lstrip("\\")
                modules[current] = []
                continue
            if current is None:
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                modules[current].append((match.group(1).lstrip("\\"), match.group(2).strip().lstrip("\\")))
    return modules


def leaf_counts(modules, name, cache):
    if name in cache:
        return cache[name]
    counts = collections.Counter()
    for cell, _ in modules[name]:
        if cell in modules:
            counts.update(leaf_counts(modules, cell, cache))
        else:
            counts[cell] += 1
    cache[name] = counts
    return counts


def main():
    path, top = sys.argv[1], sys.argv[2]
    depth = int(sys.argv[3]) if len(sys.argv) > 3 else 2
    modules = read_netlist(path)
    if top not in modules:
        sys.exit(f"unit_count: module {top} not in {path}")
    cache = {}
    units = collections.Counter()
    flops = collections.Counter()

    def walk(module, prefix, level):
        for cell, name in modules[module]:
            path_name = f"{prefix}{name}"
            if cell in modules and level < depth:
                walk(cell, path_name + ".", level + 1)
                continue
            if cell in modules:
                counts = leaf_counts(modules, cell, cache)
                unit = path_name
            else:
                counts = collections.Counter({cell: 1})
                parts = path_name.split(".")
                unit = ".".join(parts[:-1][:depth]) if len(parts) > 1 else "(top)"
            units[unit] += sum(counts.values())
            flops[unit] += sum(n for c, n in counts.items() if re.match(r"(DFF|SDF|ASYNC_DFF)", c))

    walk(top, "", 0)
    total = sum(units.values())
    print(f"{'unit':50s} {'cells':>8s} {'flops':>8s} {'share':>7s}")
    for unit, count in sorted(units.items(), key=lambda item: -item[1]):
        print(f"{unit:50s} {count:8d} {flops[unit]:8d} {100.0 * count / total:6.1f}%")
    print(f"{'total':50s} {total:8d} {sum(flops.values()):8d} {100.0:6.1f}%")


if __name__ == "__main__":
    main()
