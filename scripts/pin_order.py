#!/usr/bin/env python3
# Pin order of cep_top from the routed DEF

import argparse
import csv
import re
import sys

# Edges clockwise from the north-west corner, each walked in that sense
SIDES = ("north", "east", "south", "west")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
parser.add_argument("--out", required=True, help="CSV file to write")
arguments = parser.parse_args()


def fail(message):
    print(f"pins: FAIL, {message}")
    sys.exit(1)


# Read the die and the pins section
units = None
die = None
pins = []
current = None
in_pins = False
with open(arguments.def_file) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[0] == "DIEAREA":
            die = [float(value) for value in re.findall(r"-?\d+", line)]
        elif words[0] == "PINS":
            in_pins = True
            expected = int(words[1])
        elif words[:2] == ["END", "PINS"]:
            break
        elif in_pins and words[0] == "-":
            current = {"name": words[1], "shapes": [], "direction": None, "use": None, "place": None}
            pins.append(current)
            for key in ("DIRECTION", "USE"):
                if key in words:
                    current[key.lower()] = words[words.index(key) + 1]
        elif in_pins and current is not None:
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if layer:
                current["shapes"].append((layer.group(1), *[int(layer.group(index)) for index in range(2, 6)]))
            elif place:
                current["place"] = (int(place.group(1)), int(place.group(2)), place.group(3))
            elif not re.match(r"^\s*\+ (PORT|SPECIAL|DIRECTION|USE|NET)\b", line):
                fail(f"pin line not understood: {line.strip()}")
            for key in ("DIRECTION", "USE"):
                if key in words:
                    current[key.lower()] = words[words.index(key) + 1]
if units is None or die is None or len(die) != 4:
    fail(f"no units or die area in {arguments.def_file}")
if not pins or len(pins) != expected:
    fail(f"{len(pins)} pins read, the DEF declares {expected if pins else 'none'}")

# Place each signal pin on its edge
rows = []
supplies = []
for pin in pins:
    if pin["use"] in ("POWER", "GROUND"):
        supplies.append(pin["name"])
        continue
    if pin["place"] is None or len(pin["shapes"]) != 1:
        fail(f"{pin['name']} has {len(pin['shapes'])} shapes or no place")
    x, y, orientation = pin["place"]
    if orientation != "N":
        fail(f"{pin['name']} has orientation {orientation}")
    layer, x0, y0, x1, y1 = pin["shapes"][0]
    left, bottom, right, top = x + x0, y + y0, x + x1, y + y1
    touching = [side for side, touches in zip(SIDES, (top >= die[3], right >= die[2], bottom <= die[1], left <= die[0]))
                if touches]
    if len(touching) != 1:
        fail(f"{pin['name']} touches {len(touching)} edges of the die")
    rows.append({"name": pin["name"], "direction": pin["direction"].lower(), "side": touching[0], "layer": layer,
                 "x_um": (left + right) / 2 / units, "y_um": (bottom + top) / 2 / units})

# Walk each edge clockwise
walk = {"north": lambda row: row["x_um"], "east": lambda row: -row["y_um"],
        "south": lambda row: -row["x_um"], "west": lambda row: row["y_um"]}
rows.sort(key=lambda row: (SIDES.index(row["side"]), walk[row["side"]](row)))
with open(arguments.out, "w", newline="") as handle:
    writer = csv.writer(handle, lineterminator="\n")
    writer.writerow(["name", "direction", "side", "layer", "x_um", "y_um"])
    for row in rows:
        writer.writerow([row["name"], row["direction"], row["side"], row["layer"], f"{row['x_um']:.3f}", f"{row['y_um']:.3f}"])
counts = {side: sum(row["side"] == side for row in rows) for side in SIDES}
print(f"pins: wrote {arguments.out}, {len(rows)} signal pins ({', '.join(f'{side} {count}' for side, count in counts.items())}), "
      f"supplies {', '.join(supplies)} left out")
