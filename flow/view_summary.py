#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# view_summary.py  Integrator's reading of the hand-off views
# ---------------------------------------------------------------------------

import argparse
import bisect
import fnmatch
import os
import re
import sys
import tomllib


class ReadError(Exception):
    pass


def fail(name, line, text):
    raise ReadError(f"{name}:{line}: {text}")


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

def read_netlist(path, design):
    name = os.path.basename(path)
    ports = {}
    instances = set()
    in_top = False
    statement = ""
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            text = line.strip()
            if not in_top:
                if re.match(rf"module\s+{re.escape(design)}\b", text):
                    in_top = True
                    statement = text
                    if not text.endswith(";"):
                        continue
                else:
                    continue
            if text.startswith("//") or not text:
                continue
            statement += " " + text
            if not statement.rstrip().endswith(";") and text != "endmodule":
                continue
            words = statement.split()
            statement = ""
            if words[0] == "endmodule":
                break
            if words[0] == "module":
                continue
            if words[0] in ("input", "output", "inout"):
                direction = words[0]
                rest = " ".join(words[1:]).rstrip(";")
                bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
                if bus:
                    high, low, rest = int(bus.group(1)), int(bus.group(2)), bus.group(3)
                for port in (word.strip() for word in rest.split(",")):
                    if not re.fullmatch(r"\\?\S+", port):
                        fail(name, number, f"cannot read port declaration '{rest}'")
                    if bus:
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[f"{port}[{bit}]"] = direction
                    else:
                        ports[port] = direction
            elif words[0] in ("wire", "assign", "supply0", "supply1", "tri"):
                continue
            else:
                match = re.match(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", " ".join(words))
                if not match:
                    fail(name, number, f"cannot read statement '{' '.join(words)[:60]}'")
                instances.add(match.group(2).lstrip("\\"))
    if not in_top:
        fail(name, 0, f"no module {design}")
    if not ports:
        fail(name, 0, f"module {design} has no ports")
    return ports, instances


# ---------------------------------------------------------------------------
# LEF abstract
# ---------------------------------------------------------------------------

def read_lef(path, design):
    name = os.path.basename(path)
    statements = []
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            if words.count(";") > 1 or (";" in words and words[-1] != ";"):
                fail(name, number, "more than one statement on the line")
            statements.append((number, [word for word in words if word != ";"]))

    macro = {"pins": {}, "obs": {}}
    state, pin, layer = "top", None, None
    for number, words in statements:
        keyword = words[0]
        if state == "top":
            if keyword == "MACRO" and words[1:] == [design]:
                state = "macro"
            elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "LIBRARY"):
                continue
            elif keyword == "END" and words[1:] in (["UNITS"], ["LIBRARY"]):
                continue
            else:
                fail(name, number, f"unexpected '{' '.join(words)}'")
        elif state == "macro":
            if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
                macro[keyword.lower()] = words[1:]
            elif keyword == "PIN":
                pin = {"name": words[1], "shapes": []}
                macro["pins"][words[1]] = pin
                state = "pin"
            elif keyword == "OBS":
                state = "obs"
            elif keyword == "END" and words[1:] == [design]:
                state = "top"
            else:
                fail(name, number, f"unexpected '{' '.join(words)}' in MACRO")
        elif state == "pin":
            if keyword in ("DIRECTION", "USE", "SHAPE"):
                pin[keyword.lower()] = words[1]
            elif keyword == "PORT":
                state = "port"
            elif keyword == "END" and words[1:] == [pin["name"]]:
                state = "macro"
            else:
                fail(name, number, f"unexpected '{' '.join(words)}' in PIN {pin['name']}")
        elif state in ("port", "obs"):
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and len(words) == 5:
                box = tuple(float(word) for word in words[1:])
                if state == "port":
                    pin["shapes"].append((layer, box))
                else:
                    macro["obs"].setdefault(layer, []).append(box)
            elif keyword == "END" and len(words) == 1:
                state = "pin" if state == "port" else "macro"
            else:
                fail(name, number, f"unexpected '{' '.join(words)}' in {state.upper()}")
    if "size" not in macro:
        fail(name, 0, f"no MACRO {design} with a SIZE")
    return macro


def pin_edge(shapes, width, height):
    edges = set()
    for _, (x1, y1, x2, y2) in shapes:
        if abs(x1) < 1e-6:
            edges.add("west")
        if abs(x2 - width) < 1e-6:
            edges.add("east")
        if abs(y1) < 1e-6:
            edges.add("south")
        if abs(y2 - height) < 1e-6:
            edges.add("north")
    return edges


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|"(?:[^"\\]|\\.)*"|[^\s(){}:;,"\\]+|[(){}:;,]', re.S)


def tokenize_liberty(text, name):
    tokens, position, line = [], 0, 1
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            fail(name, line, f"cannot read '{text[position:position + 20]}'")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token.startswith("\\")):
            tokens.append((token, line))
        line += token.count("\n")
        position = match.end()
    return tokens


def parse_liberty(path):
    name = os.path.basename(path)
    with open(path) as liberty:
        tokens = tokenize_liberty(liberty.read(), name)
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(tokens):
            fail(name, tokens[-1][1] if tokens else 0, f"file ends where '{value}' was expected")
        if tokens[index][0] != value:
            fail(name, tokens[index][1], f"expected '{value}', found '{tokens[index][0]}'")
        index += 1

    def value_list():
        nonlocal index
        values = []
        while index < len(tokens) and tokens[index][0] != ")":
            if tokens[index][0] != ",":
                values.append(tokens[index][0].strip('"'))
            index += 1
        expect(")")
        return values

    def group_body():
        nonlocal index
        body = []
        while True:
            if index >= len(tokens):
                fail(name, tokens[-1][1], "file ends inside a group")
            word, line = tokens[index]
            if word == "}":
                index += 1
                return body
            index += 1
            if index >= len(tokens):
                fail(name, line, f"file ends after '{word}'")
            following = tokens[index][0]
            if following == ":":
                index += 1
                if index >= len(tokens):
                    fail(name, line, f"file ends in attribute '{word}'")
                body.append(("attribute", word, tokens[index][0].strip('"'), line))
                index += 1
                expect(";")
            elif following == "(":
                index += 1
                arguments = value_list()
                if index < len(tokens) and tokens[index][0] == "{":
                    index += 1
                    body.append(("group", word, arguments, group_body(), line))
                else:
                    expect(";")
                    body.append(("complex", word, arguments, line))
            else:
                fail(name, line, f"cannot read '{word} {following}'")

    word, line = tokens[0] if tokens else ("", 0)
    if word != "library":
        fail(name, line, "no library group")
    index = 1
    expect("(")
    library_name = value_list()
    expect("{")
    body = group_body()
    if index != len(tokens):
        fail(name, tokens[index][1], f"text after the library group: '{tokens[index][0]}'")
    return library_name[0], body


def items(body, kind, word=None):
    return [item for item in body if item[0] == kind and (word is None or item[1] == word)]


def attribute(body, word, default=None):
    found = items(body, "attribute", word)
    return found[0][2] if found else default


def numbers(text):
    return [float(value) for value in text.split(",") if value.strip()]


class Table:
    def __init__(self, group, templates, name):
        _, word, arguments, body, line = group
        template = templates.get(arguments[0], {}) if arguments else {}
        self.variables = [template.get("variable_1"), template.get("variable_2")]
        axes = []
        for axis in ("index_1", "index_2"):
            own = items(body, "complex", axis)
            axes.append(numbers(own[0][2][0]) if own else template.get(axis))
        values = items(body, "complex", "values")
        if not values:
            fail(name, line, f"{word} has no values")
        rows = [numbers(row) for row in values[0][2]]
        self.axes = [axis for axis in axes if axis]
        self.rows = rows
        if len(self.axes) == 2 and (len(rows) != len(self.axes[0]) or any(len(row) != len(self.axes[1]) for row in rows)):
            fail(name, line, f"{word} table does not match its indexes")
        if len(self.axes) == 1 and len(rows) == 1 and len(rows[0]) != len(self.axes[0]):
            fail(name, line, f"{word} table does not match its index")

    def at(self, point):
        if not self.axes:
            return self.rows[0][0]
        if len(self.axes) == 1:
            return interpolate(self.axes[0], self.rows[0] if len(self.rows) == 1 else [row[0] for row in self.rows],
                               point[self.variables[0]])
        column = [interpolate(self.axes[1], row, point[self.variables[1]]) for row in self.rows]
        return interpolate(self.axes[0], column, point[self.variables[0]])


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    x = min(max(x, axis[0]), axis[-1])
    upper = min(max(bisect.bisect_left(axis, x), 1), len(axis) - 1)
    x0, x1 = axis[upper - 1], axis[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (x - x0) / (x1 - x0)


def read_liberty(path, design):
    name = os.path.basename(path)
    library, body = parse_liberty(path)
    if attribute(body, "time_unit") != "1ps":
        fail(name, 0, f"time unit is {attribute(body, 'time_unit')}, not 1ps")
    templates = {}
    for group in items(body, "group", "lu_table_template"):
        template = {}
        for item in group[3]:
            if item[0] == "attribute":
                template[item[1]] = item[2]
            elif item[0] == "complex":
                template[item[1]] = numbers(item[2][0])
        templates[group[2][0]] = template
    cells = [group for group in items(body, "group", "cell") if group[2] == [design]]
    if len(cells) != 1:
        fail(name, 0, f"{len(cells)} cells named {design}")
    pins = {}
    pin_groups = items(cells[0][3], "group", "pin")
    for bus in items(cells[0][3], "group", "bus"):
        pin_groups += items(bus[3], "group", "pin")
    for group in pin_groups:
        pin_body = group[3]
        arcs = []
        for timing in items(pin_body, "group", "timing"):
            timing_body = timing[3]
            tables = {table[1]: Table(table, templates, name) for table in items(timing_body, "group")}
            arcs.append({"type": attribute(timing_body, "timing_type", "combinational"),
                         "related": attribute(timing_body, "related_pin"),
                         "tables": tables, "line": timing[4]})
        pins[group[2][0]] = {"direction": attribute(pin_body, "direction"),
                             "clock": attribute(pin_body, "clock") == "true", "arcs": arcs}
    pg_pins = [group[2][0] for group in items(cells[0][3], "group", "pg_pin")]
    return {"library": library, "pins": pins, "pg_pins": pg_pins,
            "area": attribute(cells[0][3], "area")}


# ---------------------------------------------------------------------------
# SDC
# ---------------------------------------------------------------------------

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_propagated_clock", "set_clock_latency", "set_clock_transition", "set_input_delay",
    "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
    "set_case_analysis", "set_timing_derate", "set_driving_cell", "set_load", "set_max_transition",
    "set_max_capacitance", "set_max_fanout", "set_input_transition", "set_clock_groups",
    "set_disable_timing", "set_units",
}


def read_sdc(path):
    name = os.path.basename(path)
    commands, references, objects, libraries, periods, held = {}, set(), set(), set(), {}, []
    with open(path) as sdc:
        statement, start = "", 0
        for number, line in enumerate(sdc, 1):
            text = line.rstrip("\n")
            if not statement:
                if not text.strip() or text.lstrip().startswith("#"):
                    continue
                start = number
            statement += text
            if statement.endswith("\\"):
                statement = statement[:-1] + " "
                continue
            if statement.count("[") != statement.count("]"):
                fail(name, start, "unbalanced brackets")
            command = statement.split()[0]
            if command not in SDC_COMMANDS:
                fail(name, start, f"'{command}' is no constraint that a view may hold")
            commands[command] = commands.get(command, 0) + 1
            for kind, found in re.findall(r"\[get_(pins|cells) \{([^}]*)\}\]", statement):
                objects.add((kind, found))
            references.update(re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", statement))
            libraries.update(re.findall(r"-library (\S+)", statement))
            if command == "set_case_analysis":
                held += re.findall(r"\[get_(ports|pins) \{([^}]*)\}\]", statement)
            periods.update((clock, float(period)) for clock, period
                           in re.findall(r"create_clock -name (\S+) -period (\S+)", statement))
            statement = ""
        if statement:
            fail(name, start, "file ends inside a command")
    return commands, references, objects, libraries, periods, held


# ---------------------------------------------------------------------------
# SPEF
# ---------------------------------------------------------------------------

def read_spef(path):
    name = os.path.basename(path)
    header, totals = {}, {}
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            if line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3:
                    fail(name, number, "cannot read the *D_NET line")
                totals[words[1]] = float(words[2])
            elif not totals and line.startswith("*") and " " in line:
                key, value = line.split(None, 1)
                header[key] = value.strip().strip('"')
    for key in ("*DESIGN", "*T_UNIT", "*C_UNIT", "*R_UNIT"):
        if key not in header:
            fail(name, 0, f"no {key} line")
    if not totals:
        fail(name, 0, "no *D_NET")
    return header, totals


# ---------------------------------------------------------------------------
# Port groups and budgets
# ---------------------------------------------------------------------------

GROUPS = ["pix_*", "fld_*", "apb_*", "irq", "scan_in*", "scan_out*"]


def group_of(port):
    for group in GROUPS:
        if re.fullmatch(group.replace("*", ".*"), port.split("[")[0]):
            return group
    return None


# For each mode, group and key, the first port entry of the limits that names
# the mode and matches the group binds. A budget is in ps, or a share of the
# period of the arc's clock.
def budgets(limits_path, mode):
    with open(limits_path, "rb") as limits_file:
        ports = tomllib.load(limits_file).get("timing", {}).get("port", [])
    found = {}
    for group in GROUPS:
        budget = {}
        for port in ports:
            if mode not in port.get("modes", []):
                continue
            if not any(fnmatch.fnmatchcase(group.replace("*", "0"), name) for name in port["name"]):
                continue
            for key in ("input", "output"):
                if key in budget:
                    continue
                if f"{key}_ns" in port:
                    budget[key] = ("ps", [value * 1000 for value in port[f"{key}_ns"]])
                elif f"{key}_pct" in port:
                    budget[key] = ("pct", port[f"{key}_pct"])
        if not budget:
            raise ReadError(f"{os.path.basename(limits_path)}: no {mode} budget for {group}")
        found[group] = budget
    return found


def budget_ps(budget, key, period):
    kind, values = budget[key]
    return values if kind == "ps" else [value / 100 * period for value in values]


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def size_text(path):
    size = os.path.getsize(path)
    for unit in ("B", "kB", "MB", "GB"):
        if size < 1000 or unit == "GB":
            return f"{size:.0f} {unit}" if unit == "B" else f"{size:.1f} {unit}"
        size /= 1000


def bus_names(names):
    groups = {}
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        groups.setdefault(base, []).append(bit)
    text = []
    for base, bits in sorted(groups.items()):
        if None in bits:
            text.append(base)
        else:
            text.append(f"{base}[{max(bits)}:{min(bits)}]" if len(bits) > 1 else f"{base}[{bits[0]}]")
    return " ".join(text)


def report_lef(lef, ports, expected_edges):
    width, height = lef["size"]
    die = args.die
    print(f"LEF {args.design}.lef")
    print(f"  outline {width:.3f} x {height:.3f} um, frozen die {die[0]:.3f} x {die[1]:.3f} um: "
          + ("equal" if abs(width - die[0]) < 5e-4 and abs(height - die[1]) < 5e-4 else "DIFFERENT"))
    signal_pins = {name: pin for name, pin in lef["pins"].items() if pin.get("use", "SIGNAL") == "SIGNAL"}
    supply_pins = {name: pin for name, pin in lef["pins"].items() if pin.get("use") in ("POWER", "GROUND")}
    extra = sorted(set(signal_pins) - set(ports))
    absent = sorted(set(ports) - set(signal_pins))
    print(f"  {len(signal_pins)} signal pins; not in the netlist: {bus_names(extra) or 'none'}; "
          f"netlist ports without a pin: {bus_names(absent) or 'none'}")
    print(f"  {'group':<22} {'pins':>4}  {'edge':<6} {'expected':<8} {'layers':<12} {'from':>9} {'to':>9}  um along the edge")
    rows = {}
    for name, pin in signal_pins.items():
        edges = pin_edge(pin["shapes"], width, height)
        group = next((label for label, pattern, _ in expected_edges if re.fullmatch(pattern, name)), "other")
        row = rows.setdefault(group, {"count": 0, "edges": set(), "layers": set(), "span": []})
        row["count"] += 1
        row["edges"] |= edges or {"inside"}
        for layer, (x1, y1, x2, y2) in pin["shapes"]:
            row["layers"].add(layer)
            along = (x1 + x2) / 2 if edges & {"north", "south"} else (y1 + y2) / 2
            row["span"].append(along)
    for label, _, expected in expected_edges + [("other", None, "-")]:
        if label not in rows:
            continue
        row = rows[label]
        edge = "/".join(sorted(row["edges"]))
        verdict = "" if edge == expected else "  MISPLACED"
        print(f"  {label:<22} {row['count']:>4}  {edge:<6} {expected:<8} {','.join(sorted(row['layers'])):<12} "
              f"{min(row['span']):>9.3f} {max(row['span']):>9.3f}{verdict}")
    for name, pin in sorted(supply_pins.items()):
        layers = sorted({layer for layer, _ in pin["shapes"]})
        xs = sorted((box[0] + box[2]) / 2 for _, box in pin["shapes"])
        widths = sorted({round(box[2] - box[0], 3) for _, box in pin["shapes"]})
        spans = sorted({(box[1], box[3]) for _, box in pin["shapes"]})
        pitch = sorted({round(b - a, 3) for a, b in zip(xs, xs[1:])})
        print(f"  supply {name} ({pin.get('use').lower()}): {len(pin['shapes'])} straps on {','.join(layers)}, "
              f"{'/'.join(map(str, widths))} um wide, pitch {'/'.join(map(str, pitch))} um, "
              f"x {xs[0]:.3f} to {xs[-1]:.3f}, y {spans[0][0]:.3f} to {spans[-1][1]:.3f}")
    whole = [layer for layer, boxes in lef["obs"].items()
             if any(abs(b[0]) < 1e-6 and abs(b[1]) < 1e-6 and abs(b[2] - width) < 1e-6 and abs(b[3] - height) < 1e-6
                    for b in boxes)]
    partial = [layer for layer in lef["obs"] if layer not in whole]
    print(f"  obstructions over the whole outline: {' '.join(whole) or 'none'}")
    counted = [f"{layer} ({len(lef['obs'][layer])})" for layer in partial]
    print(f"  partial obstructions: {' '.join(counted) or 'none'}")


def worst(values, pick):
    best = None
    for value, pin in values:
        if best is None or pick(value, best[0]) == value:
            best = (value, pin)
    return best


def report_liberty(path, liberty, ports, periods, port_budgets):
    name = os.path.basename(path)
    pins = liberty["pins"]
    print(f"Liberty {name}: library {liberty['library']}, area {liberty['area']} um2, "
          f"{len(pins)} pins, supplies {' '.join(liberty['pg_pins']) or 'none'}")
    signal = {pin: data for pin, data in pins.items() if pin not in liberty["pg_pins"]}
    directions = {pin: data["direction"] for pin, data in signal.items()}
    mismatch = sorted(pin for pin in set(directions) | set(ports) if directions.get(pin) != ports.get(pin))
    print(f"  pin list equals the netlist's ports, directions included: "
          + ("yes" if not mismatch else f"NO, differs at {bus_names(mismatch)}"))
    clocks = sorted(pin for pin, data in signal.items() if data["clock"])
    point = {"related_pin_transition": args.clock_slew, "input_net_transition": args.clock_slew,
             "constrained_pin_transition": args.data_slew}

    insertion = {}
    for clock in clocks:
        found = {}
        for arc in signal[clock]["arcs"]:
            if arc["type"] in ("min_clock_tree_path", "max_clock_tree_path"):
                values = [table.at(point) for word, table in arc["tables"].items() if word.startswith("cell_")]
                found[arc["type"][:3]] = min(values) if arc["type"].startswith("min") else max(values)
        if set(found) != {"min", "max"}:
            fail(name, 0, f"clock {clock} has no clock tree paths")
        insertion[clock] = found
        print(f"  clock {clock}: insertion {found['min']:.1f} to {found['max']:.1f} ps at {args.clock_slew:g} ps slew")

    no_setup, no_hold, no_delay = [], [], []
    for pin, data in sorted(signal.items()):
        if data["clock"]:
            continue
        kinds = {arc["type"] for arc in data["arcs"] if arc["related"] in clocks}
        if data["direction"] == "input":
            if not kinds & {"setup_rising", "setup_falling", "recovery_rising"}:
                no_setup.append(pin)
            if not kinds & {"hold_rising", "hold_falling", "removal_rising"}:
                no_hold.append(pin)
        elif not kinds & {"rising_edge", "falling_edge"}:
            no_delay.append(pin)
    print(f"  inputs without a setup arc to a clock: {bus_names(no_setup) or 'none'}")
    print(f"  inputs without a hold arc to a clock: {bus_names(no_hold) or 'none'}")
    print(f"  outputs without a delay arc from a clock: {bus_names(no_delay) or 'none'}")

    print(f"  {'group':<9} {'check':<10} {'clock':<5} {'worst':>8}  {'at pin':<16} {'limit':>8} {'margin':>8}   ps")
    for group in GROUPS:
        members = [pin for pin in signal if group_of(pin) == group]
        figures = {}
        for pin in members:
            for arc in signal[pin]["arcs"]:
                if arc["related"] not in clocks:
                    continue
                kind = {"setup_rising": "setup", "hold_rising": "hold"}.get(arc["type"])
                if arc["type"] == "rising_edge":
                    point["total_output_net_capacitance"] = args.load(pin)
                    delays = [table.at(point) for word, table in arc["tables"].items() if word.startswith("cell_")]
                    figures.setdefault(("delay max", arc["related"]), []).append((max(delays), pin))
                    figures.setdefault(("delay min", arc["related"]), []).append((min(delays), pin))
                elif kind:
                    value = max(table.at(point) for word, table in arc["tables"].items() if word.endswith("constraint"))
                    figures.setdefault((kind, arc["related"]), []).append((value, pin))
        budget = port_budgets[group]
        order = ["setup", "hold", "delay max", "delay min"]
        for (check, clock), values in sorted(figures.items(), key=lambda entry: order.index(entry[0][0])):
            period = periods.get(clock)
            if period is None:
                fail(name, 0, f"clock {clock} has no period in the SDC view of the model's mode")
            earliest, latest = insertion[clock]["min"], insertion[clock]["max"]
            value, pin = worst(values, min if check == "delay min" else max)
            key = "input" if check in ("setup", "hold") else "output"
            if key not in budget:
                fail(name, 0, f"the limits give {group} no {key} budget")
            low, high = budget_ps(budget, key, period)
            if check == "setup":
                limit = period - latest - high
            elif check == "hold":
                limit = earliest + low
            elif check == "delay max":
                limit = period + earliest - high
            else:
                limit = latest - low
            margin = value - limit if check == "delay min" else limit - value
            print(f"  {group:<9} {check:<10} {clock:<5} {value:>8.1f}  {pin:<16} {limit:>8.1f} {margin:>+8.1f}")
        if not figures:
            print(f"  {group:<9} no arcs")


def main():
    global args
    parser = argparse.ArgumentParser(description="Read the hand-off views as an integrator would.")
    parser.add_argument("--views", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--period", nargs=2, action="append", default=[], metavar=("CLOCK", "PS"))
    parser.add_argument("--die", type=float, nargs=2, default=[405.378, 115.830])
    parser.add_argument("--clock-slew", type=float, default=50.0)
    parser.add_argument("--data-slew", type=float, default=50.0)
    parser.add_argument("--field-load", type=float, default=20.0)
    parser.add_argument("--other-load", type=float, default=10.0)
    args = parser.parse_args()
    args.load = lambda pin: args.field_load if pin.startswith("fld_") else args.other_load

    design = args.design
    cases = [(mode, corner) for mode in ("func", "shift") for corner in ("SS", "FF")]
    files = ([f"{design}{suffix}" for suffix in (".gds", ".lef", ".v")]
             + [f"{design}_{mode}_{corner}.{kind}" for kind in ("sdc", "lib") for mode, corner in cases]
             + [f"{design}_{corner}.spef" for corner in ("SS", "FF")])
    print(f"Views in {args.views}")
    for name in files:
        path = os.path.join(args.views, name)
        if not os.path.isfile(path):
            raise ReadError(f"{name}: missing")
        print(f"  {name:<20} {size_text(path):>9}")

    # Netlist
    ports, instances = read_netlist(os.path.join(args.views, f"{design}.v"), design)
    inputs = sorted(port for port, direction in ports.items() if direction == "input")
    outputs = sorted(port for port, direction in ports.items() if direction == "output")
    print(f"Netlist {design}.v: {len(ports)} ports ({len(inputs)} in, {len(outputs)} out), {len(instances)} instances")

    # Abstract
    expected_edges = [
        ("pix_*", r"pix_.*", "north"),
        ("fld_*", r"fld_.*", "south"),
        ("clk rst_n", r"clk|rst_n", "north"),
        ("apb_* irq pclk presetn", r"apb_.*|irq|pclk|presetn", "west"),
        ("scan_* test_mode", r"scan_.*|test_mode", "west"),
    ]
    report_lef(read_lef(os.path.join(args.views, f"{design}.lef"), design), ports, expected_edges)

    # Constraints
    session_periods = {}
    for mode, corner in cases:
        name = f"{design}_{mode}_{corner}.sdc"
        commands, references, objects, libraries, periods, held = read_sdc(os.path.join(args.views, name))
        session_periods[mode, corner] = periods
        unknown = sorted(found for kind, found in objects
                         if (found.rsplit("/", 1)[0] if kind == "pins" else found) not in instances)
        print(f"SDC {name}: {sum(commands.values())} commands, nothing sourced; "
              + ", ".join(f"{command} {count}" for command, count in sorted(commands.items())))
        print(f"  budgets refer to {' '.join(sorted(references)) or 'NO reference pin'}")
        print(f"  libraries named: {' '.join(sorted(libraries)) or 'none'}")
        print(f"  pins and cells not in the netlist: {' '.join(unknown[:5]) or 'none'}"
              + (f" and {len(unknown) - 5} more" if len(unknown) > 5 else ""))
        held_ports = sorted(found for kind, found in held if kind == "ports")
        held_pins = sorted({found.rsplit("/", 1)[-1] for kind, found in held if kind == "pins"})
        print(f"  case analysis on ports {' '.join(held_ports) or 'none'}, on "
              f"{sum(1 for kind, _ in held if kind == 'pins')} pins ({' '.join(held_pins) or 'none'})")
    for clock, expected in args.period:
        for corner in ("SS", "FF"):
            if session_periods["func", corner].get(clock) != float(expected):
                raise ReadError(f"{design}_func_{corner}.sdc: clock {clock} has period "
                                f"{session_periods['func', corner].get(clock)} ps, not {expected} ps")

    # Timing models, each at the periods of the SDC view of its mode and corner
    print(f"Timing models at {args.clock_slew:g} ps clock slew, {args.data_slew:g} ps data slew, "
          f"{args.field_load:g} fF on fld_* and {args.other_load:g} fF on other outputs; "
          f"each limit takes the model's clock insertion at its less favourable end")
    for mode, corner in cases:
        periods = session_periods[mode, corner]
        path = os.path.join(args.views, f"{design}_{mode}_{corner}.lib")
        print(f"  periods of {design}_{mode}_{corner}.sdc: "
              + ", ".join(f"{clock} {ps:g} ps" for clock, ps in sorted(periods.items())))
        report_liberty(path, read_liberty(path, design), ports, periods, budgets(args.limits, mode))

    # Parasitics
    totals = {}
    for corner in ("SS", "FF"):
        name = f"{design}_{corner}.spef"
        header, totals[corner] = read_spef(os.path.join(args.views, name))
        print(f"SPEF {name}: design {header['*DESIGN']}, {len(totals[corner])} nets, "
              f"{sum(totals[corner].values()):.2f} {header['*C_UNIT'].split()[-1]} in all, "
              f"units {header['*T_UNIT']}, {header['*C_UNIT']}, {header['*R_UNIT']}")
    same = totals["SS"] == totals["FF"]
    print(f"  net capacitances at SS and FF: {'equal' if same else 'different'}")

if __name__ == "__main__":
    try:
        main()
    except (ReadError, OSError, ValueError, KeyError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"view_summary: {error}", file=sys.stderr)
        sys.exit(1)
