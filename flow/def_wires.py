# ---------------------------------------------------------------------------
# def_wires.py  Regular nets and their wire paths in a DEF
# ---------------------------------------------------------------------------

import re

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


# Record of each net in the NETS section, by unescaped name
def net_records(text, path):
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise SystemExit(f"{path} has no NETS section")
    records = {}
    for record in text[start:end].split(";")[1:]:
        match = re.match(r"\s*- (\S+)", record)
        if match:
            records[match.group(1).replace("\\", "")] = record
    return records


# Layer, points in DEF units (a * repeats the last value) and the rest of
# the text of each routed path of a net's record
def wire_paths(record):
    for path in re.split(r"\+ ROUTED|\bNEW\b", record)[1:]:
        words = path.split()
        if not words:
            continue
        rest = " ".join(words[1:])
        points = []
        x = y = None
        for match in POINT.finditer(rest):
            x = x if match.group(1) == "*" else int(match.group(1))
            y = y if match.group(2) == "*" else int(match.group(2))
            points.append((x, y))
        yield words[0], points, rest
