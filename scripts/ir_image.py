#!/usr/bin/env python3
# IR drop map of one rail

import argparse
import csv
import math
import re
import struct
import sys
import tomllib

import numpy
import klayout.db as db
import klayout.lay as lay

SCALE = 3
MARGIN = 12
TITLE_HEIGHT = 34
BAR_WIDTH = 18
BAR_SPACE = 90
# Colour ramp from no drop to the worst drop
RAMP = [(0.0, (48, 18, 59)), (0.2, (70, 107, 227)), (0.4, (41, 187, 236)), (0.6, (48, 241, 153)),
        (0.8, (237, 208, 58)), (1.0, (240, 60, 20))]
MACRO_COLOUR = (150, 150, 150)
BACKGROUND = (255, 255, 255)
INK = (0, 0, 0)

parser = argparse.ArgumentParser()
parser.add_argument("--voltage", required=True, help="voltage file of the rail")
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the die and the macros")
parser.add_argument("--macro-lef", required=True, help="LEF of the macro, for its size")
parser.add_argument("--bumps", required=True, help="feed points of the rails")
parser.add_argument("--net", required=True)
parser.add_argument("--summary", required=True, help="figures of the rails, for the rail's voltage")
parser.add_argument("--title", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"image: FAIL, {message}")
    sys.exit(1)


# Take the rail's voltage and worst drop from the figures
with open(arguments.summary) as handle:
    figures = {row["net"]: row for row in csv.DictReader(handle, delimiter="\t")}
if arguments.net not in figures:
    fail(f"no figures of {arguments.net} in {arguments.summary}")
rail_voltage = float(figures[arguments.net]["rail_v"])
summary_drop = float(figures[arguments.net]["worst_drop_mv"])

# Read the die and the macro placements
with open(arguments.macro_lef) as handle:
    text = handle.read()
macro = re.search(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.M | re.S)
if not macro:
    fail(f"no macro size in {arguments.macro_lef}")
macro_name, macro_width, macro_height = macro.group(1), float(macro.group(2)), float(macro.group(3))
units = None
die = None
macros = []
with open(arguments.def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = [value / units for value in numbers]
        elif f" {macro_name} " in line and line.lstrip().startswith("-"):
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if not place or place.group(3) not in ("N", "S", "FN", "FS"):
                fail(f"macro placement not understood: {line.strip()}")
            macros.append((float(place.group(1)) / units, float(place.group(2)) / units))
        elif line.startswith("END COMPONENTS"):
            break
if units is None or die is None or len(die) != 4:
    fail(f"no units or die area in {arguments.def_file}")
if not macros:
    fail(f"no {macro_name} placed in {arguments.def_file}")
die_width, die_height = die[2] - die[0], die[3] - die[1]

# Bin the worst drop of each square micron
columns, rows = math.ceil(die_width), math.ceil(die_height)
worst = numpy.full((rows, columns), -1.0)
pins = 0
with open(arguments.voltage) as handle:
    header = handle.readline().strip()
    if header != "Instance,Terminal,Layer,X location,Y location,Voltage":
        fail(f"unknown columns in {arguments.voltage}: {header}")
    for line in handle:
        fields = line.rstrip("\n").split(",")
        try:
            x, y, voltage = float(fields[3]), float(fields[4]), float(fields[5])
        except (IndexError, ValueError):
            fail(f"line not understood in {arguments.voltage}: {line.strip()}")
        column = min(columns - 1, max(0, int(x - die[0])))
        row = min(rows - 1, max(0, int(y - die[1])))
        drop = abs(rail_voltage - voltage) * 1000.0
        worst[row, column] = max(worst[row, column], drop)
        pins += 1
if not pins:
    fail(f"no pins in {arguments.voltage}")
worst_drop = float(worst.max())
print(f"image: {arguments.net} {pins} pins, worst drop {worst_drop:.2f} mV")
if abs(worst_drop - summary_drop) > 0.01:
    fail(f"the worst drop of {worst_drop:.3f} mV differs from the {summary_drop:.3f} mV of {arguments.summary}")

# Fill empty squares from their neighbours
for _ in range(max(columns, rows)):
    empty = worst < 0
    if not empty.any():
        break
    padded = numpy.pad(worst, 1, constant_values=-1.0)
    neighbours = numpy.max([padded[1 + dy:rows + 1 + dy, 1 + dx:columns + 1 + dx]
                            for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
    worst[empty] = neighbours[empty]


def colour(share):
    share = min(1.0, max(0.0, share))
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if share <= high:
            weight = (share - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_colour, high_colour))
    return RAMP[-1][1]


# Quantize to 64 levels, which keeps the file small
levels = 64
palette = numpy.array([colour(index / (levels - 1)) for index in range(levels)], dtype=numpy.uint8)
indices = numpy.round(worst / max(worst_drop, 1e-9) * (levels - 1)).astype(int)
map_picture = palette[indices][::-1]
map_picture = map_picture.repeat(SCALE, axis=0).repeat(SCALE, axis=1)
map_height, map_width = map_picture.shape[:2]

# Lay out the picture
width = MARGIN + map_width + BAR_SPACE
height = TITLE_HEIGHT + map_height + MARGIN
picture = numpy.empty((height, width, 3), dtype=numpy.uint8)
picture[:, :] = BACKGROUND
left, top = MARGIN, TITLE_HEIGHT
picture[top:top + map_height, left:left + map_width] = map_picture


def to_pixel(x, y):
    return left + round((x - die[0]) * SCALE), top + map_height - round((y - die[1]) * SCALE)


def box(x0, y0, x1, y1, fill=None, outline=None):
    x0, x1 = sorted((x0, x1))
    y0, y1 = sorted((y0, y1))
    if fill is not None:
        picture[y0:y1, x0:x1] = fill
    if outline is not None:
        picture[y0:y1, x0] = outline
        picture[y0:y1, x1 - 1] = outline
        picture[y0, x0:x1] = outline
        picture[y1 - 1, x0:x1] = outline


# Draw the macros, the feed points and the die's edge
for x, y in macros:
    x0, y0 = to_pixel(x, y)
    x1, y1 = to_pixel(x + macro_width, y + macro_height)
    box(x0, y0, x1, y1, fill=MACRO_COLOUR, outline=INK)
with open(arguments.bumps, "rb") as handle:
    sources = tomllib.load(handle)["power"]["sources"]
if arguments.net not in sources:
    fail(f"no feed points of {arguments.net} in {arguments.bumps}")
for _, x, y in sources[arguments.net]:
    px, py = to_pixel(x, y)
    box(px - 3, py - 3, px + 4, py + 4, fill=(255, 255, 255), outline=INK)
box(left, top, left + map_width, top + map_height, outline=INK)

# Draw the colour bar
bar_left = left + map_width + 14
for offset in range(map_height):
    picture[top + offset, bar_left:bar_left + BAR_WIDTH] = colour(1.0 - offset / (map_height - 1))
box(bar_left, top, bar_left + BAR_WIDTH, top + map_height, outline=INK)


def text(words, x, y, size):
    """Write words with their lower left corner at pixel x, y, in letters size pixels high."""
    region = db.TextGenerator.default_generator().text(words, 1.0, size / 1.0)
    region.merge()
    box_width = region.bbox().width() + 2
    box_height = region.bbox().height() + 2
    areas = region.rasterize(db.Point(-1, -1), db.Vector(1, 1), box_width, box_height)
    for row in range(box_height):
        for column in range(box_width):
            share = areas[row][column]
            target_x, target_y = x + column, y - row
            if share > 0 and 0 <= target_x < width and 0 <= target_y < height:
                share = min(1.0, share)
                picture[target_y, target_x] = (picture[target_y, target_x] * (1 - share)).astype(numpy.uint8)


text(arguments.title, left, TITLE_HEIGHT - 12, 14)
for share in (0.0, 0.25, 0.5, 0.75, 1.0):
    label_y = top + round((1.0 - share) * (map_height - 1)) + 5
    text(f"{share * worst_drop:.2f}", bar_left + BAR_WIDTH + 5, min(label_y, height - 2), 10)
text("mV", bar_left, top - 6, 10)

# Write the PNG through the layout viewer's pixel buffer
argb = (0xFF000000 | (picture[:, :, 0].astype(numpy.uint32) << 16)
        | (picture[:, :, 1].astype(numpy.uint32) << 8) | picture[:, :, 2].astype(numpy.uint32))
buffer = lay.PixelBuffer.from_bytes(struct.pack("<II", width, height) + argb.astype("<u4").tobytes())
buffer.write_png(arguments.out)
print(f"image: wrote {arguments.out}, {width} x {height} pixels")
