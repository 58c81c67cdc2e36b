#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_table.py  Power attribution of two sign-off runs
# ---------------------------------------------------------------------------

import argparse
import json
import math
import os
import re
import sys
import tomllib


class ReadError(Exception):
    pass


def fail(path, line, text):
    raise ReadError(f"{path}:{line}: {text}" if line else f"{path}: {text}")


MACRO_CELL = "fakeram7_256x256"
MACROS     = ("u_mem_kernel.u_macro", "u_mem_fa0.u_macro", "u_mem_fa1.u_macro",
              "u_mem_fb0.u_macro", "u_mem_fb1.u_macro", "u_mem_intake.u_macro")
EDGE_PJ    = 1.345
COLUMNS    = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FIGURES    = ("power_mw", "macro_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "workload_ns")
LIMITS     = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                           os.pardir, "signoff", "kkr.limits.toml"))

# Sign-off's group figures agree with the sums of instances.tsv to 1e-7 mW
# and the median clock buffer draws 7 uW, so they are held to 1 uW: a cell
# that the name rules put in the wrong group then stops the table.
TOLERANCE_MW       = 0.01
GROUP_TOLERANCE_MW = 0.001

ROWS = ("Macro clock pins",
        "Macro other pins and leakage",
        "Sign-off's adder per macro",
        "Bank-port registers",
        "Other registers, spares included",
        "Clock network and gates",
        "Combinational logic",
        "Standard-cell leakage")

COUNTS = (("macro", "macros"),
          ("bank", "bank-port registers (u_bank_*)"),
          ("other", "other registers"),
          ("spare", "  of which spare_* flops"),
          ("clock", "clock network"),
          ("clkbuf", "  clkbuf_* tree buffers"),
          ("split", "    of which *_split*"),
          ("tap", "  *_clock_tap* macro taps"),
          ("feed", "  *_clock_feed* tap feeds"),
          ("icg", "  ICG* clock gates"),
          ("macro_gate", "    of which under u_mem_*"),
          ("bank_gate", "    of which under u_bank_*"),
          ("logic", "combinational cells"),
          ("physical", "  of which FILLER*, TAPCELL*"))

ACTIVITY  = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
CLOCK_TAP = re.compile(r"_clock_(tap|feed)\d*$")


def read_number(path, line, text, what):
    try:
        value = float(text)
    except ValueError:
        fail(path, line, f"{what} '{text}' is not a number")
    if not math.isfinite(value):
        fail(path, line, f"{what} is {text}")
    return value


# ---------------------------------------------------------------------------
# Run folder
# ---------------------------------------------------------------------------

def read_report(run):
    path = os.path.join(run, "report.json")
    with open(path) as file:
        text = file.read()
    try:
        report = json.loads(text)
    except json.JSONDecodeError as error:
        fail(path, error.lineno, error.msg)

    lines = text.splitlines()

    def line_of(key):
        return next((number for number, line in enumerate(lines, 1) if f'"{key}"' in line), 0)

    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        fail(path, 0, "no figures")
    found = {}
    for key in FIGURES:
        if key not in figures:
            fail(path, line_of("figures"), f"no figure {key}")
        value = figures[key]
        if isinstance(value, bool) or not isinstance(value, (int, float)) \
                or not math.isfinite(value):
            fail(path, line_of(key), f"figure {key} is {value!r}, not a number")
        found[key] = (float(value), line_of(key))
    if found["workload_ns"][0] <= 0:
        fail(path, found["workload_ns"][1], f"workload_ns is {found['workload_ns'][0]:g}")
    return path, found


def read_activity(run):
    path = os.path.join(run, "activity", "activity.tcl")
    wanted = {f"{macro}.clk" for macro in MACROS}
    found = {}
    depth = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()

            # The block that applies the array closes the file; nothing may follow it.
            if depth is not None:
                if depth == 0 and text:
                    fail(path, number, "text after the block that applies the activities")
                depth += text.count("{") - text.count("}")
                if depth < 0:
                    fail(path, number, "unbalanced braces")
                continue
            if not text or text.startswith("#"):
                continue
            if text.startswith("foreach "):
                depth = text.count("{") - text.count("}")
                continue

            match = ACTIVITY.match(text)
            if not match:
                fail(path, number, f"cannot read '{text[:60]}'")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            density = read_number(path, number, match.group(2), "transition density")
            duty = read_number(path, number, match.group(3), "duty")
            if density < 0 or not 0 <= duty <= 1:
                fail(path, number, f"{name}: density {density:g} or duty {duty:g} out of range")
            if name in wanted:
                if name in found:
                    fail(path, number, f"second activity for {name}")
                found[name] = density
    if depth not in (None, 0):
        fail(path, number, "the block that applies the activities does not close")
    for pin in sorted(wanted - set(found)):
        fail(path, 0, f"no activity for macro clock pin {pin}")
    return found


def read_instances(run, activity):
    path = os.path.join(run, "power", "instances.tsv")
    groups = dict.fromkeys(("clock", "bank", "other", "logic", "leakage", "macro_gate", "bank_gate",
                            "macro_leakage", "clock_leakage", "register_leakage", "logic_leakage",
                            "total"), 0.0)
    counts = dict.fromkeys((key for key, _ in COUNTS), 0)
    macros = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if sorted(header) != sorted(COLUMNS):
            fail(path, 1, f"unknown columns {' '.join(header)}")
        column = [header.index(name) for name in COLUMNS]
        seen = set()
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(path, number, f"{len(fields)} fields, expected {len(COLUMNS)}")
            instance, cell, *values = (fields[index] for index in column)
            if not instance or not cell:
                fail(path, number, "empty instance or cell name")
            if instance in seen:
                fail(path, number, f"second row for {instance}")
            seen.add(instance)
            internal, switching, leakage, total = (
                read_number(path, number, text, name) for text, name in zip(values, COLUMNS[2:]))
            groups["total"] += total
            dynamic = internal + switching
            leaf = instance.rsplit(".", 1)[-1]

            # Macros
            if cell == MACRO_CELL:
                if instance not in MACROS or instance in macros:
                    fail(path, number, f"unexpected macro {instance}")
                clock = activity[f"{instance}.clk"] * EDGE_PJ * 1e-12
                if clock > internal * (1 + 1e-6):
                    fail(path, number, f"{instance}: clock pin at {clock * 1e3:.4f} mW exceeds "
                                        f"the macro's internal power {internal * 1e3:.4f} mW")
                macros[instance] = (clock, total - clock)
                groups["macro_leakage"] += leakage
                counts["macro"] += 1
                continue
            if instance in MACROS:
                fail(path, number, f"{instance} is a {cell}, not a {MACRO_CELL}")
            groups["leakage"] += leakage

            # Clock network
            tap = CLOCK_TAP.search(leaf)
            if cell.startswith("ICG") or leaf.startswith("clkbuf_") or tap:
                groups["clock"] += dynamic
                groups["clock_leakage"] += leakage
                counts["clock"] += 1
                if cell.startswith("ICG"):
                    counts["icg"] += 1
                elif tap:
                    counts[tap.group(1)] += 1
                else:
                    counts["clkbuf"] += 1
                    counts["split"] += "_split" in leaf
                if instance.startswith("u_mem_"):
                    groups["macro_gate"] += dynamic
                    counts["macro_gate"] += cell.startswith("ICG")
                # The tree below a bank port's gate takes its buffers' names from the gated net
                if instance.startswith("u_bank_") and cell.startswith("ICG"):
                    groups["bank_gate"] += dynamic
                    counts["bank_gate"] += 1
                elif leaf.startswith("clkbuf_") and "_u_bank_" in leaf:
                    groups["bank_gate"] += dynamic
                continue

            # Registers
            if cell.startswith(("DFF", "SDF")):
                groups["register_leakage"] += leakage
                if instance.startswith("u_bank_"):
                    groups["bank"] += dynamic
                    counts["bank"] += 1
                else:
                    groups["other"] += dynamic
                    counts["other"] += 1
                    counts["spare"] += instance.startswith("spare_")
                continue

            # Everything else
            groups["logic"] += dynamic
            groups["logic_leakage"] += leakage
            counts["logic"] += 1
            counts["physical"] += cell.startswith(("FILLER", "TAPCELL"))
    for macro in MACROS:
        if macro not in macros:
            fail(path, 0, f"no row for macro {macro}")
    return path, groups, counts, macros


def read_run(run, adder_mw):
    report, figures = read_report(run)
    activity = read_activity(run)
    instances, groups, counts, macros = read_instances(run, activity)
    mw = {key: value * 1e3 for key, value in groups.items()}

    def check(figure, value, tolerance, what):
        expected, line = figures[figure]
        if abs(value - expected) > tolerance:
            fail(report, line, f"{figure} is {expected:.4f} mW, {what} {value:.4f} mW")

    macro_adder = adder_mw * len(MACROS)
    check("power_mw", mw["total"] + macro_adder, TOLERANCE_MW,
          f"total_w of {instances} plus {adder_mw:g} mW per macro gives")

    rows = [sum(clock for clock, _ in macros.values()) * 1e3,
            sum(rest for _, rest in macros.values()) * 1e3,
            macro_adder, mw["bank"], mw["other"], mw["clock"], mw["logic"], mw["leakage"]]
    check("power_mw", sum(rows), TOLERANCE_MW, "the rows add up to")

    check("macro_power_mw", rows[0] + rows[1] + rows[2], GROUP_TOLERANCE_MW, "the macro rows give")
    check("clock_power_mw", mw["clock"] + mw["clock_leakage"], GROUP_TOLERANCE_MW,
          "the clock network by name gives")
    check("sequential_power_mw", mw["bank"] + mw["other"] + mw["register_leakage"],
          GROUP_TOLERANCE_MW, "the registers give")
    check("combinational_power_mw", mw["logic"] + mw["logic_leakage"], GROUP_TOLERANCE_MW,
          "the other standard cells give")
    check("leakage_power_mw", mw["leakage"] + mw["macro_leakage"], GROUP_TOLERANCE_MW,
          "the standard cells and macros give")

    # The window is workload_ns: activity counts from time 0 to the end of the
    # power simulation, and workload_ns is that end (at 1g0, 2e9/s over 411244 ns
    # is the 411244 clk cycles at $finish). The bench_workload_* figures come
    # from the bench run at 1 ns and still read 86071..411191 ns at 1g2.
    window_ns = figures["workload_ns"][0]
    clocks = {macro: (activity[f"{macro}.clk"], macros[macro]) for macro in MACROS}
    return {"rows": rows, "groups": mw, "counts": counts, "clocks": clocks, "window_ns": window_ns}


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

def table(headers, rows, rst):
    widths = [max(len(row[index]) for row in [headers] + rows) for index in range(len(headers))]

    def line(row):
        return "  ".join(text.ljust(width) if index == 0 else text.rjust(width)
                         for index, (text, width) in enumerate(zip(row, widths))).rstrip()

    if rst:
        rule = "  ".join("=" * width for width in widths)
        return [rule, line(headers), rule, *map(line, rows), rule, ""]
    return [line(headers), "  ".join("-" * width for width in widths), *map(line, rows), ""]


def shown(value, digits=3, sign=""):
    return f"{round(value, digits) + 0.0:{sign}.{digits}f}"


def report_tables(before, after, labels, rst):
    code = (lambda name: f"``{name}``") if rst else (lambda name: name)
    lines = []

    # Rows
    rows = [[f"{index} {name}", shown(old), shown(new), shown(new - old, sign="+")]
            for index, (name, old, new) in enumerate(zip(ROWS, before["rows"], after["rows"]), 1)]
    rows.append(["Total", shown(sum(before["rows"])), shown(sum(after["rows"])),
                 shown(sum(after["rows"]) - sum(before["rows"]), sign="+")])
    lines += table(["Group (mW)", labels[0], labels[1], "difference"], rows, rst)
    lines += [f"Each total is the {code('power_mw')} of its run within {TOLERANCE_MW} mW.", ""]

    # Macro clocks
    rows = []
    for macro in MACROS:
        for label, run in zip(labels, (before, after)):
            density, (clock, rest) = run["clocks"][macro]
            rows.append([code(macro.split(".")[0]), label, f"{density:.5g}", f"{density / 1e6:.1f}",
                         f"{density * run['window_ns'] * 1e-9:.0f}", shown(clock * 1e3),
                         shown(rest * 1e3)])
    lines += table(["Macro", "run", "edges/s", "edges/us", "edges in window",
                    "clock pin (mW)", "other (mW)"], rows, rst)
    lines += [f"Window: {code('workload_ns')}, {before['window_ns']:.1f} ns for {labels[0]}, "
              f"{after['window_ns']:.1f} ns for {labels[1]}; an edge is one transition.", ""]

    # Saving by item
    saved = [old - new for old, new in zip(before["rows"], after["rows"])]
    gates = {key: before["groups"][key] - after["groups"][key]
             for key in ("clock", "macro_gate", "bank_gate")}
    items = [("1 Macro clock gates", saved[0] + saved[1], gates["macro_gate"]),
             ("2 Gated bank ports", saved[3], gates["bank_gate"]),
             ("3 Rest, placement and repair", saved[2] + saved[4] + saved[6] + saved[7],
              gates["clock"] - gates["macro_gate"] - gates["bank_gate"])]
    total = sum(saved)
    shared = abs(total) >= TOLERANCE_MW
    rows = []
    items.append(("Total", sum(item[1] for item in items), sum(item[2] for item in items)))
    for name, cells, clock in items:
        share = f"{shown((cells + clock) / total * 100, 1)} %" if shared else "n/a"
        rows.append([name, shown(cells), shown(clock), shown(cells + clock), share])
    lines += table(["Saving (mW)", "rows 1-5, 7, 8", "row 6", "saving", "share"], rows, rst)
    lines += [f"Item 1 is rows 1 and 2 with the clock cells under {code('u_mem_*')}, item 2 row 4 "
              f"with the {code('ICG*')} cells under {code('u_bank_*')} and the tree buffers below them "
              f"({code('clkbuf_*_u_bank_*')}), item 3 the rest.", ""]
    if not shared:
        lines += [f"The runs differ by less than {TOLERANCE_MW} mW; no saving to share out.", ""]
    return lines


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Power attribution of two sign-off runs")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--label-before")
    parser.add_argument("--label-after")
    parser.add_argument("--rst")
    args = parser.parse_args()
    labels = (args.label_before or os.path.basename(os.path.normpath(args.before)),
              args.label_after or os.path.basename(os.path.normpath(args.after)))

    with open(LIMITS, "rb") as file:
        limits = tomllib.load(file)
    adder_mw = limits.get("power", {}).get("macro_mw", {}).get(MACRO_CELL)
    if isinstance(adder_mw, bool) or not isinstance(adder_mw, (int, float)):
        fail(LIMITS, 0, f"no [power] macro_mw for {MACRO_CELL}")

    before = read_run(args.before, adder_mw)
    after = read_run(args.after, adder_mw)

    # Text
    lines = [f"Power attribution, {adder_mw:g} mW per macro added as sign-off does",
             f"  before  {labels[0]}  {args.before}",
             f"  after   {labels[1]}  {args.after}", ""]
    lines += report_tables(before, after, labels, rst=False)
    rows = [[name, str(before["counts"][key]), str(after["counts"][key])] for key, name in COUNTS]
    lines += table(["Instances", labels[0], labels[1]], rows, rst=False)
    lines += ["Clock network: cells ICG*, and names clkbuf_*, *_clock_tap*, *_clock_feed*.",
              "Registers: cells DFF* and SDF*; bank-port ones are named u_bank_*.",
              "Combinational: every other standard cell. Leakage: standard cells only."]
    print("\n".join(lines))

    # Document table
    if args.rst:
        text = [f".. Generated by flow/power_table.py from {args.before} and {args.after}. "
                "Do not edit.", ""]
        text += report_tables(before, after, labels, rst=True)
        with open(args.rst, "w") as file:
            file.write("\n".join(text))


if __name__ == "__main__":
    try:
        main()
    except ReadError as error:
        print(f"power_table: {error}", file=sys.stderr)
        sys.exit(1)
    except OSError as error:
        print(f"power_table: {error.filename}: {error.strerror}", file=sys.stderr)
        sys.exit(1)
    except tomllib.TOMLDecodeError as error:
        print(f"power_table: {LIMITS}: {error}", file=sys.stderr)
        sys.exit(1)
