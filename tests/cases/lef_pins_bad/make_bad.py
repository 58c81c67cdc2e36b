#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_bad.py  LEF abstract with one pin moved by a track
# ---------------------------------------------------------------------------

import argparse
import sys
from decimal import Decimal

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--pin", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Pitch and direction of each routing layer
tracks, layer = {}, None
with open(arguments.tech) as tech:
    for text in tech:
        words = text.replace(";", " ").split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
            tracks.setdefault(layer, {})
        elif layer and words[:1] == ["DIRECTION"]:
            tracks[layer]["direction"] = words[1]
        elif layer and words[:1] == ["PITCH"] and "pitch" not in tracks[layer]:
            tracks[layer]["pitch"] = Decimal(words[1])

# A horizontal layer's next track lies one pitch up, a vertical layer's one pitch east.
lines, inside, moved = [], False, 0
with open(arguments.lef) as lef:
    for text in lef:
        words = text.replace(";", " ").split()
        if words[:2] == ["PIN", arguments.pin]:
            inside = True
        elif words[:2] == ["END", arguments.pin]:
            inside = False
        elif inside and words[:1] == ["LAYER"]:
            layer = words[1]
        elif inside and words[:1] == ["RECT"]:
            step = tracks[layer]["pitch"]
            dx, dy = (Decimal(0), step) if tracks[layer]["direction"] == "HORIZONTAL" else (step, Decimal(0))
            x1, y1, x2, y2 = (Decimal(word) for word in words[1:5])
            text = f"        RECT  {x1 + dx} {y1 + dy} {x2 + dx} {y2 + dy} ;\n"
            moved += 1
        lines.append(text)

if not moved:
    sys.exit(f"make_bad: pin {arguments.pin} has no shape in {arguments.lef}")
with open(arguments.out, "w") as out:
    out.writelines(lines)
print(f"make_bad: {arguments.pin} moved by one track ({moved} shapes)")
