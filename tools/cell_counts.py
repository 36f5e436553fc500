#!/usr/bin/env python3
"""Cell counts by module from the synthesis report of cell usage, as an RST table."""
import re
import sys


def read_report(path):
    modules = {}
    name = None
    for line in open(path):
        heading = re.match(r"=== (.+) ===", line)
        if heading:
            name = heading.group(1)
            if name == "design hierarchy":
                name = None
            else:
                modules[name] = {"cells": 0, "area": 0.0, "children": {}}
            continue
        if name is None:
            continue
        cells = re.match(r"\s+(\d+)\s+([\d.]+) cells$", line)
        child = re.match(r"\s+(\d+)\s+-\s{3}(\S+)$", line)
        if cells:
            modules[name]["cells"] = int(cells.group(1))
            modules[name]["area"] = float(cells.group(2))
        elif child:
            modules[name]["children"][child.group(2)] = int(child.group(1))
    if not modules:
        sys.exit(f"{path}: no module found")
    return modules


def totals(modules, name, memo):
    if name not in memo:
        module = modules[name]
        cells, area = module["cells"], module["area"]
        for child, count in module["children"].items():
            child_cells, child_area = totals(modules, child, memo)
            cells += count * child_cells
            area += count * child_area
        memo[name] = (cells, area)
    return memo[name]


def instance_counts(modules, top):
    counts = {top: 1}
    order = [top]
    for name in order:
        for child, count in modules[name]["children"].items():
            if child not in counts:
                order.append(child)
                counts[child] = 0
            counts[child] += counts[name] * count
    return counts, order


def main():
    modules = read_report(sys.argv[1])
    children = {child for module in modules.values() for child in module["children"]}
    tops = [name for name in modules if name not in children]
    if len(tops) != 1:
        sys.exit(f"expected one top module, found {tops}")
    memo = {}
    counts, order = instance_counts(modules, tops[0])
    # Variants that synthesis made of one module by its constants count as that module
    units = {}
    for name in order:
        unit = re.sub(r"(__[0-9a-f]+)?(\$\d+)?$", "", name)
        cells, area = totals(modules, name, memo)
        entry = units.setdefault(unit, [0, 0, 0, 0.0])
        entry[0] += counts[name]
        entry[1] += counts[name] * cells
        entry[2] += counts[name] * modules[name]["cells"]
        entry[3] += counts[name] * area
    rows = [(unit, str(entry[0]), str(entry[1]), str(entry[2]), f"{entry[3]:.0f}")
            for unit, entry in units.items()]
    header = ("module", "instances", "cells with submodules", "own cells", "area with submodules (um2)")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
