#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# report_units.py  Cell count and area by unit of a netlist
# ---------------------------------------------------------------------------
"""report_units.py HIER_NETLIST LEF.. prints, for each module of the design,
its instances in the flattened design and the standard cells and area below
them, macros apart."""

import collections
import re
import sys

MODULE = re.compile(r"^module\s+(\S+?)\s*\(")
INSTANCE = re.compile(r"^\s+(\\?\S+)\s+(\\?\S+)\s*\(")
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            if line.startswith("MACRO "):
                macro = line.split()[1]
            match = SIZE.match(line)
            if match and macro:
                sizes[macro] = float(match.group(1)) * float(match.group(2))
    return sizes


def read_modules(path):
    modules = collections.OrderedDict()
    current = None
    for line in open(path):
        match = MODULE.match(line)
        if match:
            current = modules.setdefault(match.group(1).lstrip("\\"), [])
        elif line.startswith("endmodule"):
            current = None
        elif current is not None:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("input", "output", "wire", "inout", "assign"):
                current.append(match.group(1).lstrip("\\"))
    return modules


def unit_name(module):
    # Variants by parameters or by context carry suffixes such as __hash and $1.
    while True:
        stripped = re.sub(r"(\$\w+|__\w+)$", "", module)
        if stripped == module:
            return module
        module = stripped


def main():
    modules = read_modules(sys.argv[1])
    sizes = read_sizes(sys.argv[2:])
    totals = {}

    def total(module):
        if module not in totals:
            cells, area, macros = 0, 0.0, 0
            for child in modules[module]:
                if child in modules:
                    child_cells, child_area, child_macros = total(child)
                    cells, area, macros = cells + child_cells, area + child_area, macros + child_macros
                elif child.startswith("fakeram"):
                    macros += 1
                else:
                    cells, area = cells + 1, area + sizes.get(child, 0.0)
            totals[module] = (cells, area, macros)
        return totals[module]

    # Occurrences of each module in the flattened design, from the top down
    children = set(child for members in modules.values() for child in members if child in modules)
    tops = [module for module in modules if module not in children]
    occurrences = collections.Counter()

    def visit(module, count):
        occurrences[module] += count
        for child in modules[module]:
            if child in modules:
                visit(child, count)

    for top in tops:
        visit(top, 1)

    units = collections.OrderedDict()
    for module in modules:
        cells, area, macros = total(module)
        unit = units.setdefault(unit_name(module), [0, 0, 0.0, 0])
        count = occurrences[module]
        unit[0] += count
        unit[1] += count * cells
        unit[2] += count * area
        unit[3] += count * macros

    print("Cells below each instance of a unit, its submodules included, macros apart.")
    print()
    print("%-16s %9s %9s %11s %7s" % ("unit", "instances", "cells", "area_um2", "macros"))
    for unit, (count, cells, area, macros) in sorted(units.items(), key=lambda item: -item[1][1]):
        print("%-16s %9d %9d %11.1f %7d" % (unit, count, cells, area, macros))


if __name__ == "__main__":
    main()
