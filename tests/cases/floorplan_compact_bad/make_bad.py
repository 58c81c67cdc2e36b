#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_bad.py  Bad copies of the compact derivative's floorplan DEF
# ---------------------------------------------------------------------------
"""Writes a copy of a DEF with one fault of the derivative's outline rule or
of the released pin order:
  wide   the die one site (0.054 um) wider, over the area ceiling
  tall   the die two rows (0.540 um) taller than the base's height
  order  two pins of the south edge, fld_data[19] and fld_data[52], swapped"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--case", required=True, choices=("wide", "tall", "order"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    text = open(arguments.def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    if arguments.case in ("wide", "tall"):
        match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
        if not match:
            sys.exit("make_bad: no DIEAREA in %s" % arguments.def_path)
        x0, y0, x1, y1 = map(int, match.groups())
        if arguments.case == "wide":
            x1 += round(0.054 * units)
        else:
            y1 += round(0.540 * units)
        text = text[:match.start()] + "DIEAREA ( %d %d ) ( %d %d ) ;" % (x0, y0, x1, y1) + text[match.end():]
    else:
        places = {}
        for name in ("fld_data[19]", "fld_data[52]"):
            match = re.search(r"^\s*- %s \+ NET .*?\+ PLACED \( (-?\d+) (-?\d+) \)" % re.escape(name), text, re.M | re.S)
            if not match:
                sys.exit("make_bad: no placed pin %s in %s" % (name, arguments.def_path))
            places[name] = match
        first, second = places["fld_data[19]"], places["fld_data[52]"]
        pieces = sorted([(first.start(1), first.end(2), second.group(1), second.group(2)),
                         (second.start(1), second.end(2), first.group(1), first.group(2))], reverse=True)
        for start, end, x, y in pieces:
            text = text[:start] + "%s %s" % (x, y) + text[end:]
    open(arguments.out, "w").write(text)


if __name__ == "__main__":
    main()
