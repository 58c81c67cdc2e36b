#!/usr/bin/env python3
# ===========================================================================
# net_wiring.py  Wiring of a change's nets before and after
# ===========================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from def_wires import POINT, net_records, wire_paths

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="DEF of the base layout")
parser.add_argument("--after", required=True, help="DEF of the changed layout")
parser.add_argument("--nets", required=True, help="one net name a line")
args = parser.parse_args()

def read_nets(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    try:
        return net_records(text, path), units
    except SystemExit as error:
        sys.exit(f"net_wiring: {error}")


# Wire length per layer in um and vias per via name
def wiring(record, units):
    lengths = defaultdict(float)
    vias = defaultdict(int)
    for layer, points, rest in wire_paths(record):
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            lengths[layer] += (abs(x2 - x1) + abs(y2 - y1)) / units
        tail = POINT.sub(" ", rest).split()
        for word in tail:
            if word.startswith(("RECT", "MASK", "VIRTUAL")) or re.fullmatch(r"-?\d+", word):
                continue
            if word not in ("(", ")", "+", "SHAPE", "STRIPE", "IOWIRE"):
                vias[word] += 1
    return lengths, vias


with open(args.nets) as handle:
    names = [line.strip() for line in handle if line.strip()]

before, units_before = read_nets(args.before)
after, units_after = read_nets(args.after)

totals = {"before": (defaultdict(float), defaultdict(int)), "after": (defaultdict(float), defaultdict(int))}
for name in names:
    if name not in after:
        sys.exit(f"net_wiring: {name} is not in {args.after}")
    for side, nets, units in (("before", before, units_before), ("after", after, units_after)):
        if name not in nets:
            continue
        lengths, vias = wiring(nets[name], units)
        for layer, length in lengths.items():
            totals[side][0][layer] += length
        for via, count in vias.items():
            totals[side][1][via] += count

# One table a kind: per layer (um, with a total) or per via (count)
def table(title, kind, number, total):
    keys = sorted(set(totals["before"][kind]) | set(totals["after"][kind]))
    print(f"{title:<16} {'Before':>10} {'After':>10} {'Added':>10}")
    for key in keys:
        old = totals["before"][kind][key]
        new = totals["after"][kind][key]
        print(f"{key:<16} {old:{number}} {new:{number}} {new - old:+{number}}")
    if total:
        old = sum(totals["before"][kind].values())
        new = sum(totals["after"][kind].values())
        print(f"{total:<16} {old:{number}} {new:{number}} {new - old:+{number}}")


print(f"{len(names)} nets, {sum(name in before for name in names)} of them in the base")
table("Layer", 0, "10.2f", "all, um")
table("Via", 1, "10d", None)
