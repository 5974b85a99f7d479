#!/usr/bin/env python3
# Deliberate test bug: the stall flag's spare flop off its chain

import os
import re
import subprocess
import sys

FLAG = "spare_c36_sdf"
BEFORE = "u_cfg.enable_seen$_DFF_P_"
AFTER = "u_cfg.engine_busy$_DFF_P_"
TIE = "spare_c36_tie"

layout = sys.argv[1] if len(sys.argv) > 1 else "build/metal/stalled/5_2_final"


def instance(text, name):
    """Match of one instance of the netlist, with its pin list as group 1."""
    written = re.escape("\\" + name + " " if re.search(r"[^\w]", name) else name)
    found = re.search(rf"\n\s*\w+\s+{written}\s*\((.*?)\);", text, re.S)
    if not found:
        sys.exit(f"stalled off chain: no {name} in {layout}.v")
    return found


def pin_net(found, pin):
    net = re.search(rf"\.{pin}\(([^()\s]+)\)", found.group(1))
    if not net:
        sys.exit(f"stalled off chain: no pin {pin} in {found.group(0).split('(')[0].strip()}")
    return net.group(1)


# Give engine_busy enable_seen's output again, and the flag's scan input its cluster's tie
text = open(layout + ".v").read()
before_out = pin_net(instance(text, BEFORE), "QN")
tie_out = pin_net(instance(text, TIE), "L")
flag_out = pin_net(instance(text, FLAG), "QN")
if pin_net(instance(text, AFTER), "SI") != flag_out:
    sys.exit(f"stalled off chain: {AFTER} does not follow {FLAG} in {layout}.v")
for name, net in ((AFTER, before_out), (FLAG, tie_out)):
    found = instance(text, name)
    body = re.sub(r"\.SI\([^()\s]+\)", f".SI({net})", found.group(1))
    text = text[:found.start(1)] + body + text[found.end(1):]

# Replace the file rather than write into it, so that a build copied as links keeps its original.
with open(layout + ".v.fault", "w") as handle:
    handle.write(text)
os.replace(layout + ".v.fault", layout + ".v")
print(f"stalled off chain: {AFTER} takes {before_out} and {FLAG} takes {tie_out} at SI in {layout}.v")

# Undo the stitch in the layout database too, which the chain trace reads
status = subprocess.run(["make", "--no-print-directory", "fault-layout", "FAULT_SCRIPT=tests/faults/stalled_off_chain.tcl",
                         f"FAULT_LAYOUT={layout}"]).returncode
if status:
    sys.exit(f"stalled off chain: the layout database of {layout} was not changed (status {status})")
