#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# floorplan_check.py  Floorplan and scan targets of a placed DEF
# ---------------------------------------------------------------------------
"""Holds a floorplan DEF and a placed DEF to the floorplan and scan targets
that flow/settings.tcl states. Each failure prints a line 'FAIL GROUP text';
the exit status is 1 on any failure. --only limits the run to some groups."""

import argparse
import collections
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from layout_text import pin_edge, read_lef, read_pin_file, read_settings  # noqa: E402

GROUPS = ("outline", "utilization", "keepouts", "pins", "macros", "chains", "layers")
ORIENTATION = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
LAYER_ORDER = ["M%d" % level for level in range(1, 10)]


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def read_pin_order(path):
    """Signal pins of a pin file by edge, in order along the edge (west to
    east, south to north), as the flow places them."""
    units, pins = read_pin_file(path)
    top = max(pin[5] for pin in pins)
    edges = collections.defaultdict(list)
    for pin in pins:
        edge = pin_edge(pin, top)
        edges[edge].append(((pin[2] + pin[4]) if edge in ("top", "bottom") else (pin[3] + pin[5]), pin[0]))
    return {edge: [name for _, name in sorted(names)] for edge, names in edges.items()}


def plain(name):
    """A DEF or netlist name without its escapes, as a patch names it."""
    return re.sub(r"\\(.)", r"\1", name)


def read_patch(path):
    """Cells of a patch netlist, as (master, instance, {pin: net}) in order."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)
    tokens = [(match.group(0), text.count("\n", 0, match.start()) + 1)
              for match in re.finditer(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\[\d+\]|[().,;]|\S", text)]
    tokens.append(("", "end"))
    position = 0

    def expect(wanted, what):
        nonlocal position
        token, line = tokens[min(position, len(tokens) - 1)]
        position += 1
        if token != wanted if wanted else not re.fullmatch(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", token):
            raise ValueError("unparsed patch %s, line %s: '%s' where %s was due" % (path, line, token, what))
        return token.lstrip("\\")

    expect("module", "module")
    expect(None, "the module name")
    if tokens[position][0] == "(":
        expect("(", "(")
        expect(")", "')' (a patch has no ports)")
    expect(";", ";")
    cells = []
    while tokens[position][0] != "endmodule":
        master = expect(None, "a cell type or endmodule")
        instance = expect(None, "an instance name")
        pins = {}
        expect("(", "(")
        while tokens[position][0] != ")":
            expect(".", "a pin")
            pin = expect(None, "a pin name")
            expect("(", "(")
            net = expect(None, "a net name")
            if re.fullmatch(r"\[\d+\]", tokens[position][0]):
                net += tokens[position][0]
                position += 1
            expect(")", ")")
            if pin in pins:
                raise ValueError("patch %s lists pin %s of %s twice" % (path, pin, instance))
            pins[pin] = net
            if tokens[position][0] == ",":
                position += 1
        expect(")", ")")
        expect(";", ";")
        cells.append((master, instance, pins))
    position += 1
    if tokens[position][0]:
        raise ValueError("unparsed patch %s, line %s: '%s' after endmodule" % ((path,) + tokens[position][::-1]))
    return cells


class Def:
    """The parts of a DEF that the checks need, in microns."""

    def __init__(self, path):
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
        self.die = [value / self.units for value in die]
        self.rows = [(float(x) / self.units, float(y) / self.units, int(count) * float(step) / self.units)
                     for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
        self.components = {}
        for record in self.section(text, "COMPONENTS"):
            words = record.split()
            placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", record)
            location = (int(placed.group(1)) / self.units, int(placed.group(2)) / self.units, placed.group(3)) if placed else None
            self.components[words[0]] = (words[1], location)
        self.pins, self.directions = {}, {}
        for record in self.section(text, "PINS"):
            name = record.split()[0]
            layers = re.findall(r"\+ LAYER (\S+)", record)
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record)
            location = (int(placed.group(1)) / self.units, int(placed.group(2)) / self.units) if placed else None
            self.pins[name] = (layers, location)
            direction = re.search(r"\+ DIRECTION (\S+)", record)
            self.directions[name] = direction.group(1) if direction else ""
        self.nets = {}
        for record in self.section(text, "NETS"):
            name = record.split()[0]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record.split("+")[0])
        self.blockages = [[int(value) / self.units for value in box] for box in re.findall(
            r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", self.section_text(text, "BLOCKAGES"))]

    @staticmethod
    def section_text(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""

    def section(self, text, name):
        return [record.strip()[1:].strip() for record in self.section_text(text, name).split(";")
                if record.strip().startswith("-")]


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

class Checker:
    def __init__(self, settings, sizes, classes, floorplan, placed, groups, patch=None):
        self.settings, self.sizes, self.classes = settings, sizes, classes
        self.floorplan, self.placed, self.groups = floorplan, placed, groups
        self.patch = patch
        self.failures = 0
        self.core = tuple(float(value) for value in settings["core_area"])
        self.master = settings["macro_master"]
        self.row_height = float(settings["row_height"])

    def fail(self, group, text):
        self.failures += 1
        print("FAIL %s %s" % (group, text))

    def note(self, group, text):
        print("ok   %s %s" % (group, text))

    def macros_by_parent(self, design):
        found = {}
        for name, (master, location) in design.components.items():
            if master == self.master:
                parent = re.split(r"[./]", name.replace("\\", ""))[0]
                found[parent] = (name, location)
        return found

    def outline(self):
        """The die and core of both DEFs are the frozen ones, and the die has the
        target aspect ratio within the site and row grid."""
        die = tuple(float(value) for value in self.settings["die_area"])
        for label, design in (("floorplan", self.floorplan), ("placed", self.placed)):
            if any(abs(a - b) > 1e-3 for a, b in zip(design.die, die)):
                self.fail("outline", "%s die %s is not the frozen die %s" % (
                    label, " ".join("%.3f" % value for value in design.die), " ".join("%.3f" % value for value in die)))
        width, height = self.floorplan.die[2] - self.floorplan.die[0], self.floorplan.die[3] - self.floorplan.die[1]
        aspect = width / height
        rule = self.settings.get("outline_rule")
        if rule:
            # A derivative's own rule: a fixed height and an area ceiling, in
            # place of the aspect ratio
            rule = dict(zip(rule[0::2], rule[1::2]))
            wanted_height, max_area = float(rule["height"]), float(rule["max_area"])
            if abs(height - wanted_height) > 1e-3:
                self.fail("outline", "die %.3f x %.3f um is not %.3f um high, as the outline rule has it" % (width, height, wanted_height))
            elif width * height > max_area:
                self.fail("outline", "die %.3f x %.3f um covers %.1f um2, over the %.0f um2 of the outline rule" % (
                    width, height, width * height, max_area))
            else:
                self.note("outline", "die %.3f x %.3f um, %.1f um2 within %.0f um2, height %.3f um" % (
                    width, height, width * height, max_area, wanted_height))
        else:
            target = float(self.settings["aspect_ratio"])
            if abs(aspect - target) > 0.01:
                self.fail("outline", "die %.3f x %.3f um has aspect ratio %.3f, target %.2f within 0.01" % (width, height, aspect, target))
            else:
                self.note("outline", "die %.3f x %.3f um, aspect ratio %.4f, %.0f um2" % (width, height, aspect, width * height))
        rows = [row for row in self.floorplan.rows if row[0] >= self.core[0] - 1e-3]
        if rows:
            bottom, top = min(row[1] for row in rows), max(row[1] for row in rows) + self.row_height
            if abs(bottom - self.core[1]) > 1e-3 or abs(top - self.core[3]) > 1e-3:
                self.fail("outline", "rows span %.3f to %.3f um, core %.3f to %.3f um" % (bottom, top, self.core[1], self.core[3]))
        else:
            self.fail("outline", "the floorplan has no rows")

    def utilization(self):
        design = self.floorplan
        cells = macros = 0.0
        for master, location in design.components.values():
            width, height = self.sizes.get(master, (0.0, 0.0))
            if master == self.master:
                macros += width * height
            elif "WELLTAP" not in self.classes.get(master, "") and "ENDCAP" not in self.classes.get(master, ""):
                cells += width * height
        width, height = self.core[2] - self.core[0], self.core[3] - self.core[1]
        utilization = (cells + macros) / (width * height)
        target = float(self.settings["utilization"])
        if abs(utilization - target) > 0.005:
            self.fail("utilization", "%.2f%% at the floorplan, target %.1f%% within 0.5 points" % (100 * utilization, 100 * target))
        else:
            self.note("utilization", "%.2f%% of a %.3f x %.3f um core" % (100 * utilization, width, height))

    def keepouts(self):
        design = self.placed
        halo = float(self.settings["macro_halo"])
        width, height = self.sizes[self.master]
        zones = []
        for parent, (name, (x, y, orient)) in self.macros_by_parent(design).items():
            zone = (x - halo, y - halo, x + width + halo, min(y + height + halo, self.core[3]))
            zones.append((name, zone))
            if not any(box[0] <= max(zone[0], self.core[0]) + 1e-3 and box[1] <= zone[1] + 1e-3 and
                       box[2] >= min(zone[2], self.core[2]) - 1e-3 and box[3] >= zone[3] - 1e-3 for box in design.blockages):
                self.fail("keepouts", "no placement blockage covers the halo of %s" % name)
        inside = 0
        for name, (master, location) in design.components.items():
            if master == self.master or location is None or master not in self.sizes:
                continue
            cell_width, cell_height = self.sizes[master]
            for macro, zone in zones:
                if location[0] < zone[2] and location[0] + cell_width > zone[0] and \
                   location[1] < zone[3] and location[1] + cell_height > zone[1]:
                    inside += 1
                    if inside <= 3:
                        self.fail("keepouts", "%s lies in the halo of %s" % (name, macro))
        narrow = [row for row in design.rows if row[2] < 14.0]
        if narrow:
            self.fail("keepouts", "%d rows narrower than 14 um, first at %.3f %.3f" % (len(narrow), narrow[0][0], narrow[0][1]))
        if not inside and not narrow:
            self.note("keepouts", "halos clear, no row under 14 um")

    def pins(self):
        design = self.placed
        macros = self.macros_by_parent(design)
        order = self.settings["macro_row"][0::3]
        width = self.sizes[self.master][0]
        east = [macros[parent][1][0] for parent in order]
        channel_c = (east[2] + width, east[3])
        channel_e = (east[4] + width, east[5])
        centre = sum(channel_c) / 2
        sides = collections.OrderedDict([
            ("clk rst_n", ("top", centre - 5, centre + 5)),
            ("pix_*", ("top",) + channel_e),
            ("fld_*", ("bottom", centre - 25, centre + 25)),
            ("pclk presetn apb_* irq test_mode scan_*", ("left", self.core[1], self.core[3])),
        ])
        placed = 0
        for patterns, (side, low, high) in sides.items():
            names = [name for name in design.pins
                     if any(re.fullmatch(pattern.replace("*", ".*"), re.sub(r"\[\d+\]$", "", name))
                            for pattern in patterns.split())]
            if not names:
                self.fail("pins", "no port matches %s" % patterns)
            for name in names:
                layers, location = design.pins[name]
                placed += 1
                if location is None:
                    self.fail("pins", "%s is not placed" % name)
                    continue
                x, y = location
                edge = {"top": abs(y - design.die[3]) < 1, "bottom": abs(y - design.die[1]) < 1,
                        "left": abs(x - design.die[0]) < 1}[side]
                along = x if side in ("top", "bottom") else y
                if not edge or not low - 1e-3 <= along <= high + 1e-3:
                    self.fail("pins", "%s at %.3f %.3f is not on the %s edge between %.1f and %.1f" % (name, x, y, side, low, high))
        self.note("pins", "%d signal pins held to their edges" % placed)

        # Each edge keeps the order of the released pin file.
        try:
            released = read_pin_order(self.settings["pin_list"])
        except (OSError, ValueError, KeyError) as error:
            self.fail("pins", "could not read the released pin order: %s" % error)
            return
        found = collections.defaultdict(list)
        for name, (layers, location) in design.pins.items():
            if name in ("VDD", "VSS") or location is None:
                continue
            x, y = location
            edge = "bottom" if abs(y - design.die[1]) < 1 else "top" if abs(y - design.die[3]) < 1 else \
                   "left" if abs(x - design.die[0]) < 1 else "right" if abs(x - design.die[2]) < 1 else "none"
            found[edge].append((x if edge in ("top", "bottom") else y, name))
        for edge in sorted(set(released) | set(found)):
            order = [name for _, name in sorted(found.get(edge, []))]
            wanted = released.get(edge, [])
            if order != wanted:
                first = next((index for index, (a, b) in enumerate(zip(order, wanted)) if a != b), min(len(order), len(wanted)))
                self.fail("pins", "the %s edge holds %d pins, %s holds %d; they part at position %d (%s here, %s there)" % (
                    edge, len(order), self.settings["pin_list"], len(wanted), first,
                    order[first] if first < len(order) else "none", wanted[first] if first < len(wanted) else "none"))
            else:
                self.note("pins", "%s edge: %d pins in the order of %s" % (edge, len(order), self.settings["pin_list"]))

    def macros(self):
        design = self.placed
        macros = self.macros_by_parent(design)
        row = self.settings["macro_row"]
        expected = list(zip(row[0::3], row[1::3]))
        missing = [parent for parent, _ in expected if parent not in macros]
        if missing:
            self.fail("macros", "no macro below %s" % " ".join(missing))
            return
        previous = None
        height = self.sizes[self.master][1]
        for parent, orientation in expected:
            name, (x, y, orient) = macros[parent]
            if orient != ORIENTATION[orientation]:
                self.fail("macros", "%s is %s, expected %s (%s)" % (name, orient, ORIENTATION[orientation], orientation))
            if previous is not None and x <= previous:
                self.fail("macros", "%s is not east of the macro before it" % name)
            previous = x
            gap = self.core[3] - (y + height)
            if gap < -1e-3 or gap >= float(self.settings["macro_grid_y"]):
                self.fail("macros", "%s ends %.3f um below the north core edge" % (name, gap))
        self.note("macros", "order, orientation and north edge checked for %d macros" % len(expected))

    def chains(self):
        design = self.placed
        chains = self.settings["scan_chains"]
        net_of = {}
        for net, members in design.nets.items():
            for component, pin in members:
                net_of[(component, pin)] = net
        driver = {}
        for net, members in design.nets.items():
            for component, pin in members:
                if pin in ("QN", "Q", "Y", "GCLK") or component == "PIN" and design.directions.get(pin) == "INPUT":
                    driver.setdefault(net, (component, pin))
        repeater = re.compile(r"(BUF|INV|CKINV|HB)")

        def reach(net):
            """Scan inputs and ports that a net reaches through buffers and inverters."""
            found, pending, seen = [], [net], set()
            while pending:
                current = pending.pop()
                if current in seen:
                    continue
                seen.add(current)
                for component, pin in design.nets.get(current, []):
                    if component == "PIN" or pin == "SI":
                        found.append((component, pin))
                    elif pin == "A" and repeater.match(design.components[component][0]):
                        pending.append(net_of.get((component, "Y")))
            return found

        # Eight chains, seven on clk and one on pclk
        clocks_of_chains = collections.Counter(chains[1::4])
        if clocks_of_chains != collections.Counter({"clk": 7, "pclk": 1}):
            self.fail("chains", "the settings name chains on %s, not seven on clk and one on pclk" % dict(clocks_of_chains))
        # Spare flops stay off the chains and are known by the flow's name pattern.
        spare_pattern = self.settings.get("spare_pattern")
        if not spare_pattern:
            self.fail("chains", "the settings give no spare_pattern")
            return
        flops = [name for name, (master, location) in design.components.items() if master.startswith("SDFH")]
        spares = [name for name in flops if fnmatch.fnmatchcase(name, spare_pattern)]
        scan_flops = len(flops) - len(spares)
        stitched = 0

        # A spare flop that the patch links in has SI listed and SE on the
        # scan_en tree, and goes ahead of the flop whose SI moves to its QN.
        linked = {}
        if self.patch is not None:
            try:
                cells = read_patch(self.patch)
            except (OSError, ValueError) as error:
                self.fail("chains", "could not read the patch: %s" % error)
                return
            plain_nets = {plain(net): net for net in design.nets}
            for master, instance, pins in cells:
                if not fnmatch.fnmatchcase(instance, spare_pattern) or "SE" not in pins or "SI" not in pins:
                    continue
                if self.clock_source(design, net_of, driver, plain_nets.get(pins["SE"])) != "scan_en":
                    continue
                linked[instance] = [other for _, other, other_pins in cells
                                    if other != instance and "QN" in pins and other_pins.get("SI") == pins["QN"]]
        found = {}

        for index, clock, scan_in, scan_out in zip(chains[0::4], chains[1::4], chains[2::4], chains[3::4]):
            net = net_of.get(("PIN", scan_in))
            length, clocks, seen = 0, set(), set()
            while net is not None:
                reached = reach(net)
                if ("PIN", scan_out) in reached:
                    break
                sinks = [item for item in reached if item[1] == "SI"]
                if len(sinks) != 1:
                    self.fail("chains", "chain %s: net %s feeds %d scan inputs" % (index, net, len(sinks)))
                    net = None
                    break
                component = sinks[0][0]
                if component in seen:
                    self.fail("chains", "chain %s loops at %s" % (index, component))
                    net = None
                    break
                seen.add(component)
                if plain(component) in linked:
                    found[plain(component)] = (index, net_of.get((component, "QN")))
                elif fnmatch.fnmatchcase(component, spare_pattern):
                    self.fail("chains", "chain %s passes spare flop %s, which must stay off the chains" % (index, component))
                else:
                    stitched += 1
                length += 1
                clocks.add(self.clock_source(design, net_of, driver, net_of.get((component, "CLK"))))
                net = net_of.get((component, "QN"))
            if net is None:
                self.fail("chains", "chain %s from %s does not reach %s" % (index, scan_in, scan_out))
            elif clocks != {clock}:
                self.fail("chains", "chain %s mixes or misses its clock: %s" % (index, " ".join(sorted(map(str, clocks)))))
            else:
                self.note("chains", "chain %s on %s, %d flops" % (index, clock, length))
        if stitched != scan_flops:
            self.fail("chains", "%d scan flops, of which %d are on the chains" % (scan_flops, stitched))
        for spare, following in sorted(linked.items()):
            if spare not in found:
                self.fail("chains", "the patch links %s into a chain, which no scan input reaches" % spare)
                continue
            index, net = found[spare]
            after = [plain(component) for component, pin in reach(net) if pin == "SI"]
            if len(following) != 1:
                self.fail("chains", "the patch links %s into chain %s but moves %d SI pins to its QN" % (spare, index, len(following)))
            elif after != following:
                self.fail("chains", "chain %s passes %s and then %s, not %s as the patch has it" % (
                    index, spare, " ".join(after) or "no flop", following[0]))
            else:
                self.note("chains", "chain %s passes %s ahead of %s, as the patch links it" % (index, spare, following[0]))
        self.note("chains", "%d spare flops (%s) are not counted as scan flops" % (len(spares), spare_pattern))

    @staticmethod
    def clock_source(design, net_of, driver, net):
        for _ in range(64):
            if net is None or net not in driver:
                return None
            component, pin = driver[net]
            if component == "PIN":
                return pin
            master = design.components[component][0]
            if master.startswith("ICG"):
                net = net_of.get((component, "CLK"))
            elif re.match(r"(BUF|INV|CKINV|HB)", master):
                net = net_of.get((component, "A"))
            else:
                return component
        return None

    def layers(self):
        design = self.placed
        signal_low, signal_high = self.settings["signal_layers"].split("-")
        clock_low, clock_high = self.settings["clock_layers"].split("-")
        top = LAYER_ORDER.index("M7")
        for low, high in ((signal_low, signal_high), (clock_low, clock_high)):
            if LAYER_ORDER.index(high) > top or LAYER_ORDER.index(low) > LAYER_ORDER.index(high):
                self.fail("layers", "routing range %s-%s leaves M1 to M7" % (low, high))
        for name, (layers, location) in design.pins.items():
            if name in ("VDD", "VSS"):
                if set(layers) != {self.settings["supply_pin_layer"]}:
                    self.fail("layers", "supply pin %s on %s" % (name, " ".join(sorted(set(layers)))))
            elif any(LAYER_ORDER.index(layer) > top for layer in layers):
                self.fail("layers", "signal pin %s on %s" % (name, " ".join(layers)))
        self.note("layers", "signals %s, clocks %s, supply pins on %s" % (
            self.settings["signal_layers"], self.settings["clock_layers"], self.settings["supply_pin_layer"]))

    def run(self):
        for group in GROUPS:
            if group in self.groups:
                getattr(self, group)()
        print("floorplan_check: %d failures" % self.failures)
        return 1 if self.failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", action="append", required=True, help="settings files, a derivative's own last")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF written by the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF with the stitched chains")
    parser.add_argument("--only", nargs="*", choices=GROUPS, default=list(GROUPS))
    parser.add_argument("--patch", help="patch netlist of a metal change, whose linked spare flops may stand on a chain")
    arguments = parser.parse_args()
    sizes, classes, _ = read_lef(arguments.lef_dir)
    checker = Checker(read_settings(arguments.settings), sizes, classes,
                      Def(arguments.floorplan), Def(arguments.placed), arguments.only, arguments.patch)
    sys.exit(checker.run())


if __name__ == "__main__":
    main()
