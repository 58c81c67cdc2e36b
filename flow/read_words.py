#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# read_words.py  Read-word routes from the macros' pins to their registers
# ---------------------------------------------------------------------------
"""For each macro of a DEF, follows every read-data pin (rd_out) through
buffers and inverters to the first register input that it reaches, and
gives the longest route: the distance from the pin to the register
(Manhattan, between the pin's shape and the register's origin) and, where
the DEF holds wires, the wire length of the nets along the way. Prints one
line for each macro and a last line for the longest of all."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_wires import net_records, wire_paths  # noqa: E402
from layout_text import read_lef  # noqa: E402

REPEATER = re.compile(r"^(BUF|INV|HB)")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")


def pin_point(location, orient, size, rect):
    """Centre of a pin's shape in the die, for the orientations the macros take"""
    x, y = location
    width, height = size
    cx, cy = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
    if orient == "FN":
        cx = width - cx
    elif orient == "FS":
        cy = height - cy
    elif orient == "S":
        cx, cy = width - cx, height - cy
    return x + cx, y + cy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--macro", default="fakeram7_256x256")
    parser.add_argument("--pin", default="rd_out")
    arguments = parser.parse_args()

    sizes, _, lef_pins = read_lef(arguments.lef)
    text = open(arguments.def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start, end = text.find("\nCOMPONENTS "), text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        sys.exit("read_words: %s has no COMPONENTS section" % arguments.def_path)
    components = {}
    for record in text[start:end].split(";")[1:]:
        match = re.search(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", record, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            components[name] = (match.group(2), (int(match.group(3)) / units, int(match.group(4)) / units), match.group(5))

    records = net_records(text, arguments.def_path)
    pins_of, nets_of, lengths, routed = {}, {}, {}, False
    read_pins = collections.defaultdict(list)
    for net, record in records.items():
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record.split("+")[0])
        members = [(component.replace("\\", ""), pin) for component, pin in members]
        pins_of[net] = members
        for member in members:
            nets_of[member] = net
            if member[1].startswith(arguments.pin):
                read_pins[member[0]].append(member)
        length = 0
        for layer, points, rest in wire_paths(record):
            routed = True
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                length += abs(x1 - x0) + abs(y1 - y0)
        lengths[net] = length / units

    macros = sorted(name for name, (master, _, _) in components.items() if master == arguments.macro)
    if not macros:
        sys.exit("read_words: no %s in %s" % (arguments.macro, arguments.def_path))
    overall = None
    for macro in macros:
        master, location, orient = components[macro]
        worst = None
        count = 0
        for component, pin in sorted(read_pins[macro]):
            net = nets_of[(component, pin)]
            count += 1
            rect = lef_pins.get((master, pin))
            if rect is None:
                sys.exit("read_words: the LEF has no pin %s of %s" % (pin, master))
            px, py = pin_point(location, orient, sizes[master], rect)
            # Breadth first through repeaters to the first register inputs
            frontier, found = [(net, lengths[net])], []
            seen = set()
            while frontier and not found:
                following = []
                for current, length in frontier:
                    if current in seen:
                        continue
                    seen.add(current)
                    for sink, sink_pin in pins_of[current]:
                        if sink in (macro, "PIN") or sink not in components:
                            continue
                        sink_master = components[sink][0]
                        if REGISTER.match(sink_master) and sink_pin == "D":
                            found.append((sink, length))
                        elif REPEATER.match(sink_master) and sink_pin == "A":
                            output = nets_of.get((sink, "Y"))
                            if output:
                                following.append((output, length + lengths[output]))
                frontier = following
            if not found:
                sys.exit("read_words: %s/%s reaches no register" % (macro, pin))
            for register, length in found:
                rx, ry = components[register][1]
                distance = abs(rx - px) + abs(ry - py)
                if worst is None or distance > worst[0]:
                    worst = (distance, length, pin, register)
        if count == 0:
            sys.exit("read_words: %s has no %s pins on a net" % (macro, arguments.pin))
        distance, length, pin, register = worst
        print("read_words: %-22s %3d pins, longest %6.1f um from %s to %s%s" % (
            macro, count, distance, pin, register, ", %.1f um of wire on its nets" % length if routed else ""))
        if overall is None or distance > overall[0]:
            overall = (distance, length, macro, pin, register)
    distance, length, macro, pin, register = overall
    print("read_words: longest %.1f um, %s/%s to %s%s" % (
        distance, macro, pin, register, ", %.1f um of wire" % length if routed else ""))


if __name__ == "__main__":
    main()
