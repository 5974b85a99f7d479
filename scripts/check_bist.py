#!/usr/bin/env python3
# BIST on the layout netlist

import argparse
import os
import sys

import bench_sim

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--design", required=True, help="design file, whose first clock the bench runs at")
parser.add_argument("--runner", action="append", required=True, help="NAME=COMMAND of one simulator")
parser.add_argument("--out", required=True)
parser.add_argument("--timeout", type=int, default=900)
arguments = parser.parse_args()
os.makedirs(arguments.out, exist_ok=True)

# Run the bench's march test in each simulator
plusargs = ["+test=bist", f"+period_ns={bench_sim.run_period_ns(arguments.design, 'bist')}"]
failures = []
for runner in arguments.runner:
    name, command = bench_sim.split_runner(runner)
    label = f"bist: {name}"
    status, text = bench_sim.run(command + plusargs, os.path.join(arguments.out, f"bist_{name}.log"),
                                 arguments.timeout, label)
    passed, reason = bench_sim.bench_verdict(status, text)
    print(f"{label}: {reason}", flush=True)
    if not passed:
        failures.append(f"{name} ({reason})")

names = ", ".join(bench_sim.split_runner(runner)[0] for runner in arguments.runner)
if failures:
    print(f"bist: FAIL, the bist run fails on {arguments.netlist} in {', '.join(failures)}")
    sys.exit(1)
print(f"bist: PASS, the bist run passes on {arguments.netlist} in {names}")
