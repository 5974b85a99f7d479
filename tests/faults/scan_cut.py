#!/usr/bin/env python3
# Deliberate test bug: a cut scan chain

import os
import re
import sys

# Tie one scan flop's scan input low in the routed netlist alone, so that the layout's trace still
# finds every chain whole and only the shift can show the cut.
path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/5_2_final.v"
text = open(path).read()
flop = re.compile(r"(\n\s*SDFH\w+\s+(\S+)\s*\([^;]*?\.SI\()([^()\s]+)(\))", re.S)
found = flop.search(text)
if not found:
    sys.exit(f"scan cut: no scan flop in {path}")
text = text[:found.start(3)] + "1'b0" + text[found.end(3):]
# Replace the file rather than write into it, so that a build copied as links keeps its original.
with open(path + ".fault", "w") as handle:
    handle.write(text)
os.replace(path + ".fault", path)
print(f"scan cut: {found.group(2)} takes 1'b0 in place of {found.group(3)} at its scan input in {path}")
