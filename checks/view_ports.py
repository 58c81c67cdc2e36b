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

EDGES = ("rise", "fall")
FIGURE = re.compile(r"figure (\S+) (setup|hold) (?:(untimed)|(-?[\d.]+(?:e-?\d+)?) (\S+) (\S+))$")


def slack_value(text):
    return None if text == "untimed" else float(text)


def read_figures(path):
    name = os.path.basename(path)
    if not os.path.isfile(path):
        raise CheckError(f"{name}: missing")
    found = {"groups": {}, "figures": {}, "references": {}, "ports": {}, "resets": {}, "arrivals": {},
             "registers": None, "clocks": None, "end": False}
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
            elif words[:1] == ["clocks"] and len(words) == 2:
                found["clocks"] = words[1]
            elif words[:1] == ["port"] and len(words) == 5:
                found["ports"][words[2]] = (words[1], slack_value(words[3]), slack_value(words[4]))
            elif words[:1] == ["reset"] and len(words) in (4, 5) and words[2] in EDGES \
                    and (len(words) == 5) != (words[3] == "untimed"):
                found["resets"][words[1], words[2]] = None if len(words) == 4 else (float(words[3]), words[4])
            elif words[:1] == ["arrival"] and len(words) == 5 and (words[3] == "none") == (words[4] == "none"):
                unread = words[3] == "none"
                found["arrivals"][words[1]] = (words[2], None if unread else float(words[3]),
                                               None if unread else float(words[4]))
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
    if found["clocks"] is None or not found["ports"]:
        raise CheckError(f"{name}: no clock drive or no port figures")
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


def names_only(command, ports):
    """True where every object that the command names is one of the ports."""
    names = re.findall(r"get_ports \{([^}]+)\}", command)
    others = re.findall(r"get_(?:pins|cells|clocks|nets)", command)
    return bool(names) and not others and all(name in ports for name in names)


def write_wrapper_sdc(sdc_path, references, resets, path):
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
        # A chip reads the model without the block's exceptions on the resets.
        if word in ("set_max_delay", "set_false_path") and names_only(command, resets):
            dropped[f"{word} on the resets"] = dropped.get(f"{word} on the resets", 0) + 1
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

# A worst item is confirmed within the rounding of its printed figure and
# 0.01 ps more, since the two timers' sums part in the last digit: one
# output of the change's 1.0 GHz layout read 249.790 ps at sign-off and
# 249.795 ps here.
ITEM_ALLOWANCE = 0.01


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
        found.append((item["name"], check, end_kind, port, float(value) * 1000,
                      0.5 * 10 ** (3 - digits) + ITEM_ALLOWANCE))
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
# Ports that load nothing, with the reason
UNLOADED = {
    "apb_paddr[0]": "selects a byte of a word and loads nothing",
    "apb_paddr[1]": "selects a byte of a word and loads nothing",
}
CHECKS = ("setup", "hold")
DRIVES = (("sdc", "views", "model"), ("50", "views50", "model50"))


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def untimed_reason(group, port, check):
    return UNTIMED.get((group, check)) or UNLOADED.get(port)


def drive_name(drive):
    return "the SDC's clock drive" if drive == "sdc" else f"{drive} ps at the clocks"


def compare_groups(case, views, signoff, items, failures):
    """The flat timing of the views against sign-off's, group by group."""
    confirmed = 0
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
            confirmed += 1
    if not confirmed:
        failures.append(f"{case}: no worst item of sign-off confirms the figures timed here")

    compared = 0
    print(f"  {'group':<10} {'check':<6} {'views':>10} {'sign-off':>10} {'diff':>7}  ps")
    for group in views["groups"]:
        for check in CHECKS:
            ours, theirs = views["figures"][group, check], signoff["figures"][group, check]
            texts = ["untimed" if value is None else f"{value[0]:.2f}" for value in (ours, theirs)]
            difference = verdict = ""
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
                if abs(delta) > 1.0:
                    verdict = "  FAIL, more than 1 ps"
            if verdict.startswith("  FAIL"):
                failures.append(f"{case} {group} {check}: views {texts[0]}, sign-off {texts[1]}, "
                                f"{verdict.removeprefix('  FAIL, ')}")
            print(f"  {group:<10} {check:<6} {texts[0]:>10} {texts[1]:>10} {difference:>7}{verdict}")

    # Sign-off's own timing must time exactly the ports that the flat timing times.
    for port, (group, *slacks) in sorted(signoff["ports"].items()):
        if port not in views["ports"]:
            failures.append(f"{case} {port}: timed by sign-off's run, missing from the views' run")
            continue
        for check, theirs, ours in zip(CHECKS, slacks, views["ports"][port][1:]):
            if (theirs is None) != (ours is None):
                timed = "untimed" if ours is None else "timed"
                failures.append(f"{case} {port} {check}: {timed} on the views, not so in sign-off's run")
    return compared, confirmed


def outside_bounds(delta, options):
    """How a model's difference from the flat timing breaks the bounds, or None."""
    if delta > options.optimistic + 1e-9:
        return f"{delta:+.2f} ps optimistic, more than {options.optimistic:g} ps"
    if delta < -options.pessimistic - 1e-9:
        return f"{delta:+.2f} ps pessimistic, more than {options.pessimistic:g} ps"
    return None


def compare_ports(case, drive, flat, model, options, failures, extremes):
    """Every port of the model read alone against the flat timing."""
    compared = 0
    worst = {}
    for port, (group, *flat_slacks) in sorted(flat["ports"].items()):
        if port not in model["ports"]:
            failures.append(f"{case} at {drive_name(drive)}: {port} is not a port of the model")
            continue
        for check, ours, theirs in zip(CHECKS, model["ports"][port][1:], flat_slacks):
            reason = untimed_reason(group, port, check)
            where = f"{case} at {drive_name(drive)}: {port} {check}"
            if drive != "sdc" and port in RESETS and check == "setup" and not reason:
                continue
            if reason:
                if ours is not None or theirs is not None:
                    failures.append(f"{where} is timed where it is {reason}")
                continue
            if theirs is None:
                failures.append(f"{where} is untimed in the flat timing")
                continue
            if ours is None:
                failures.append(f"{where} is timed flat and untimed through the model")
                continue
            compared += 1
            delta = ours - theirs
            if broken := outside_bounds(delta, options):
                failures.append(f"{where}: model {ours:.2f}, flat {theirs:.2f}, {broken}")
            low, high = worst.get((group, check), ((delta, port), (delta, port)))
            worst[group, check] = (min(low, (delta, port)), max(high, (delta, port)))
            for key, better in (("optimistic", delta > 0), ("pessimistic", delta < 0)):
                if better and abs(delta) > abs(extremes[drive][key][0]):
                    extremes[drive][key] = (delta, case, port, check)

    print(f"  model read alone at {drive_name(drive)}: model less flat by port, ps")
    print(f"  {'group':<10} {'check':<6} {'ports':>5} {'lowest':>8} {'at':<16} {'highest':>8} {'at':<16}")
    for group in flat["groups"]:
        for check in CHECKS:
            if (group, check) not in worst:
                count = sum(1 for port, values in flat["ports"].items() if values[0] == group)
                reason = UNTIMED.get((group, check), "untimed")
                if drive != "sdc" and group in RESETS and check == "setup":
                    reason = "judged net of the clock's arrival, below"
                print(f"  {group:<10} {check:<6} {count:>5}  {reason}")
                continue
            (low, low_port), (high, high_port) = worst[group, check]
            count = sum(1 for port, values in flat["ports"].items()
                        if values[0] == group and not untimed_reason(group, port, check))
            print(f"  {group:<10} {check:<6} {count:>5} {low:>+8.2f} {low_port:<16} {high:>+8.2f} {high_port:<16}")
    return compared


# At the second clock drive each reset is judged net of the change in its
# clock's arrival at the model's pin. The reset's bound ignores the capture
# clock's latency, but its port budget counts from a register's clock, which
# reaches that register through the block's pin: the flat figure moves with
# the clock's arrival at the pin. A chip that reads the model alone counts
# the budget and the capture from the pin, so there the arrival cancels. The
# arcs agree with the bound at the SDC view's drive (integration notes,
# section 4.3). The change is the model run's early rising arrival at the
# SDC view's drive less that at the second drive, the reading of which the
# arcs were made; the flat run's change at the block's pin stands beside it.
RESETS = ("rst_n", "presetn")
ARRIVAL_AGREEMENT = 0.5


def arrival_change(runs, first, second, clock):
    """The clock's arrival at the first drive less that at the second, or None."""
    arrivals = [runs[name]["arrivals"].get(clock, (None, None, None)) for name in (first, second)]
    if any(arrival is None for _, arrival, _ in arrivals):
        return None
    return arrivals[0][1] - arrivals[1][1]


def compare_resets(case, drive, runs, options, failures, spans):
    """Each reset's setup figure by data edge, judged net of the clock's arrival."""
    where = f"{case} at {drive_name(drive)}"
    flat_run, model_run = [(flat, model) for name, flat, model in DRIVES if name == drive][0]
    print(f"  resets at {drive_name(drive)}: model less flat, ps; judged = raw + the clock's arrival change at the pin")
    print(f"  {'case':<8} {'port':<8} {'edge':<5} {'clock':<6} {'raw':>8} {'model':>8} {'flat':>8} {'judged':>8}")
    compared = 0
    disagreeing = set()
    for port in RESETS:
        timed = 0
        for edge in EDGES:
            figures = [runs[name]["resets"].get((port, edge), "missing") for name in (model_run, flat_run)]
            if "missing" in figures:
                failures.append(f"{where}: {port} setup {edge}: no reset figure in the "
                                f"{(model_run, flat_run)[figures.index('missing')]} run")
                continue
            model, flat = figures
            if model is None and flat is None:
                print(f"  {case:<8} {port:<8} {edge:<5} untimed in both")
                continue
            if model is None or flat is None:
                failures.append(f"{where}: {port} setup {edge}: timed {'flat' if model is None else 'through the model'}"
                                f" only")
                continue
            if model[1] != flat[1]:
                failures.append(f"{where}: {port} setup {edge}: captured by {model[1]} through the model, "
                                f"by {flat[1]} flat")
                continue
            clock = flat[1]
            raw = model[0] - flat[0]
            timed += 1
            changes = {"model": arrival_change(runs, "model", model_run, clock),
                       "flat": arrival_change(runs, "views", flat_run, clock)}
            missing = [side for side, change in changes.items() if change is None]
            if missing:
                pins = " and ".join("the model's pin" if side == "model" else "the block's pin" for side in missing)
                failures.append(f"{where}: {port} setup {edge}: no arrival of {clock} at {pins}, "
                                f"so its figure cannot be judged")
                print(f"  {case:<8} {port:<8} {edge:<5} {clock:<6} {raw:>+8.2f}  no arrival of {clock}")
                continue
            if abs(changes["model"] - changes["flat"]) > ARRIVAL_AGREEMENT + 1e-9 and clock not in disagreeing:
                disagreeing.add(clock)
                failures.append(f"{case}: clock {clock} arrives {changes['model']:+.2f} ps earlier at the model's pin "
                                f"and {changes['flat']:+.2f} ps earlier at the block's pin at {drive_name(drive)}, "
                                f"more than {ARRIVAL_AGREEMENT:g} ps apart")
            judged = raw + changes["model"]
            compared += 1
            verdicts = []
            for name, value in (("raw", raw), ("judged", judged)):
                verdicts.append(f"{name} {'outside' if outside_bounds(value, options) else 'within'}")
                spans[name] = (min(spans[name][0], (value, case, port, edge)),
                               max(spans[name][1], (value, case, port, edge)))
            if broken := outside_bounds(judged, options):
                failures.append(f"{where}: {port} setup {edge}: judged {broken} "
                                f"(raw {raw:+.2f}, arrival change {changes['model']:+.2f})")
            print(f"  {case:<8} {port:<8} {edge:<5} {clock:<6} {raw:>+8.2f} {changes['model']:>+8.2f} {changes['flat']:>+8.2f} "
                  f"{judged:>+8.2f}  {', '.join(verdicts)}")
        if not timed:
            failures.append(f"{where}: {port} setup is untimed at both edges")
    return compared


def compare(options):
    failures = []
    if sha256(options.layout) != sha256(options.signoff_layout):
        raise CheckError(f"{options.signoff_layout} is not {options.layout}: sign-off judged another layout")
    print(f"view_ports: layout {os.path.basename(options.layout)} is the one that sign-off judged")
    confirmed = compared = port_compared = 0
    extremes = {drive: {"optimistic": (0.0, "", "", ""), "pessimistic": (0.0, "", "", "")}
                for drive, _, _ in DRIVES}
    infinite = (float("inf"), "", "", "")
    spans = {name: (infinite, (-infinite[0], "", "", "")) for name in ("raw", "judged")}
    reset_compared = 0
    for case in options.cases:
        mode, corner = case.split("_")
        runs = {"signoff": read_figures(os.path.join(options.figures, f"signoff_{case}.txt"))}
        for _, flat, model in DRIVES:
            for name in (flat, model):
                runs[name] = read_figures(os.path.join(options.figures, f"{name}_{case}.txt"))
        for name, found in runs.items():
            if found["case"][:2] != (mode, corner):
                raise CheckError(f"{name} figures of {case} are of {' '.join(found['case'][:2])}")
            if set(found["groups"]) != set(runs["signoff"]["groups"]):
                raise CheckError(f"{case}: the {name} run times other port groups")
        for drive, flat, model in DRIVES:
            for name in (flat, model):
                if runs[name]["clocks"] != drive:
                    raise CheckError(f"{name} figures of {case} are at clock drive {runs[name]['clocks']}")

        print(f"\n{mode} mode at {corner}")
        for name in ("views", "signoff", "views50"):
            total, unclocked = runs[name]["registers"]
            print(f"  {name}: {unclocked} of {total} register clock pins without a rising clock edge")
            if unclocked:
                failures.append(f"{case} {name}: {unclocked} registers unclocked")
        items = signoff_items(options.report, mode, corner)
        groups_compared, items_confirmed = compare_groups(case, runs["views"], runs["signoff"], items, failures)
        compared += groups_compared
        confirmed += items_confirmed
        for drive, flat, model in DRIVES:
            port_compared += compare_ports(case, drive, runs[flat], runs[model], options, failures, extremes)
        reset_compared += compare_resets(case, "50", runs, options, failures, spans)

    print()
    for drive, _, _ in DRIVES:
        for key in ("optimistic", "pessimistic"):
            delta, case, port, check = extremes[drive][key]
            where = f" ({case} {port} {check})" if port else ""
            print(f"view_ports: model read alone at {drive_name(drive)}, most {key} {delta:+.2f} ps{where}"
                  + (", resets aside" if drive != "sdc" else ""))
    for name in ("raw", "judged"):
        if reset_compared:
            (low, *low_at), (high, *high_at) = spans[name]
            print(f"view_ports: resets at {drive_name('50')}, {name} from {low:+.2f} ps ({' '.join(low_at)}) "
                  f"to {high:+.2f} ps ({' '.join(high_at)})")
    for failure in failures:
        print(f"view_ports: FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"view_ports: {verdict}, {compared} group figures against sign-off at 1 ps, {port_compared} port "
          f"figures and {reset_compared} judged reset figures of the models within +{options.optimistic:g} "
          f"and -{options.pessimistic:g} ps, "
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
    wrapper.add_argument("--resets", nargs="+", required=True)
    wrapper.add_argument("--out", required=True)

    check = commands.add_parser("compare", help="compare the figure files")
    check.add_argument("--figures", required=True)
    check.add_argument("--cases", nargs="+", required=True)
    check.add_argument("--report", required=True)
    check.add_argument("--layout", required=True)
    check.add_argument("--signoff-layout", required=True)
    check.add_argument("--optimistic", type=float, default=1.0)
    check.add_argument("--pessimistic", type=float, default=10.0)
    options = parser.parse_args()

    if options.command == "wrapper":
        references = read_figures(options.figures)["references"]
        write_wrapper_netlist(netlist_ports(options.netlist, options.design), options.design, options.out + ".v")
        dropped = write_wrapper_sdc(options.sdc, references, set(options.resets), options.out + ".sdc")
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
