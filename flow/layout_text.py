# ---------------------------------------------------------------------------
# layout_text.py  Settings and LEF figures read as text
# ---------------------------------------------------------------------------

import glob
import os
import re


# Plain 'set name value' lines of Tcl settings files, braces joined; a later
# file (a derivative's own settings) replaces what it sets again.
def read_settings(paths):
    settings = {}
    for path in paths:
        for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", open(path).read(), re.M):
            value = match.group(2)
            settings[match.group(1)] = value[1:-1].split() if value.startswith("{") else value
    return settings


# Size and class of each macro of some LEF files (or of every *.lef in a
# folder), and the first rectangle of each of its pins, by (macro, pin)
def read_lef(paths):
    if isinstance(paths, str):
        paths = sorted(glob.glob(os.path.join(paths, "*.lef")))
    sizes, classes, pins = {}, {}, {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS":
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "RECT" and (macro, pin) not in pins:
                pins[(macro, pin)] = tuple(float(word) for word in words[1:5])
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, classes, pins


# Signal pins of a pin file such as flow/pins.txt: its units a micron (None
# where it gives none) and each pin as [name, layer, x0, y0, x1, y1]
def read_pin_file(path):
    units, pins = None, []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "units":
            units = int(words[1])
            continue
        if len(words) != 6:
            raise ValueError("%s: line not understood: %s" % (path, line.strip()))
        pins.append([words[0], words[1]] + [int(value) for value in words[2:]])
    return units, pins


# The die edge of a pin of such a file, by its box: bottom, top (where the
# box reaches the highest top of all), left, or none
def pin_edge(pin, top):
    x0, y0, x1, y1 = pin[2:6]
    return "bottom" if y0 == 0 else "top" if y1 == top else "left" if x0 == 0 else "none"
