#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# lef_pins.py  Pins of a LEF abstract against a reference
# ---------------------------------------------------------------------------

import argparse
import os
import sys
from decimal import Decimal, InvalidOperation

NAME = "lef_pins"


class ReadError(Exception):
    pass


def fail(name, line, text):
    raise ReadError(f"{name}:{line}: {text}")


def number(name, line, word):
    try:
        return Decimal(word)
    except InvalidOperation:
        fail(name, line, f"'{word}' is not a number")


# ---------------------------------------------------------------------------
# LEF abstract
# ---------------------------------------------------------------------------

# Statements that are read and not compared
MACRO_IGNORED = ("CLASS", "FOREIGN", "SYMMETRY", "SITE")


def read_lef(path):
    name = os.path.basename(path)
    macro, size, pins = None, None, {}
    state, pin, layer, line = "top", None, None, 0
    with open(path) as lef:
        for line, text in enumerate(lef, 1):
            words = text.split("#", 1)[0].split()
            if not words:
                continue
            if words.count(";") > 1 or (";" in words and words[-1] != ";"):
                fail(name, line, "more than one statement on the line")
            words = [word for word in words if word != ";"]
            keyword = words[0]

            if state == "top":
                if keyword == "MACRO" and len(words) == 2 and macro is None:
                    macro, state = words[1], "macro"
                elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE"):
                    continue
                elif keyword == "END" and words[1:] in (["UNITS"], ["LIBRARY"]):
                    continue
                else:
                    fail(name, line, f"unexpected '{' '.join(words)}'")

            elif state == "macro":
                if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                    size = (number(name, line, words[1]), number(name, line, words[3]))
                elif keyword in MACRO_IGNORED:
                    continue
                elif keyword == "PIN" and len(words) == 2:
                    if words[1] in pins:
                        fail(name, line, f"pin {words[1]} given twice")
                    pin = {"direction": None, "use": None, "shapes": []}
                    pins[words[1]] = pin
                    pin_name, state = words[1], "pin"
                elif keyword == "OBS" and len(words) == 1:
                    state = "obs"
                elif keyword == "END" and words[1:] == [macro]:
                    state = "done"
                else:
                    fail(name, line, f"unexpected '{' '.join(words)}' in MACRO {macro}")

            elif state == "pin":
                if keyword in ("DIRECTION", "USE") and len(words) == 2:
                    pin[keyword.lower()] = words[1]
                elif keyword == "PORT" and len(words) == 1:
                    state, layer = "port", None
                elif keyword == "END" and words[1:] == [pin_name]:
                    state = "macro"
                else:
                    fail(name, line, f"unexpected '{' '.join(words)}' in PIN {pin_name}")

            elif state in ("port", "obs"):
                if keyword == "LAYER" and len(words) == 2:
                    layer = words[1]
                elif keyword == "RECT" and len(words) == 5 and layer:
                    box = tuple(number(name, line, word) for word in words[1:])
                    if state == "port":
                        pin["shapes"].append((layer,) + box)
                elif keyword == "END" and len(words) == 1:
                    state = "pin" if state == "port" else "macro"
                else:
                    fail(name, line, f"unexpected '{' '.join(words)}' in {state.upper()}")

            elif not (keyword == "END" and words[1:] == ["LIBRARY"]):
                fail(name, line, f"unexpected '{' '.join(words)}' after MACRO {macro}")

    if state != "done":
        fail(name, line, f"file ends inside {state.upper()}" if macro else "no MACRO")
    if size is None:
        fail(name, 0, f"MACRO {macro} has no SIZE")
    if not pins:
        fail(name, 0, f"MACRO {macro} has no pins")
    for pin_name, pin in pins.items():
        if pin["direction"] is None or pin["use"] is None:
            fail(name, 0, f"pin {pin_name} has no DIRECTION or USE")
        pin["shapes"].sort()
    return macro, size, pins


# ---------------------------------------------------------------------------
# Reference listing
# ---------------------------------------------------------------------------

def text_of(value):
    return format(value.normalize(), "f") if value else "0"


def write_reference(path, lef_path, grade, macro, size, pins, made_by=None):
    rows = []
    for pin_name in sorted(pins):
        pin = pins[pin_name]
        for layer, *box in pin["shapes"] or [("-",)]:
            rows.append(["pin", pin_name, pin["direction"], pin["use"], layer] + [text_of(value) for value in box])
    widths = [max(len(row[column]) for row in rows if column < len(row)) for column in range(9)]
    with open(path, "w") as listing:
        listing.write(f"# Generated by checks/lef_pins.py --write from {os.path.basename(lef_path)}, "
                      f"the LEF view of grade {grade} ({made_by or f'make views GRADE={grade}'}). Do not edit.\n")
        listing.write(f"macro {macro} size {text_of(size[0])} {text_of(size[1])}\n")
        for row in rows:
            fields = [field.ljust(widths[column]) if column < 5 else field.rjust(widths[column])
                      for column, field in enumerate(row)]
            listing.write(" ".join(fields).rstrip() + "\n")


def read_reference(path):
    name = os.path.basename(path)
    macro, size, pins, title = None, None, {}, None
    with open(path) as listing:
        for line, text in enumerate(listing, 1):
            words = text.split()
            if line == 1:
                if not text.startswith("# Generated by checks/lef_pins.py"):
                    fail(name, line, "not a listing written by lef_pins.py --write")
                title = text[2:].strip()
                continue
            if not words:
                continue
            if words[0] == "macro" and len(words) == 5 and words[2] == "size" and macro is None:
                macro = words[1]
                size = (number(name, line, words[3]), number(name, line, words[4]))
            elif words[0] == "pin" and len(words) in (5, 9):
                pin = pins.setdefault(words[1], {"direction": words[2], "use": words[3], "shapes": []})
                if (pin["direction"], pin["use"]) != (words[2], words[3]):
                    fail(name, line, f"pin {words[1]} is listed with two directions or uses")
                if len(words) == 9:
                    pin["shapes"].append((words[4],) + tuple(number(name, line, word) for word in words[5:]))
                elif words[4] != "-":
                    fail(name, line, f"cannot read '{text.strip()}'")
            else:
                fail(name, line, f"cannot read '{text.strip()}'")
    if macro is None or not pins:
        fail(name, 0, "no macro line or no pins")
    for pin in pins.values():
        pin["shapes"].sort()
    return title, macro, size, pins


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

def shape_text(shapes):
    return ", ".join(f"{layer} {' '.join(text_of(value) for value in box)}" for layer, *box in shapes) or "none"


def shape_change(found, expected):
    """One move common to every shape, or the shapes of both sides."""
    moves = set()
    if len(found) == len(expected):
        for (layer, *box), (reference_layer, *reference_box) in zip(found, expected):
            dx, dy = box[0] - reference_box[0], box[1] - reference_box[1]
            if layer != reference_layer or box[2] - reference_box[2] != dx or box[3] - reference_box[3] != dy:
                break
            moves.add((dx, dy))
        else:
            if len(moves) == 1:
                dx, dy = moves.pop()
                return "moved by " + " and ".join(f"{text_of(delta)} um in {axis}"
                                                  for delta, axis in ((dx, "x"), (dy, "y")) if delta)
    return f"shapes {shape_text(found)}, reference {shape_text(expected)}"


def compare(macro, size, pins, reference_macro, reference_size, reference_pins):
    differences = []
    if macro != reference_macro:
        differences.append(f"macro {macro}, reference {reference_macro}")
    if size != reference_size:
        differences.append(f"size {text_of(size[0])} x {text_of(size[1])} um, "
                           f"reference {text_of(reference_size[0])} x {text_of(reference_size[1])} um")
    for pin_name in sorted(set(pins) | set(reference_pins)):
        pin, expected = pins.get(pin_name), reference_pins.get(pin_name)
        if pin is None:
            differences.append(f"pin {pin_name}: missing from the LEF")
            continue
        if expected is None:
            differences.append(f"pin {pin_name}: not in the reference")
            continue
        for field in ("direction", "use"):
            if pin[field] != expected[field]:
                differences.append(f"pin {pin_name}: {field} {pin[field]}, reference {expected[field]}")
        if pin["shapes"] != expected["shapes"]:
            differences.append(f"pin {pin_name}: {shape_change(pin['shapes'], expected['shapes'])}")
    return differences


def check(arguments):
    lines = [f"LEF       {arguments.lef}", f"reference {arguments.reference}"]
    try:
        title, reference_macro, reference_size, reference_pins = read_reference(arguments.reference)
        macro, size, pins = read_lef(arguments.lef)
        lines.append(f"  {title}")
        lines.append(f"macro {macro}, size {text_of(size[0])} x {text_of(size[1])} um")
        shapes = sum(len(pin["shapes"]) for pin in pins.values())
        lines.append(f"{len(pins)} pins with {shapes} shapes, reference {len(reference_pins)} pins with "
                     f"{sum(len(pin['shapes']) for pin in reference_pins.values())} shapes")
        differences = compare(macro, size, pins, reference_macro, reference_size, reference_pins)
        lines += [f"difference: {text}" for text in differences]
        if differences:
            lines.append(f"FAIL {NAME}: differences from the reference: {len(differences)}, first {differences[0]}")
        else:
            lines.append(f"PASS {NAME}")
    except (ReadError, OSError, ValueError) as error:
        lines.append(f"FAIL {NAME}: could not run: {error}")
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "report.txt"), "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if lines[-1] == f"PASS {NAME}" else 1


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of a LEF abstract with a reference listing.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--reference", help="listing to compare with")
    parser.add_argument("--out", help="folder of report.txt")
    parser.add_argument("--write", metavar="LISTING", help="write the LEF's listing instead")
    parser.add_argument("--grade", help="speed grade of the LEF, for the listing's first line")
    parser.add_argument("--made-by", help="command that made the LEF, for the listing's first line")
    arguments = parser.parse_args()

    if arguments.write:
        if not arguments.grade:
            parser.error("--write needs --grade")
        macro, size, pins = read_lef(arguments.lef)
        write_reference(arguments.write, arguments.lef, arguments.grade, macro, size, pins, arguments.made_by)
        print(f"{arguments.write}: {len(pins)} pins of {macro}")
        return 0
    if not (arguments.reference and arguments.out):
        parser.error("--reference and --out are needed unless --write is given")
    return check(arguments)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ReadError, OSError, ValueError) as error:
        print(f"lef_pins: {error}", file=sys.stderr)
        sys.exit(1)
