#!/usr/bin/env python3
# Deliberate test bug: the spare flop of u_egress, with its tie, moved out of the unit's reach
# The pair is mirrored about the die's vertical centre line, which puts it about 100 um from the
# unit's free-running registers on the west half.

import os
import re
import sys

UNIT = "u_egress"

layout = sys.argv[1] if len(sys.argv) > 1 else "build/flow/5_2_final"


def replace(path, text):
    # Replace the file rather than write into it, so that a build copied as links keeps its original.
    with open(path + ".fault", "w") as handle:
        handle.write(text)
    os.replace(path + ".fault", path)


# Mirror both cells along their row about the middle of the die
text = open(layout + ".def").read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
middle = (int(die.group(1)) + int(die.group(3))) // 2
cell = re.compile(rf"^(\s*- spare_f_{UNIT}_(?:sdf|tie) \w+ \+ FIXED \( )(\d+) (\d+)( \) \w+ ;)", re.M)
found = cell.findall(text)
if len(found) != 2:
    sys.exit(f"unit far: {len(found)} fixed spare cells of {UNIT} in {layout}.def, expected 2")
step = 2 * (middle - int(found[0][1]))


def shift(match):
    return f"{match.group(1)}{int(match.group(2)) + step} {match.group(3)}{match.group(4)}"


text = cell.sub(shift, text)
replace(layout + ".def", text)
print(f"unit far: spare_f_{UNIT}_sdf and its tie moved {step / units:+.1f} um in {layout}.def")
