# ---------------------------------------------------------------------------
# picture.py  Placement density picture of a DEF
# ---------------------------------------------------------------------------

import argparse
import re
import struct
import zlib

import numpy

from def_wires import net_records, wire_paths
from power_table import CLOCK_TAP

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--out", required=True)
parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                    help="part of the die to draw, in um")
parser.add_argument("--used", help="cells of a change, one name first on each line")
parser.add_argument("--nets", help="nets of a change, whose wiring is drawn")
options = parser.parse_args()

def names_in(path):
    if not path:
        return set()
    with open(path) as handle:
        return {line.split()[0].replace("\\", "") for line in handle if line.strip()}

used = names_in(options.used)
changed_nets = names_in(options.nets)

# Cell sizes from the LEF abstracts
sizes = {}
block_masters = set()
for path in options.lef:
    master = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = words[1]
        elif words[0] == "CLASS" and master and words[1] == "BLOCK":
            block_masters.add(master)
        elif words[0] == "SIZE" and master:
            sizes[master] = (float(words[1]), float(words[3]))

# Placed instances from the DEF
units = 1000.0
die = None
instances = []
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
in_components = False
for line in open(options.def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    elif line.startswith("DIEAREA"):
        numbers = [float(value) for value in re.findall(r"-?\d+", line)]
        die = [value / units for value in numbers[:4]]
    elif line.startswith("COMPONENTS"):
        in_components = True
    elif line.startswith("END COMPONENTS"):
        break
    elif in_components:
        match = component.match(line)
        if match:
            name, master, x, y, orientation = match.groups()
            instances.append((name, master, float(x) / units, float(y) / units, orientation))

# Wiring of the changed nets, as segments in um
segments = []
if changed_nets:
    with open(options.def_file) as handle:
        text = handle.read()
    for name, record in net_records(text, options.def_file).items():
        if name not in changed_nets:
            continue
        for layer, points, rest in wire_paths(record):
            points = [(x / units, y / units) for x, y in points]
            segments.extend(zip(points, points[1:]))

# Each pixel counts the share of its area that logic cells cover. Fillers are
# left out, macros, clock buffers, hold buffers and spare cells get colours of
# their own. A spare row is drawn three pixels high, so that every group shows.
x0, y0, x1, y1 = options.window if options.window else die
scale = options.width / (x1 - x0)
height = int(round((y1 - y0) * scale))
logic = numpy.zeros((height, options.width))
kind = numpy.zeros((height, options.width), dtype=numpy.uint8)
used_boxes = []

def pixel_span(low, high, limit):
    return max(0, int(low * scale)), max(0, min(limit, int(numpy.ceil(high * scale))))

for name, master, x, y, orientation in instances:
    if master.startswith("FILLER") or master not in sizes:
        continue
    width, cell_height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, cell_height = cell_height, width
    column0, column1 = pixel_span(x - x0, x - x0 + width, options.width)
    row0, row1 = pixel_span(y1 - y - cell_height, y1 - y, height)
    if master in block_masters:
        kind[row0:row1, column0:column1] = 1
    elif name in used:
        used_boxes.append((row0, row1, column0, column1))
    elif name.startswith("spare_"):
        middle = (row0 + row1) // 2
        kind[max(0, middle - 1):min(height, middle + 2), column0:column1] = 4
    elif name.startswith("clkbuf") or CLOCK_TAP.search(name):
        kind[row0:row1, column0:column1] = 2
    else:
        logic[row0:row1, column0:column1] += width * cell_height * scale * scale / max(1, (row1 - row0) * (column1 - column0))
        if name.startswith("hold"):
            kind[row0:row1, column0:column1] = numpy.maximum(kind[row0:row1, column0:column1], 3)

# White for an empty row, deep blue for a full one
density = numpy.clip(logic, 0.0, 1.0)[..., None]
empty = numpy.array([255.0, 255.0, 255.0])
full = numpy.array([20.0, 60.0, 140.0])
image = (empty + (full - empty) * density).astype(numpy.uint8)
image[kind == 3] = (230, 150, 40)
image[kind == 1] = (150, 150, 150)
image[kind == 2] = (210, 30, 30)
image[kind == 4] = (20, 160, 60)
# Changed wiring in black, one pixel wide, under the used cells drawn two
# pixels larger all round
for (ax, ay), (bx, by) in segments:
    steps = int(max(abs(bx - ax), abs(by - ay)) * scale) + 1
    for step in range(steps + 1):
        column = int((ax + (bx - ax) * step / steps - x0) * scale)
        row = int((y1 - (ay + (by - ay) * step / steps)) * scale)
        if 0 <= row < height and 0 <= column < options.width:
            image[row, column] = (0, 0, 0)
for row0, row1, column0, column1 in used_boxes:
    image[max(0, row0 - 2):row1 + 2, max(0, column0 - 2):column1 + 2] = (200, 0, 200)

def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
with open(options.out, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", options.width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    picture.write(chunk(b"IEND", b""))
print(f"picture: {options.out}, {options.width} x {height} px, {len(instances)} instances")
