#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# pins.py  Pin file of the compact derivative, from the released pin file
# ---------------------------------------------------------------------------
"""Writes the derivative's pin file from flow/pins.txt. Every pin keeps its
layer, its shape and its edge. The west edge keeps its pins where they are,
since the derivative keeps the base's west edge. On the north and south edges
each group moves as one block, by the multiple of 0.192 um (the common pitch
of the M5 and M7 tracks) that brings the centre of its span nearest the
centre of the channel that it feeds, from the derivative's macro positions:
clk and rst_n and the field over channel C, the pixels over channel E. The
order along each edge, the pitch within each group and each group's span are
thus the released ones."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
from layout_text import read_lef, read_settings  # noqa: E402

# Edge, channel and ports of each group that moves
GROUPS = (
    ("north", "C", ("clk", "rst_n")),
    ("north", "E", ("pix_",)),
    ("south", "C", ("fld_",)),
)
STEP_UM = 0.192


def fail(message):
    sys.exit("pins: %s" % message)


def channels(settings, width):
    """x span of each channel between the pin edges that face it"""
    row = settings["macro_row"]
    if "macro_origin_x" not in settings:
        fail("the settings give no macro_origin_x")
    origin = dict(zip(settings["macro_origin_x"][0::2], map(float, settings["macro_origin_x"][1::2])))
    spans = {}
    for index in range(0, len(row), 3):
        parent, _, channel = row[index:index + 3]
        if parent not in origin:
            fail("macro_origin_x gives no x for %s" % parent)
        spans.setdefault(channel, []).append(origin[parent])
    return {channel: (xs[0] + width, xs[1]) for channel, xs in spans.items() if len(xs) == 2}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pins", required=True, help="released pin file")
    parser.add_argument("--settings", action="append", required=True, help="settings, base first")
    parser.add_argument("--lef", required=True, help="LEF of the macro master")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    sizes = read_lef([arguments.lef])[0]
    if settings["macro_master"] not in sizes:
        fail("%s has no SIZE of %s" % (arguments.lef, settings["macro_master"]))
    spans = channels(settings, sizes[settings["macro_master"]][0])
    die = [float(value) for value in settings["die_area"]]

    units, pins, header = None, [], []
    for line in open(arguments.pins):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "units":
            units = int(words[1])
            continue
        if len(words) != 6:
            fail("%s: line not understood: %s" % (arguments.pins, line.strip()))
        pins.append([words[0], words[1]] + [int(value) for value in words[2:]])
    if units is None:
        fail("%s has no units line" % arguments.pins)
    top = max(pin[5] for pin in pins)
    step = round(STEP_UM * units)

    def edge(pin):
        if pin[3] == 0:
            return "south"
        if pin[5] == top:
            return "north"
        if pin[2] == 0:
            return "west"
        fail("%s lies on no edge that the block uses" % pin[0])

    moved, notes = set(), []
    for side, channel, prefixes in GROUPS:
        group = [pin for pin in pins if edge(pin) == side and
                 any(pin[0] == prefix or pin[0].startswith(prefix) for prefix in prefixes)]
        if not group:
            fail("no pin of %s on the %s edge" % (" ".join(prefixes), side))
        low, high = min(pin[2] for pin in group), max(pin[4] for pin in group)
        centre = (spans[channel][0] + spans[channel][1]) / 2 * units
        shift = round((centre - (low + high) / 2) / step) * step
        for pin in group:
            pin[2] += shift
            pin[4] += shift
            moved.add(pin[0])
        pitches = []
        for layer in sorted(set(pin[1] for pin in group)):
            xs = sorted((pin[2] + pin[4]) / 2 for pin in group if pin[1] == layer)
            if len(xs) > 1:
                pitches.append("%s %.3f" % (layer, min(b - a for a, b in zip(xs, xs[1:])) / units))
        notes.append("# %-5s %-12s %3d pins over channel %s (%.3f to %.3f um): span %.3f to %.3f um, "
                     "moved %+.3f um, least pitch on each layer %s"
                     % (side, "/".join(prefixes), len(group), channel, spans[channel][0], spans[channel][1],
                        (low + shift) / units, (high + shift) / units, shift / units,
                        ", ".join(pitches) or "none (one pin a layer)"))
        if (low + shift) / units < die[0] or (high + shift) / units > die[2]:
            fail("the %s group leaves the die" % " ".join(prefixes))
    for pin in pins:
        if edge(pin) != "west" and pin[0] not in moved:
            fail("%s on the %s edge belongs to no group" % (pin[0], edge(pin)))

    print("# Generated by eco/compact/pins.py from %s and the derivative's macro positions (make). Do not edit."
          % arguments.pins)
    print("# Boxes are absolute, in database units.")
    for note in notes:
        print(note)
    print()
    print("units %d" % units)
    print()
    for name, layer, x0, y0, x1, y1 in pins:
        print("%-15s %-4s %8d %8d %8d %8d" % (name, layer, x0, y0, x1, y1))


if __name__ == "__main__":
    main()
