#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# splice_def.py  New wiring of changed nets into the patched DEF
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys

SECTION = re.compile(r"^([A-Z]+) \d+ ;\s*$")
WIRING = re.compile(r"^\s*(\+ (ROUTED|FIXED|COVER|NOSHIELD)|NEW) ")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


class Failure(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# ---------------------------------------------------------------------------
# DEF reading
# ---------------------------------------------------------------------------

def read_chunks(path):
    """Top-level statements and sections of a DEF, in order, as (key, lines)."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    chunks = []
    index = 0
    while index < len(lines):
        line = lines[index]
        match = SECTION.match(line)
        if match:
            end = f"END {match.group(1)}"
            stop = index + 1
            while stop < len(lines) and lines[stop].rstrip() != end:
                stop += 1
            if stop == len(lines):
                raise Failure(f"{path}: section {match.group(1)} has no {end}")
            chunks.append((match.group(1), lines[index:stop + 1]))
            index = stop + 1
        else:
            chunks.append(("", [line]))
            index += 1
    if sum(1 for key, _ in chunks if key == "NETS") != 1:
        raise Failure(f"{path}: no single NETS section")
    return chunks


def net_entries(path, section):
    """Entries of a NETS section as a list of (name, lines)."""
    entries = []
    body = section[1:-1]
    index = 0
    while index < len(body):
        line = body[index]
        if not line.lstrip().startswith("- "):
            raise Failure(f"{path}: NETS line outside an entry: {line.strip()[:80]}")
        stop = index
        while not body[stop].rstrip().endswith(";"):
            stop += 1
            if stop == len(body):
                raise Failure(f"{path}: net entry {line.split()[1]} does not end")
        entries.append((line.split()[1], body[index:stop + 1]))
        index = stop + 1
    declared = int(section[0].split()[1])
    if declared != len(entries):
        raise Failure(f"{path}: NETS declares {declared} entries and holds {len(entries)}")
    return entries


def split_entry(lines):
    """Connection part and wiring part of a net entry."""
    for index, line in enumerate(lines):
        if WIRING.match(line):
            return lines[:index], lines[index:]
    return lines, []


def connection_words(lines):
    return " ".join(lines).rstrip().rstrip(";").split()


def pin_count(lines):
    return len(re.findall(r"\(\s*\S+\s+\S+\s*\)", " ".join(lines).split(" + ")[0]))


def read_net_names(path, entries):
    names = {name for name, _ in entries}
    by_plain = {}
    for name in names:
        by_plain.setdefault(unescape(name), []).append(name)
    chosen = []
    with open(path) as handle:
        for line in handle:
            name = line.strip()
            if not name:
                continue
            if name not in names:
                matches = by_plain.get(unescape(name), [])
                if len(matches) != 1:
                    raise Failure(f"net {name} is not in the patched DEF")
                name = matches[0]
            if name not in chosen:
                chosen.append(name)
    if not chosen:
        raise Failure(f"{path} names no net")
    return chosen


# ---------------------------------------------------------------------------
# Layers and vias
# ---------------------------------------------------------------------------

def read_lef_layers(path):
    """Metal layers and cut layers in order, and the layers of each via."""
    metals, cuts, order, vias = [], [], [], {}
    layer = via = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and via is None:
                layer = words[1]
            elif words[0] == "TYPE" and layer:
                if words[1] in ("ROUTING", "CUT"):
                    order.append(layer)
                if words[1] == "ROUTING":
                    metals.append(layer)
                elif words[1] == "CUT":
                    cuts.append(layer)
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif words[0] == "LAYER" and via is not None:
                vias[via].append(words[1])
            elif words[0] == "END" and len(words) == 2:
                if words[1] == via:
                    via = None
                if words[1] == layer:
                    layer = None
    if not metals or not vias:
        raise Failure(f"{path}: no routing layers or vias")
    return metals, cuts, order, vias


def cut_position(cut, metals, order):
    """Index of the metal just below a cut layer, -1 below the first."""
    below = [layer for layer in order[:order.index(cut)] if layer in metals]
    return metals.index(below[-1]) if below else -1


def read_def_vias(path, chunks, vias):
    for key, lines in chunks:
        if key != "VIAS":
            continue
        for line in lines[1:-1]:
            match = re.match(r"^\s*- (\S+)", line)
            if not match:
                raise Failure(f"{path}: VIAS line not read: {line.strip()[:80]}")
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
            if layers:
                vias[match.group(1)] = list(layers.groups())
            else:
                vias[match.group(1)] = sorted(set(re.findall(r"\+ RECT (\S+)", line)))


def via_layers(name, metals, cuts, vias):
    """Cut layer and the two metal layers of a via."""
    if name not in vias:
        raise Failure(f"via {name} is defined neither in the LEF nor in the DEF")
    layers = vias[name]
    cut = [layer for layer in layers if layer in cuts]
    metal = sorted({metals.index(layer) for layer in layers if layer in metals})
    if len(cut) != 1 or len(metal) != 2:
        raise Failure(f"via {name} has no single cut between two metals")
    return cut[0], metal


# ---------------------------------------------------------------------------
# Wiring figures
# ---------------------------------------------------------------------------

def wiring_figures(name, wiring, metals, cuts, vias, units):
    """Length per metal layer (um), vias per cut layer, patches, and the
    lowest and highest metal index used."""
    lengths, via_counts = {}, {}
    patches = 0
    levels = []
    text = " ".join(line.strip() for line in wiring).rstrip(";").strip()
    for statement in re.split(r"\s*(?:\+ ROUTED|\+ FIXED|\+ COVER|\+ NOSHIELD|NEW)\s+", " " + text)[1:]:
        words = statement.split(" ", 1)
        layer = words[0]
        if layer not in metals:
            raise Failure(f"net {name}: wiring on {layer}, which is no routing layer")
        rest = words[1] if len(words) > 1 else ""
        point = None
        while rest.strip():
            rest = rest.strip()
            match = POINT.match(rest)
            if match:
                x = point[0] if match.group(1) == "*" else int(match.group(1))
                y = point[1] if match.group(2) == "*" else int(match.group(2))
                if point is not None:
                    lengths[layer] = lengths.get(layer, 0) + abs(x - point[0]) + abs(y - point[1])
                    levels.append(metals.index(layer))
                point = (x, y)
                rest = rest[match.end():]
                continue
            match = re.match(r"RECT\s*\(\s*-?\d+\s+-?\d+\s+-?\d+\s+-?\d+\s*\)", rest)
            if match:
                patches += 1
                levels.append(metals.index(layer))
                rest = rest[match.end():]
                continue
            match = re.match(r"(\S+)", rest)
            token = match.group(1)
            if token in vias and point is not None:
                cut, pair = via_layers(token, metals, cuts, vias)
                if metals.index(layer) not in pair:
                    raise Failure(f"net {name}: via {token} does not reach {layer}")
                via_counts[cut] = via_counts.get(cut, 0) + 1
                levels.extend(pair)
                # A path goes on past a via on the via's other layer.
                layer = metals[pair[1] if metals.index(layer) == pair[0] else pair[0]]
                rest = rest[match.end():]
                continue
            raise Failure(f"net {name}: wiring not read at '{rest[:40]}'")
    lengths = {layer: value / units for layer, value in lengths.items()}
    return lengths, via_counts, patches, levels


# ---------------------------------------------------------------------------
# Splice
# ---------------------------------------------------------------------------

def splice(args, chunks, entries, chosen, path):
    scratch_chunks = read_chunks(args.scratch)
    scratch_section = next(lines for key, lines in scratch_chunks if key == "NETS")
    scratch = dict(net_entries(args.scratch, scratch_section))
    wanted = set(chosen)

    spliced = []
    for name, lines in entries:
        if name not in wanted:
            spliced.append(lines)
            continue
        if re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", " ".join(lines)):
            raise Failure(f"net {name} carries wiring in the patched DEF")
        if name not in scratch:
            raise Failure(f"net {name} is not in the scratch DEF")
        new_head, new_wiring = split_entry(scratch[name])
        if connection_words(new_head) != connection_words(lines):
            raise Failure(f"net {name} has other connections in the scratch DEF")
        if not new_wiring:
            spliced.append(lines)
            continue
        for line in new_wiring:
            if not WIRING.match(line):
                raise Failure(f"net {name}: routed entry has more than wiring: {line.strip()[:80]}")
        spliced.append(lines[:-1] + [re.sub(r"\s*;\s*$", "", lines[-1])] + new_wiring)

    output = []
    for key, lines in chunks:
        if key == "NETS":
            lines = [lines[0]] + [line for entry in spliced for line in entry] + [lines[-1]]
        output.extend(lines)
    with open(path, "w") as handle:
        handle.write("\n".join(output))


# ---------------------------------------------------------------------------
# Proof and report
# ---------------------------------------------------------------------------

def prove(args, chunks, entries, chosen, result_path):
    result_chunks = read_chunks(result_path)
    if [key for key, _ in result_chunks] != [key for key, _ in chunks]:
        raise Failure(f"{result_path} has other sections than {args.patched}")
    for (key, lines), (_, result_lines) in zip(chunks, result_chunks):
        if key == "NETS":
            if lines[0] != result_lines[0]:
                raise Failure(f"NETS count differs: {result_lines[0].strip()}")
            result_entries = net_entries(result_path, result_lines)
        elif lines != result_lines:
            text = key or lines[0][:60]
            raise Failure(f"{text} differs from the patched DEF")
    if [name for name, _ in result_entries] != [name for name, _ in entries]:
        raise Failure("the nets or their order differ from the patched DEF")

    wanted = set(chosen)
    held = 0
    routed = {}
    for (name, lines), (_, result_lines) in zip(entries, result_entries):
        if name not in wanted:
            if lines != result_lines:
                raise Failure(f"held net {name} differs from the patched DEF")
            held += 1
            continue
        head, wiring = split_entry(result_lines)
        original = lines[:-1] + [re.sub(r"\s*;\s*$", "", lines[-1])]
        if not wiring:
            if result_lines != lines:
                raise Failure(f"net {name} differs from the patched DEF")
        elif head != original or not wiring[-1].rstrip().endswith(";"):
            raise Failure(f"net {name} has other connections than in the patched DEF")
        routed[name] = (pin_count(head), wiring)
    return held, routed


def marker_count(path):
    count = 0
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                count += 1
            elif not re.match(r"^(srcs:|bbox\s*=|congestion information:|comment:)", text):
                raise Failure(f"{path}: line not read: {text[:80]}")
    return count


def report(args, routed, held, special, metals, cuts, order, vias, units):
    bottom, top = args.layers.split()
    if bottom not in metals or top not in metals or metals.index(bottom) >= metals.index(top):
        raise Failure(f"layers '{args.layers}' are no range of routing layers")
    top_index = metals.index(top)
    used_metals = metals[:top_index + 1]
    # Cut layers between the metals in use, as the LEF orders them
    used_cuts = [cut for cut in cuts if 0 <= cut_position(cut, metals, order) < top_index]

    faults = []
    rows = []
    totals = {layer: 0.0 for layer in used_metals}
    via_totals = {cut: 0 for cut in used_cuts}
    below = 0.0
    single = 0
    for name, (pins, wiring) in routed.items():
        if not wiring:
            if pins > 1:
                faults.append(f"net {name} has {pins} pins and no wiring")
            single += 1
            rows.append((name, pins, None))
            continue
        lengths, via_counts, patches, levels = wiring_figures(name, wiring, metals, cuts, vias, units)
        if levels and max(levels) > top_index:
            faults.append(f"net {name} has wiring above {top}")
        for layer, value in lengths.items():
            totals[layer] = totals.get(layer, 0.0) + value
            if metals.index(layer) < metals.index(bottom):
                below += value
        for cut, value in via_counts.items():
            via_totals[cut] = via_totals.get(cut, 0) + value
        rows.append((name, pins, (lengths, via_counts, patches)))

    width = max(len(name) for name in routed) + 2
    out = []
    out.append(f"Routing of the changed nets on {bottom} to {top}")
    out.append("")
    out.append(f"Patched DEF    {args.patched}")
    out.append(f"Routed DEF     {args.output}")
    out.append(f"Nets listed    {len(routed)}")
    out.append(f"Nets routed    {len(routed) - single}")
    out.append(f"One pin only   {single}")
    out.append(f"Nets held      {held}, wiring byte-identical to the patched DEF")
    out.append(f"Special nets   {special}, byte-identical to the patched DEF")
    out.append("Other sections byte-identical to the patched DEF")
    out.append("")
    header = f"{'Net':<{width}}{'Pins':>5}" + "".join(f"{layer:>9}" for layer in totals) \
        + "".join(f"{cut:>6}" for cut in via_totals) + f"{'Patches':>9}"
    out.append("Wire length in um per layer and vias per cut layer:")
    out.append("")
    out.append(header)
    out.append("-" * len(header))
    patch_total = 0
    for name, pins, figures in rows:
        if figures is None:
            out.append(f"{name:<{width}}{pins:>5}  no wiring")
            continue
        lengths, via_counts, patches = figures
        patch_total += patches
        out.append(f"{name:<{width}}{pins:>5}" + "".join(f"{lengths.get(layer, 0.0):>9.2f}" for layer in totals)
                   + "".join(f"{via_counts.get(cut, 0):>6}" for cut in via_totals) + f"{patches:>9}")
    out.append("-" * len(header))
    out.append(f"{'Total':<{width}}{'':>5}" + "".join(f"{value:>9.2f}" for value in totals.values())
               + "".join(f"{value:>6}" for value in via_totals.values()) + f"{patch_total:>9}")
    out.append("")
    out.append(f"Wire length    {sum(totals.values()):.2f} um, {below:.2f} um of it below {bottom}")

    markers = marker_count(args.drc)
    out.append(f"Router markers {markers}")
    if markers:
        faults.append(f"{markers} router markers in {args.drc}")
    for fault in faults:
        out.append(f"FAIL {fault}")
    out.append("PASS" if not faults else "FAIL")
    with open(args.report, "w") as handle:
        handle.write("\n".join(out) + "\n")
    if faults:
        raise Failure(faults[0] + (f" and {len(faults) - 1} more" if len(faults) > 1 else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="DEF with the changed nets unrouted")
    parser.add_argument("--nets", required=True, help="file of net names to route, one a line")
    parser.add_argument("--layers", required=True, help="lowest and highest routing layer")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--scratch", help="DEF written by the scratch routing run")
    parser.add_argument("--output", required=True, help="spliced DEF, or the DEF to prove with --check")
    parser.add_argument("--check", action="store_true", help="prove an existing output only")
    parser.add_argument("--drc", required=True, help="router marker report")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # The spliced DEF takes its name only once it is proved, so that a failed
    # run leaves no output that make would take as done.
    spliced = f"{args.output}.new"
    try:
        for path in (args.report, spliced) if args.check else (args.report, spliced, args.output):
            if os.path.exists(path):
                os.remove(path)
        chunks = read_chunks(args.patched)
        units = next((int(lines[0].split()[3]) for key, lines in chunks
                      if lines[0].startswith("UNITS DISTANCE MICRONS")), None)
        if units is None:
            raise Failure(f"{args.patched}: no UNITS line")
        section = next(lines for key, lines in chunks if key == "NETS")
        special = next((int(lines[0].split()[1]) for key, lines in chunks if key == "SPECIALNETS"), 0)
        entries = net_entries(args.patched, section)
        chosen = read_net_names(args.nets, entries)
        metals, cuts, order, vias = read_lef_layers(args.lef)
        read_def_vias(args.patched, chunks, vias)

        if args.check:
            spliced = args.output
        elif args.scratch:
            splice(args, chunks, entries, chosen, spliced)
        else:
            raise Failure("--scratch is needed to splice")
        held, routed = prove(args, chunks, entries, chosen, spliced)
        report(args, routed, held, special, metals, cuts, order, vias, units)
        if not args.check:
            os.replace(spliced, args.output)
    except (Failure, OSError) as failure:
        print(f"splice_def: FAIL {failure}")
        # A failure ahead of the figures leaves a report of that failure alone.
        if not os.path.exists(args.report):
            with open(args.report, "w") as handle:
                handle.write(f"FAIL {failure}\n")
        return 1
    print(f"splice_def: {len(routed)} changed nets in {args.output}, {held} held nets unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
