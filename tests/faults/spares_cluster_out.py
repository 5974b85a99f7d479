#!/usr/bin/env python3
# Deliberate test bug: a spare cluster left out of the routed layout

import os
import re
import sys

CLUSTER = "spare_c17"

layout = sys.argv[1] if len(sys.argv) > 1 else "build/flow/5_2_final"


def replace(path, text):
    # Replace the file rather than write into it, so that a build copied as links keeps its original.
    with open(path + ".fault", "w") as handle:
        handle.write(text)
    os.replace(path + ".fault", path)


# Drop the cluster's components, its tie net and its clock pins from the DEF
text = open(layout + ".def").read()
cell = re.compile(rf"^\s*- {CLUSTER}_\w+ \w+ [^;]*;\n", re.M)
removed = len(cell.findall(text))
if not removed:
    sys.exit(f"cluster out: no {CLUSTER} cells in {layout}.def")
text = cell.sub("", text)
text = re.sub(r"^COMPONENTS (\d+) ;", lambda found: f"COMPONENTS {int(found.group(1)) - removed} ;", text, flags=re.M)
text = re.sub(rf"^\s*- {CLUSTER}_low [^;]*;\n", "", text, flags=re.M)
text = re.sub(r"^NETS (\d+) ;", lambda found: f"NETS {int(found.group(1)) - 1} ;", text, flags=re.M)
text = re.sub(rf" \( {CLUSTER}_\w+ \w+ \)", "", text)
replace(layout + ".def", text)

# Drop the same cells and tie net from the netlist
text = open(layout + ".v").read()
text, cells = re.subn(rf"\n\s*\w+\s+{CLUSTER}_\w+\s*\([^;]*\);", "", text)
text = re.sub(rf"\n\s*wire {CLUSTER}_low;", "", text)
replace(layout + ".v", text)
print(f"cluster out: {removed} cells of {CLUSTER} removed from {layout}.def and {cells} from {layout}.v")
