#!/usr/bin/env python3
# ===========================================================================
# net_wiring.py  Wiring of a change's nets before and after
# ===========================================================================

import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="DEF of the base layout")
parser.add_argument("--after", required=True, help="DEF of the changed layout")
parser.add_argument("--nets", required=True, help="one net name a line")
args = parser.parse_args()

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_nets(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"net_wiring: {path} has no NETS section")
    nets = {}
    for record in text[start:end].split(";")[1:]:
        match = re.match(r"\s*- (\S+)", record)
        if match:
            nets[match.group(1).replace("\\", "")] = record
    return nets, units


# Wire length per layer in um and vias per via name
def wiring(record, units):
    lengths = defaultdict(float)
    vias = defaultdict(int)
    for path in re.split(r"\+ ROUTED|\bNEW\b", record)[1:]:
        words = path.split()
        if not words:
            continue
        layer = words[0]
        rest = " ".join(words[1:])
        points = []
        x = y = None
        for match in POINT.finditer(rest):
            x = x if match.group(1) == "*" else int(match.group(1))
            y = y if match.group(2) == "*" else int(match.group(2))
            points.append((x, y))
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

layers = sorted(set(totals["before"][0]) | set(totals["after"][0]))
vias = sorted(set(totals["before"][1]) | set(totals["after"][1]))

print(f"{len(names)} nets, {sum(name in before for name in names)} of them in the base")
print(f"{'Layer':<16} {'Before':>10} {'After':>10} {'Added':>10}")
for layer in layers:
    old = totals["before"][0][layer]
    new = totals["after"][0][layer]
    print(f"{layer:<16} {old:10.2f} {new:10.2f} {new - old:+10.2f}")
old = sum(totals["before"][0].values())
new = sum(totals["after"][0].values())
print(f"{'all, um':<16} {old:10.2f} {new:10.2f} {new - old:+10.2f}")
print(f"{'Via':<16} {'Before':>10} {'After':>10} {'Added':>10}")
for via in vias:
    old = totals["before"][1][via]
    new = totals["after"][1][via]
    print(f"{via:<16} {old:10d} {new:10d} {new - old:+10d}")
