#!/usr/bin/env python3
# ===========================================================================
# view_ports.py  Port figures of the views against sign-off's
# ===========================================================================

import argparse
import fnmatch
import hashlib
import json
import os
import re
import sys


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# Figure files of the timing runs
# ---------------------------------------------------------------------------

FIGURE = re.compile(r"figure (\S+) (setup|hold) (?:(untimed)|(-?[\d.]+(?:e-?\d+)?) (\S+) (\S+))$")


def read_figures(path):
    name = os.path.basename(path)
    if not os.path.isfile(path):
        raise CheckError(f"{name}: missing")
    found = {"groups": {}, "figures": {}, "references": {}, "registers": None, "end": False}
    with open(path) as figures:
        for number, line in enumerate(figures, 1):
            text = line.rstrip("\n")
            words = text.split()
            if found["end"]:
                raise CheckError(f"{name}:{number}: text after the end line")
            if words[:1] == ["case"] and len(words) == 4:
                found["case"] = tuple(words[1:])
            elif words[:1] == ["registers"] and len(words) == 4 and words[2] == "unclocked":
                found["registers"] = (int(words[1]), int(words[3]))
            elif words[:1] == ["reference"] and len(words) == 5:
                found["references"][words[1]] = (words[2], float(words[3]), float(words[4]))
            elif words[:1] == ["group"] and len(words) >= 4 and words[2] in ("input", "output"):
                found["groups"][words[1]] = (words[2], words[3:])
            elif match := FIGURE.fullmatch(text):
                group, check, untimed, slack, start, end = match.groups()
                found["figures"][group, check] = None if untimed else (float(slack), start, end)
            elif text == "end":
                found["end"] = True
            else:
                raise CheckError(f"{name}:{number}: cannot read '{text[:60]}'")
    if not found["end"]:
        raise CheckError(f"{name}: no end line, the run stopped early")
    for group in found["groups"]:
        for check in ("setup", "hold"):
            if (group, check) not in found["figures"]:
                raise CheckError(f"{name}: no {check} figure of group {group}")
    return found


# ---------------------------------------------------------------------------
# Wrapper of a timing model
# ---------------------------------------------------------------------------

def netlist_ports(path, design):
    ports = []
    in_top = False
    with open(path) as netlist:
        for line in netlist:
            text = line.strip()
            if re.match(rf"module\s+{re.escape(design)}\b", text):
                in_top = True
            elif in_top and text.startswith("endmodule"):
                break
            elif in_top and (match := re.fullmatch(r"(input|output)\s+(\[\d+:\d+\]\s+)?([\w$]+)\s*;", text)):
                ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif in_top and re.match(r"(input|output|inout)\b", text):
                raise CheckError(f"{os.path.basename(path)}: cannot read port declaration '{text[:60]}'")
    if not ports:
        raise CheckError(f"{os.path.basename(path)}: no ports of module {design}")
    return ports


def write_wrapper_netlist(ports, design, path):
    names = [name for _, _, name in ports]
    with open(path, "w") as netlist:
        netlist.write(f"module {design}_wrapper ({', '.join(names)});\n")
        for direction, bus, name in ports:
            netlist.write(f"  {direction} {bus + ' ' if bus else ''}{name};\n")
        connections = ", ".join(f".{name}({name})" for name in names)
        netlist.write(f"  {design} u_block ({connections});\n")
        netlist.write("endmodule\n")


# A port budget that counts from a reference pin counts, in the wrapper, from
# the clock at the model's pin plus that register's clock arrival, the late
# one for -max and the early one for -min. The timer takes a reference pin so
# on inputs and outputs alike: on the block, the two forms gave equal figures.
DELAY = re.compile(r"(set_(?:input|output)_delay) (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\] (-min|-max) "
                   r"-add_delay -reference_pin \[get_pins \{[^}]+\}\] (\[get_ports \{[^}]+\}\])")
# The model's arcs carry no derate, so the wrapper keeps the block's own. The
# SRAM's doubled derate and every constraint on inner pins and cells have no
# object there.
PORT_ONLY = ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_load",
             "set_driving_cell", "set_max_transition", "set_case_analysis", "set_max_delay",
             "set_false_path")


def write_wrapper_sdc(sdc_path, references, path):
    with open(sdc_path) as sdc:
        lines = sdc.read().split("\n")
    commands, current, number = [], "", 0
    for number, line in enumerate(lines, 1):
        if not current and (not line.strip() or line.lstrip().startswith("#")):
            continue
        current += line.rstrip("\\").strip() + " "
        if not line.endswith("\\"):
            commands.append((number, current.strip()))
            current = ""
    kept, dropped = [], {}
    for number, command in commands:
        word = command.split()[0]
        if word == "current_design":
            continue
        if match := DELAY.fullmatch(command):
            kind, value, clock, side, ports = match.groups()
            if clock not in references:
                raise CheckError(f"{os.path.basename(sdc_path)}:{number}: no clock arrival at the reference pin of {clock}")
            _, early, late = references[clock]
            offset = late if side == "-max" else early
            value = float(value) + (offset if kind == "set_input_delay" else -offset)
            kept.append(f"{kind} {value:.4f} -clock [get_clocks {{{clock}}}] {side} -add_delay {ports}")
        elif word in ("set_input_delay", "set_output_delay"):
            raise CheckError(f"{os.path.basename(sdc_path)}:{number}: a port delay without a reference pin")
        elif word in PORT_ONLY or word == "set_timing_derate":
            if re.search(r"get_(pins|cells|lib_cells)", command):
                dropped[word] = dropped.get(word, 0) + 1
            else:
                kept.append(command)
        else:
            raise CheckError(f"{os.path.basename(sdc_path)}:{number}: cannot read '{command[:60]}'")
    with open(path, "w") as wrapper:
        wrapper.write("\n".join(kept) + "\n")
    return dropped


# ---------------------------------------------------------------------------
# Sign-off's worst items
# ---------------------------------------------------------------------------

ITEM = re.compile(r"(-?[\d.]+) ns \(at least [^)]*\), (\S+) to (\S+)")
ITEM_CHECKS = {"setup": ("setup", "input"), "hold": ("hold", "input"),
               "output_setup": ("setup", "output"), "output_hold": ("hold", "output")}


def signoff_items(report_path, mode, corner):
    with open(report_path) as report:
        items = json.load(report)["checks"]["slack"]["items"]
    found = []
    for item in items:
        kind, _, rest = item["name"].partition("/")
        if rest != f"{mode}/{corner}" or kind not in ITEM_CHECKS:
            continue
        match = ITEM.fullmatch(item["text"])
        if not match:
            raise CheckError(f"report.json: cannot read item {item['name']}: '{item['text'][:60]}'")
        value, start, end = match.groups()
        digits = len(value.split(".")[1]) if "." in value else 0
        check, end_kind = ITEM_CHECKS[kind]
        port = start if end_kind == "input" else end
        found.append((item["name"], check, end_kind, port, float(value) * 1000, 0.5 * 10 ** (3 - digits)))
    return found


def group_of(groups, port, end_kind):
    for group, (kind, patterns) in groups.items():
        if kind == end_kind and any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return group
    return None


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

# Port checks that no mode times, with the reason
UNTIMED = {
    ("rst_n", "hold"): "asynchronous, false path for hold",
    ("presetn", "hold"): "asynchronous, false path for hold",
    ("test_mode", "setup"): "held by case analysis",
    ("test_mode", "hold"): "held by case analysis",
    ("scan_en", "setup"): "held, a false path in the shift views",
    ("scan_en", "hold"): "held, a false path in the shift views",
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def compare(options):
    failures = []
    if sha256(options.layout) != sha256(options.signoff_layout):
        raise CheckError(f"{options.signoff_layout} is not {options.layout}: sign-off judged another layout")
    print(f"view_ports: layout {os.path.basename(options.layout)} is the one that sign-off judged")
    confirmed = compared = 0
    for case in options.cases:
        mode, corner = case.split("_")
        views = read_figures(os.path.join(options.figures, f"views_{case}.txt"))
        signoff = read_figures(os.path.join(options.figures, f"signoff_{case}.txt"))
        model = read_figures(os.path.join(options.figures, f"model_{case}.txt"))
        for name, found in (("views", views), ("sign-off", signoff), ("model", model)):
            if found["case"][:2] != (mode, corner):
                raise CheckError(f"{name} figures of {case} are of {' '.join(found['case'][:2])}")
        if set(views["groups"]) != set(signoff["groups"]) or set(views["groups"]) != set(model["groups"]):
            raise CheckError(f"{case}: the runs time different port groups")

        print(f"\n{mode} mode at {corner}")
        for name, found in (("views", views), ("sign-off", signoff)):
            total, unclocked = found["registers"]
            print(f"  {name}: {unclocked} of {total} register clock pins without a rising clock edge")
            if unclocked:
                failures.append(f"{case} {name}: {unclocked} registers unclocked")

        # Sign-off's figures as timed here, against its own worst items
        items = signoff_items(options.report, mode, corner)
        session_confirmed = 0
        for item, check, end_kind, port, value, tolerance in items:
            group = group_of(signoff["groups"], port, end_kind)
            if group is None:
                continue
            figure = signoff["figures"][group, check]
            if figure is None or abs(figure[0] - value) > tolerance + 1e-6:
                timed = "untimed" if figure is None else f"{figure[0]:.3f} ps"
                failures.append(f"{case}: {item} is {value:.3f} ps at {port}, timed here {timed}")
                print(f"  {item} at {port}: {value:.3f} ps, timed here {timed}  FAIL")
            else:
                print(f"  {item} at {port}: {value:.3f} ps, timed here {figure[0]:.3f} ps")
                session_confirmed += 1
        if not session_confirmed:
            failures.append(f"{case}: no worst item of sign-off confirms the figures timed here")
        confirmed += session_confirmed

        print(f"  {'group':<10} {'check':<6} {'views':>10} {'sign-off':>10} {'diff':>7} {'model':>10} {'diff':>7}  ps")
        for group in views["groups"]:
            for check in ("setup", "hold"):
                ours, theirs, modelled = (found["figures"][group, check] for found in (views, signoff, model))
                texts = ["untimed" if value is None else f"{value[0]:.2f}" for value in (ours, theirs, modelled)]
                difference = model_difference = ""
                verdict = ""
                if (group, check) in UNTIMED:
                    if ours is not None or theirs is not None:
                        verdict = f"  FAIL, timed where it is {UNTIMED[group, check]}"
                    else:
                        verdict = f"  {UNTIMED[group, check]}"
                elif ours is None or theirs is None:
                    verdict = "  FAIL, untimed"
                else:
                    compared += 1
                    delta = ours[0] - theirs[0]
                    difference = f"{delta:+.2f}"
                    if abs(delta) > options.limit:
                        verdict = f"  FAIL, more than {options.limit:g} ps"
                if modelled is not None and theirs is not None:
                    model_difference = f"{modelled[0] - theirs[0]:+.2f}"
                if verdict.startswith("  FAIL"):
                    reason = verdict.removeprefix("  FAIL, ")
                    failures.append(f"{case} {group} {check}: views {texts[0]}, sign-off {texts[1]}, {reason}")
                print(f"  {group:<10} {check:<6} {texts[0]:>10} {texts[1]:>10} {difference:>7} "
                      f"{texts[2]:>10} {model_difference:>7}{verdict}")

    print()
    for failure in failures:
        print(f"view_ports: FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"view_ports: {verdict}, {compared} port figures compared at a limit of {options.limit:g} ps, "
          f"{confirmed} worst items of sign-off confirmed, {len(failures)} failures")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Compare the views' port figures with sign-off's.")
    commands = parser.add_subparsers(dest="command", required=True)

    wrapper = commands.add_parser("wrapper", help="netlist and constraints that time a timing model")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--design", required=True)
    wrapper.add_argument("--sdc", required=True)
    wrapper.add_argument("--figures", required=True)
    wrapper.add_argument("--out", required=True)

    check = commands.add_parser("compare", help="compare the figure files")
    check.add_argument("--figures", required=True)
    check.add_argument("--cases", nargs="+", required=True)
    check.add_argument("--report", required=True)
    check.add_argument("--layout", required=True)
    check.add_argument("--signoff-layout", required=True)
    check.add_argument("--limit", type=float, default=1.0)
    options = parser.parse_args()

    if options.command == "wrapper":
        references = read_figures(options.figures)["references"]
        write_wrapper_netlist(netlist_ports(options.netlist, options.design), options.design, options.out + ".v")
        dropped = write_wrapper_sdc(options.sdc, references, options.out + ".sdc")
        print("view_ports: wrapper constraints leave out "
              + ", ".join(f"{count} {word}" for word, count in sorted(dropped.items())))
        return 0
    return compare(options)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"view_ports: {error}", file=sys.stderr)
        sys.exit(1)
