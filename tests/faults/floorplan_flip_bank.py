#!/usr/bin/env python3
# Deliberate test bug: a bank turned round

import os
import re
import sys

# Turn the first bank of node 1 by 180 degrees in the placed DEF
path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/2_2_scan_stitch.def"
text = open(path).read()
bank = re.compile(r"(- u_node1\.u_bank0\.\S+ fakeram_256x64 \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(\w+)")
found = bank.search(text)
if not found:
    sys.exit(f"flip bank: no bank u_node1.u_bank0 in {path}")
turned = "S" if found.group(2) != "S" else "N"
text = text[:found.start(2)] + turned + text[found.end(2):]
# Replace the file rather than write into it, so that a build copied as links keeps its original.
with open(path + ".fault", "w") as handle:
    handle.write(text)
os.replace(path + ".fault", path)
print(f"flip bank: u_node1.u_bank0 turned from {found.group(2)} to {turned} in {path}")
