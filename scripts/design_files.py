#!/usr/bin/env python3
"""RTL file list from design.json"""

import json
import sys

with open("design.json") as handle:
    design = json.load(handle)
key = sys.argv[1]
if key not in ("files", "inc"):
    sys.exit(f"design files: unknown key {key}")
print(" ".join(design.get(key) or []))
