#!/usr/bin/env python3
# Activity of one bench run for IR analysis

import argparse
import os
import shlex
import sys

import bench_sim

parser = argparse.ArgumentParser()
parser.add_argument("--runner", required=True, help="NAME=COMMAND of the netlist simulator")
parser.add_argument("--activity", required=True, help="simulator options that write activity, with {file} and {from_ps}")
parser.add_argument("--activity-scope", required=True)
parser.add_argument("--test", default="full_load")
parser.add_argument("--out", required=True, help="activity file to write")
parser.add_argument("--timeout", type=int, default=1800)
arguments = parser.parse_args()
folder = os.path.dirname(os.path.abspath(arguments.out))
os.makedirs(folder, exist_ok=True)
period = bench_sim.core_period_ns()
name, command = bench_sim.split_runner(arguments.runner)

# Find the run's power window
status, text = bench_sim.run(command + [f"+test={arguments.test}", f"+period_ns={period}"],
                             os.path.join(folder, f"{arguments.test}_window.log"), arguments.timeout,
                             f"activity: {arguments.test} window")
passed, reason = bench_sim.bench_verdict(status, text)
values = bench_sim.figures(text)
if not passed or "window_start_ns" not in values or "window_end_ns" not in values:
    print(f"activity: FAIL, the {arguments.test} run gives no power window ({reason})")
    sys.exit(1)
start, end = values["window_start_ns"], values["window_end_ns"]
print(f"activity: {arguments.test} window {start:.3f} to {end:.3f} ns", flush=True)

# Write the activity over the window alone
activity = os.path.abspath(arguments.out)
if os.path.exists(activity):
    os.remove(activity)
options = shlex.split(arguments.activity.format(file=activity, from_ps=round(start * 1000),
                                                scope=arguments.activity_scope))
status, text = bench_sim.run(command + options + [f"+test={arguments.test}", f"+period_ns={period}", f"+stop_ns={end:.3f}"],
                             os.path.join(folder, f"{arguments.test}_activity.log"), arguments.timeout,
                             f"activity: {arguments.test} activity")
if status != 0 or "Power window closed" not in text or not os.path.exists(activity) or not os.path.getsize(activity):
    print(f"activity: FAIL, no activity written for {arguments.test} (status {status})")
    sys.exit(1)
print(f"activity: wrote {activity}, {os.path.getsize(activity)} bytes")
