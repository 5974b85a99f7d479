#!/usr/bin/env python3
# Activity of one bench run for IR analysis

import argparse
import os

import bench_sim

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="design file, whose first clock the bench runs at")
parser.add_argument("--sdc", required=True, help="functional constraints that the IR session reads")
parser.add_argument("--runner", required=True, help="NAME=COMMAND of the netlist simulator")
parser.add_argument("--activity", required=True, help="simulator options that write activity, with {file} and {from_ps}")
parser.add_argument("--activity-scope", required=True)
parser.add_argument("--test", default="full_load")
parser.add_argument("--out", required=True, help="activity file to write")
parser.add_argument("--timeout", type=int, default=1800)
arguments = parser.parse_args()
folder = os.path.dirname(os.path.abspath(arguments.out))
os.makedirs(folder, exist_ok=True)
period = bench_sim.run_period_ns(arguments.design, "activity", arguments.sdc)
name, command = bench_sim.split_runner(arguments.runner)

# Find the run's power window, then write its activity over the window alone
activity = os.path.abspath(arguments.out)
bench_sim.window_activity(command, arguments.test, period, arguments.activity, arguments.activity_scope,
                          activity, folder, arguments.timeout, "activity")
print(f"activity: wrote {activity}, {os.path.getsize(activity)} bytes")
