#!/usr/bin/env python3
# Deliberate test bug: four banks more at the start

import os
import re
import sys

# Add four unplaced banks to the floorplan's DEF, which raises its starting utilization by about nine points.
path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/1_1_floorplan.def"
text = open(path).read()
header = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
if not header:
    sys.exit(f"extra banks: no COMPONENTS section in {path}")
extra = "".join(f"- fault_bank_{index} fakeram_256x64 ;\n" for index in range(4))
count = int(header.group(1)) + 4
text = text[:header.start()] + f"COMPONENTS {count} ;\n" + extra + text[header.end():]
# Replace the file rather than write into it, so that a build copied as links keeps its original.
with open(path + ".fault", "w") as handle:
    handle.write(text)
os.replace(path + ".fault", path)
print(f"extra banks: 4 banks added to {path}, {count} components")
