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
