#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# channel_use.py  What each macro channel holds and carries, from a DEF
# ---------------------------------------------------------------------------
"""For each channel between the macros of a DEF's macro row (W, C and E,
west to east, between the pin edges that face each other) and for the south
band below the row, gives the width, the area of standard cells whose centre
lies there (taps and fillers apart) and their share of the region, and, where
the DEF holds wires, the signal wires that cross the row's bottom edge
vertically within the channel, by layer. Over the macros the crossings are
counted apart."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_wires import net_records, wire_paths  # noqa: E402
from layout_text import read_lef  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--macro", default="fakeram7_256x256")
    parser.add_argument("--halo", type=float, default=2.0)
    arguments = parser.parse_args()

    sizes = read_lef(arguments.lef_dir)[0]
    text = open(arguments.def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start, end = text.find("\nCOMPONENTS "), text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        sys.exit("channel_use: %s has no COMPONENTS section" % arguments.def_path)
    macros, cells = [], []
    for record in text[start:end].split(";")[1:]:
        match = re.search(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", record, re.S)
        if not match:
            continue
        master, x, y = match.group(2), int(match.group(3)) / units, int(match.group(4)) / units
        if master not in sizes:
            sys.exit("channel_use: no LEF size of %s" % master)
        if master == arguments.macro:
            macros.append((x, y))
        elif not re.match(r"(TAPCELL|FILLER|DECAP)", master):
            cells.append((master, x, y))
    if len(macros) != 6:
        sys.exit("channel_use: %d macros of %s, not 6" % (len(macros), arguments.macro))
    macros.sort()
    width, height = sizes[arguments.macro]
    row_bottom = min(y for x, y in macros)
    rows = [(int(a) / units, int(b) / units) for a, b in re.findall(r"^ROW \S+ \S+ (\d+) (\d+)", text, re.M)]
    core_x0 = min(x for x, y in rows)
    core_y0 = min(y for x, y in rows)
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    core_x1, core_y1 = die[2] - core_x0, die[3] - core_y0
    channels = collections.OrderedDict([
        ("W", (macros[0][0] + width, macros[1][0])),
        ("C", (macros[2][0] + width, macros[3][0])),
        ("E", (macros[4][0] + width, macros[5][0])),
    ])
    band_top = row_bottom - arguments.halo

    area = collections.Counter()
    for master, x, y in cells:
        cell_width, cell_height = sizes[master]
        cx, cy = x + cell_width / 2, y + cell_height / 2
        region = "south" if cy < band_top else next(
            (name for name, (low, high) in channels.items() if low <= cx <= high), "other")
        area[region] += cell_width * cell_height

    crossings = collections.defaultdict(collections.Counter)
    routed = False
    cut = round(row_bottom * units)
    for record in net_records(text, arguments.def_path).values():
        for layer, points, rest in wire_paths(record):
            routed = True
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                if x0 == x1 and min(y0, y1) < cut < max(y0, y1):
                    x = x0 / units
                    region = next((name for name, (low, high) in channels.items() if low <= x <= high), "macros")
                    crossings[region][layer] += 1

    print("channel_use: %s" % arguments.def_path)
    print("  %-6s %9s %9s %9s %7s  %s" % ("region", "from um", "to um", "width um", "cells", "share  vertical wires at the row's bottom"))
    for name, (low, high) in channels.items():
        region_area = (high - low - 2 * arguments.halo) * (core_y1 - band_top)
        wires = crossings[name]
        print("  %-6s %9.3f %9.3f %9.3f %7.0f  %4.1f%%  %s" % (
            name, low, high, high - low - 2 * arguments.halo, area[name], 100 * area[name] / region_area,
            "%d (%s)" % (sum(wires.values()), ", ".join("%s %d" % item for item in sorted(wires.items())))
            if routed else "-"))
    band_area = (core_x1 - core_x0) * (band_top - core_y0)
    print("  %-6s %9.3f %9.3f %9.3f %7.0f  %4.1f%%  %s" % (
        "south", core_x0, core_x1, core_x1 - core_x0, area["south"], 100 * area["south"] / band_area, "-"))
    if routed:
        wires = crossings["macros"]
        print("  over the macros: %d vertical wires at the row's bottom (%s)" % (
            sum(wires.values()), ", ".join("%s %d" % item for item in sorted(wires.items()))))


if __name__ == "__main__":
    main()
