#!/usr/bin/env python3
# Scan shift simulation of the layout netlist

import argparse
import csv
import os
import re
import shlex
import sys

import bench_sim
from check_floorplan import load_used_spares

CHAINS = 8

parser = argparse.ArgumentParser()
parser.add_argument("--layout", required=True, help="layout path without suffix")
parser.add_argument("--runner", required=True, help="NAME=COMMAND of the simulator with the harness")
parser.add_argument("--layout-run", required=True, help="command that runs a layout script")
parser.add_argument("--chains", default="", help="chain table to use instead of the layout's trace")
parser.add_argument("--spares", default="", help="spares that a metal change uses, whose flops are chain flops")
parser.add_argument("--out", required=True)
parser.add_argument("--timeout", type=int, default=900)
arguments = parser.parse_args()
os.makedirs(arguments.out, exist_ok=True)

# Read the spares that a metal change uses
used = load_used_spares(arguments.spares, "scan")

# Trace the chains in the layout
chains = arguments.chains or os.path.join(arguments.out, "chains.tsv")
if not arguments.chains:
    if os.path.exists(chains):
        os.remove(chains)
    log_path = os.path.join(arguments.out, "chains.log")
    print(f"scan: tracing the chains of {arguments.layout}.odb, log {log_path}", flush=True)
    environment = dict(os.environ, CHECK_LAYOUT=arguments.layout, CHECK_CHAINS=chains, CHECK_USED_SPARES=" ".join(used))
    status, text = bench_sim.run(shlex.split(arguments.layout_run) + ["scripts/scan_chains.tcl"], log_path,
                                 arguments.timeout, "scan chains", environment)
    for line in text.splitlines():
        if line.startswith("scan chains:"):
            print(line)
    if status != 0 or not os.path.exists(chains):
        print(f"scan: FAIL, the chains of {arguments.layout} cannot be traced (status {status})")
        sys.exit(1)

# Read the length and inversions of each chain
with open(chains) as handle:
    rows = list(csv.DictReader(handle, delimiter="\t"))
if sorted(int(row["chain"]) for row in rows) != list(range(CHAINS)):
    print(f"scan: FAIL, {chains} does not list chains 0 to {CHAINS - 1}")
    sys.exit(1)
plusargs = []
for row in rows:
    plusargs += [f"+chain{row['chain']}_length={row['flops']}", f"+chain{row['chain']}_inversions={row['inversions']}"]

# Shift a pattern through every chain
name, command = bench_sim.split_runner(arguments.runner)
status, text = bench_sim.run(command + plusargs, os.path.join(arguments.out, f"scan_{name}.log"),
                             arguments.timeout, f"scan: shift on {name}")
for line in text.splitlines():
    if line.startswith(("Chain ", "ERROR")):
        print(line)
checked = sum(int(value) for value in re.findall(r"(\d+) bits checked", text))
lengths = "/".join(row["flops"] for row in sorted(rows, key=lambda row: int(row["chain"])))
if status != 0 or "SCAN PASS" not in text or "SCAN FAIL" in text:
    print(f"scan: FAIL, shift through the chains of {arguments.layout} (status {status}), lengths {lengths}")
    sys.exit(1)
inversions = "/".join(row["inversions"] for row in sorted(rows, key=lambda row: int(row["chain"])))
print(f"scan: PASS, {checked} bits checked at the scan outputs after shifting through all {CHAINS} chains of "
      f"{arguments.layout} at 100 MHz, lengths {lengths} flops, inversions {inversions}")
