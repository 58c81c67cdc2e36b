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


# Clock transitions of each table template's rows
def row_slews(lines):
    found, template = {}, None
    for line in lines:
        if match := re.match(r"\s*lu_table_template\((\S+)\)", line):
            template = match.group(1)
        elif template and (match := re.match(r'\s*index_1\("([^"]+)"\)', line)):
            found[template] = [float(value) for value in match.group(1).split(",")]
        elif template and (match := re.match(r"\s*variable_1 : (\S+);", line)):
            if match.group(1) != "related_pin_transition":
                found.setdefault(template, None)
                template = None
        elif re.match(r"\s*\}", line):
            template = None
    return found


# Tables of one pin and check: (first line, last line, template) of each
# values group
def pin_tables(lines, pin, check):
    found, current, kind, start, template = [], None, None, None, None
    for number, line in enumerate(lines):
        if match := re.match(r'\s*pin\("([^"]+)"\)', line):
            current = match.group(1)
        elif match := re.match(r"\s*timing_type : (\S+);", line):
            kind = match.group(1)
        elif match := re.match(r"\s*(?:rise|fall)_constraint\((\S+)\)", line):
            template = match.group(1)
        elif current == pin and kind == f"{check}_rising" and "values(" in line:
            start = number
        if start is not None and ");" in line:
            found.append((start, number, template))
            start = None
    if not found:
        raise SystemExit(f"make_bad: no {check} table of {pin}")
    return found


# A column of values at a clock transition, linear between the rows
def at_slew(rows, slews, slew):
    index = max(1, min(len(slews) - 1, next((i for i, value in enumerate(slews) if value >= slew), len(slews) - 1)))
    low, high = slews[index - 1], slews[index]
    return [a + (slew - low) * (b - a) / (high - low) for a, b in zip(rows[index - 1], rows[index])]


# The clock's transition at the model's pin in a run's figures
def pin_slew(path, clock):
    with open(path) as figures:
        for line in figures:
            words = line.split()
            if words[:2] == ["arrival", clock] and len(words) == 5 and words[4] != "none":
                return float(words[4])
    raise SystemExit(f"make_bad: no transition of {clock} in {path}")


def table_rows(lines, first, last):
    text = "".join(lines[first:last + 1])
    return [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', text)]


def write_table(lines, first, last, rows):
    body = ",\\\n ".join('"' + ",".join(f"{value:.2f}" for value in row) + '"' for row in rows)
    lines[first:last + 1] = [f" values({body});\n"]


def main():
    parser = argparse.ArgumentParser(description="Write a bad copy of a timing model.")
    parser.add_argument("kind", choices=("pick", "shift", "fold", "slope"))
    parser.add_argument("--model")
    parser.add_argument("--out")
    parser.add_argument("--pin")
    parser.add_argument("--check", default="setup")
    parser.add_argument("--written")
    parser.add_argument("--flat")
    parser.add_argument("--figures")
    parser.add_argument("--clock")
    parser.add_argument("--at", help="figures of the run whose clock transition the change counts from")
    parser.add_argument("--to", help="figures of the run at whose clock transition the slope reaches --by")
    parser.add_argument("--by", type=float, default=3.0)
    options = parser.parse_args()

    if options.kind == "pick":
        print(*pick_port(options.flat, options.figures))
        return 0

    with open(options.model) as model:
        lines = model.readlines()
    tables = pin_tables(lines, options.pin, options.check)
    slews = row_slews(lines)
    if options.kind == "shift":
        # 3 ps less setup or hold reads the port 3 ps optimistic.
        for first, last, _ in reversed(tables):
            rows = table_rows(lines, first, last)
            write_table(lines, first, last, [[value - 3.0 for value in row] for row in rows])
    elif options.kind == "fold":
        # The written model's fold along the clock transition, put back on
        # the flat reset arcs, counted from the table's first row or from
        # the clock transition of the run named by --at
        with open(options.written) as written:
            written_lines = written.readlines()
        folds = pin_tables(written_lines, options.pin, options.check)
        written_slews = row_slews(written_lines)
        for (first, last, template), (fold_first, fold_last, fold_template) in reversed(list(zip(tables, folds))):
            rows = table_rows(lines, first, last)
            fold = table_rows(written_lines, fold_first, fold_last)
            if written_slews.get(fold_template) != slews.get(template) or len(fold) != len(rows):
                raise SystemExit(f"make_bad: the written and the judged {options.pin} tables differ in form")
            base = fold[0] if not options.at else at_slew(fold, slews[template], pin_slew(options.at, options.clock))
            write_table(lines, first, last, [[value + fold[index][column] - base[column]
                                              for column, value in enumerate(row)]
                                             for index, row in enumerate(rows)])
    else:
        # Unchanged at the clock transition of the run named by --at, and
        # --by ps less setup, so as many optimistic, at that of --to; linear
        # along the clock transition, which the tables' rows hold exactly
        start, end = pin_slew(options.at, options.clock), pin_slew(options.to, options.clock)
        for first, last, template in reversed(tables):
            if not slews.get(template):
                raise SystemExit(f"make_bad: {options.pin} table {template} is not along the clock transition")
            rows = table_rows(lines, first, last)
            write_table(lines, first, last, [[value - options.by * (slew - start) / (end - start) for value in row]
                                             for slew, row in zip(slews[template], rows)])
    with open(options.out, "w") as out:
        out.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
