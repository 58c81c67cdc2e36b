#!/usr/bin/env python3
# ===========================================================================
# make_bad.py  Bad timing models for the view-ports check
# ===========================================================================

import argparse
import re
import sys


def read_ports(path):
    ports = {}
    with open(path) as figures:
        for line in figures:
            words = line.split()
            if words[:1] == ["port"] and len(words) == 5:
                ports[words[2]] = (words[1], words[3], words[4])
    return ports


# The input that the model reads nearest to optimistic, of those that are not
# their group's worst in the flat timing, so that 3 ps more must break +1 ps
def pick_port(flat_path, model_path):
    flat, model = read_ports(flat_path), read_ports(model_path)
    worst = {}
    for port, (group, *slacks) in flat.items():
        for index, text in enumerate(slacks):
            if text != "untimed" and float(text) < worst.get((group, index), (float("inf"), ""))[0]:
                worst[group, index] = (float(text), port)
    best = None
    for port, (group, *slacks) in flat.items():
        if group not in ("pix_", "apb_in", "scan_in"):
            continue
        for index, text in enumerate(slacks):
            ours = model[port][1 + index]
            if text == "untimed" or ours == "untimed" or worst[group, index][1] == port:
                continue
            delta = float(ours) - float(text)
            if best is None or delta > best[0]:
                best = (delta, port, ("setup", "hold")[index])
    if best is None:
        raise SystemExit("make_bad: no input to shift")
    return best[1], best[2]


# Tables of one pin and check: (first line, last line) of each values group
def pin_tables(lines, pin, check):
    found, current, kind, start = [], None, None, None
    for number, line in enumerate(lines):
        if match := re.match(r'\s*pin\("([^"]+)"\)', line):
            current = match.group(1)
        elif match := re.match(r"\s*timing_type : (\S+);", line):
            kind = match.group(1)
        elif current == pin and kind == f"{check}_rising" and "values(" in line:
            start = number
        if start is not None and ");" in line:
            found.append((start, number))
            start = None
    if not found:
        raise SystemExit(f"make_bad: no {check} table of {pin}")
    return found


def table_rows(lines, first, last):
    text = "".join(lines[first:last + 1])
    return [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', text)]


def write_table(lines, first, last, rows):
    body = ",\\\n ".join('"' + ",".join(f"{value:.2f}" for value in row) + '"' for row in rows)
    lines[first:last + 1] = [f" values({body});\n"]


def main():
    parser = argparse.ArgumentParser(description="Write a bad copy of a timing model.")
    parser.add_argument("kind", choices=("pick", "shift", "slope"))
    parser.add_argument("--model")
    parser.add_argument("--out")
    parser.add_argument("--pin")
    parser.add_argument("--check", default="setup")
    parser.add_argument("--written")
    parser.add_argument("--flat")
    parser.add_argument("--figures")
    options = parser.parse_args()

    if options.kind == "pick":
        print(*pick_port(options.flat, options.figures))
        return 0

    with open(options.model) as model:
        lines = model.readlines()
    tables = pin_tables(lines, options.pin, options.check)
    if options.kind == "shift":
        # 3 ps less setup or hold reads the port 3 ps optimistic.
        for first, last in reversed(tables):
            rows = table_rows(lines, first, last)
            write_table(lines, first, last, [[value - 3.0 for value in row] for row in rows])
    else:
        # The written model's fold along the clock transition, put back on
        # the flat reset arcs
        with open(options.written) as written:
            written_lines = written.readlines()
        folds = pin_tables(written_lines, options.pin, options.check)
        for (first, last), (fold_first, fold_last) in reversed(list(zip(tables, folds))):
            rows = table_rows(lines, first, last)
            fold = table_rows(written_lines, fold_first, fold_last)
            write_table(lines, first, last, [[value + fold[index][column] - fold[0][column]
                                              for column, value in enumerate(row)]
                                             for index, row in enumerate(rows)])
    with open(options.out, "w") as out:
        out.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
