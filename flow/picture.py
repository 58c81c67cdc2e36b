# ---------------------------------------------------------------------------
# picture.py  Placement density picture of a DEF
# ---------------------------------------------------------------------------

import argparse
import re
import struct
import zlib

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--out", required=True)
options = parser.parse_args()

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

# Each pixel counts the share of its area that logic cells cover. Fillers are
# left out, macros, clock buffers, hold buffers and spare cells get colours of
# their own. A spare row is drawn three pixels high, so that every group shows.
x0, y0, x1, y1 = die
scale = options.width / (x1 - x0)
height = int(round((y1 - y0) * scale))
logic = numpy.zeros((height, options.width))
kind = numpy.zeros((height, options.width), dtype=numpy.uint8)

def pixel_span(low, high, limit):
    return max(0, int(low * scale)), min(limit, int(numpy.ceil(high * scale)))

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
    elif name.startswith("spare_"):
        middle = (row0 + row1) // 2
        kind[max(0, middle - 1):min(height, middle + 2), column0:column1] = 4
    elif name.startswith("clkbuf") or name.endswith("_clock_tap"):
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

def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
with open(options.out, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", options.width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    picture.write(chunk(b"IEND", b""))
print(f"picture: {options.out}, {options.width} x {height} px, {len(instances)} instances")
