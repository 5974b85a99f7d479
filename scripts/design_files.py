#!/usr/bin/env python3
"""RTL file list from a design file"""

import json
import sys

design_file = sys.argv[2] if len(sys.argv) > 2 else "design.json"
with open(design_file) as handle:
    design = json.load(handle)
key = sys.argv[1]
if key not in ("files", "inc"):
    sys.exit(f"design files: unknown key {key}")
print(" ".join(design.get(key) or []))
