#!/usr/bin/env python3
"""RTL file list, include folders, defines or revision from a design file

design_files.py files|inc|defines|revision [DESIGN]: the RTL files, the include folders, the defines as
NAME=VALUE words, or the revision (the define CEP_REVISION, 0x05 where the file gives none) in hex.
"""

import json
import re
import sys

DEFAULT_REVISION = 0x05

design_file = sys.argv[2] if len(sys.argv) > 2 else "design.json"
with open(design_file) as handle:
    design = json.load(handle)
key = sys.argv[1] if len(sys.argv) > 1 else ""
defines = design.get("defines") or {}
if key in ("files", "inc"):
    print(" ".join(design.get(key) or []))
elif key == "defines":
    print(" ".join(f"{name}={value}" for name, value in defines.items()))
elif key == "revision":
    value = defines.get("CEP_REVISION")
    if value is None:
        revision = DEFAULT_REVISION
    else:
        found = re.fullmatch(r"8'h([0-9a-fA-F]{1,2})", str(value))
        if not found:
            sys.exit(f"design files: CEP_REVISION of {design_file} is {value!r}, not 8'hNN")
        revision = int(found.group(1), 16)
    print(f"0x{revision:02x}")
else:
    sys.exit(f"design files: unknown key {key}")
