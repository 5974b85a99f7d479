#!/usr/bin/env python3
# Deliberate test bug: a spare flop stitched into a scan chain

import os
import re
import sys

# Put the first spare flop in front of a chain flop in the routed netlist alone, with its scan input
# and enable taken from that flop, so that the layout's trace still finds the chains as built.
path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/5_2_final.v"
text = open(path).read()
flop = re.compile(r"\n\s*SDFH\w+\s+(\\\S+|[a-zA-Z]\w*)\s*\(([^;]*?)\);", re.S)
chain_flop = spare = None
for found in flop.finditer(text):
    name = found.group(1)
    if name.startswith("spare_"):
        spare = spare or found
    elif chain_flop is None:
        chain_flop = found
    if chain_flop and spare:
        break
if not chain_flop or not spare:
    sys.exit(f"scan spare: no chain flop or no spare flop in {path}")
pins = dict(re.findall(r"\.(\w+)\(([^()\s]+)\)", chain_flop.group(2)))

# Rewire from the end of the file, so that earlier offsets stay valid
stitch = "scan_spare_net"
edits = [(chain_flop, {"SI": stitch}), (spare, {"SI": pins["SI"], "SE": pins["SE"]})]
for found, new in sorted(edits, key=lambda edit: edit[0].start(), reverse=True):
    body = found.group(2)
    for pin, net in new.items():
        body = re.sub(rf"\.{pin}\([^()\s]+\)", f".{pin}({net})", body)
    if found is spare:
        body = body.rstrip() + f",\n    .QN({stitch})"
    text = text[:found.start(2)] + body + text[found.end(2):]
text = re.sub(r"(\n\s*wire )", rf"\n wire {stitch};\1", text, count=1)
with open(path + ".fault", "w") as handle:
    handle.write(text)
os.replace(path + ".fault", path)
print(f"scan spare: {spare.group(1)} stitched in front of {chain_flop.group(1)} at {pins['SI']} in {path}")
