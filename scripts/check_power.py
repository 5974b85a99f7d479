#!/usr/bin/env python3
# Power ratios of the layout netlist

import argparse
import csv
import os
import shlex
import sys

import bench_sim

parser = argparse.ArgumentParser()
parser.add_argument("--layout", required=True, help="layout path without suffix")
parser.add_argument("--design", required=True, help="design file, whose first clock the bench runs at")
parser.add_argument("--sdc", required=True, help="functional constraints that the power session reads")
parser.add_argument("--runner", required=True, help="NAME=COMMAND of the netlist simulator")
parser.add_argument("--activity", required=True, help="simulator options that write activity, with {file} and {from_ps}")
parser.add_argument("--activity-scope", required=True)
parser.add_argument("--layout-run", required=True, help="command that runs a layout script")
parser.add_argument("--sram-lib", required=True)
parser.add_argument("--spef", default="")
parser.add_argument("--full", default="full_load")
parser.add_argument("--partial", default="partial_load")
parser.add_argument("--idle", default="idle")
parser.add_argument("--idle-max-pct", type=float, required=True)
parser.add_argument("--partial-max-pct", type=float, required=True)
parser.add_argument("--min-annotated-pct", type=float, default=95.0)
parser.add_argument("--out", required=True)
parser.add_argument("--timeout", type=int, default=1800)
arguments = parser.parse_args()
os.makedirs(arguments.out, exist_ok=True)
period = bench_sim.run_period_ns(arguments.design, "power", arguments.sdc)
name, command = bench_sim.split_runner(arguments.runner)
for required in (arguments.layout + ".odb", arguments.sram_lib):
    if not os.path.exists(required):
        print(f"power: FAIL, {required} is missing")
        sys.exit(1)

# Find each run's power window, then write its activity over the window alone
activities = []
windows = {}
for test in (arguments.full, arguments.partial, arguments.idle):
    activity = os.path.abspath(os.path.join(arguments.out, f"{test}.saif"))
    windows[test] = bench_sim.window_activity(command, test, period, arguments.activity, arguments.activity_scope,
                                              activity, arguments.out, arguments.timeout, "power")
    activities += [test, activity]

# Report power on the layout
report = os.path.join(arguments.out, "power.tsv")
if os.path.exists(report):
    os.remove(report)
environment = dict(os.environ, CHECK_LAYOUT=arguments.layout, CHECK_POWER_REPORT=report,
                   CHECK_SRAM_LIB=arguments.sram_lib, CHECK_SPEF=arguments.spef,
                   CHECK_ACTIVITY=" ".join(activities),
                   CHECK_ACTIVITY_SCOPE=arguments.activity_scope.replace(".", "/"))
log_path = os.path.join(arguments.out, "power_report.log")
print(f"power: reporting on {arguments.layout}.odb, log {log_path}", flush=True)
status, text = bench_sim.run(shlex.split(arguments.layout_run) + ["scripts/power_report.tcl"], log_path,
                             arguments.timeout, "power report", environment)
for line in text.splitlines():
    if line.startswith("power:"):
        print(line)
if status != 0 or not os.path.exists(report):
    print(f"power: FAIL, the power report ended with status {status}")
    sys.exit(1)

# Check the annotation and the ratios
with open(report) as handle:
    rows = {row["run"]: row for row in csv.DictReader(handle, delimiter="\t")}
missing = [test for test in windows if test not in rows]
if missing:
    print(f"power: FAIL, no power reported for {', '.join(missing)}")
    sys.exit(1)
print("run            window (ns)          internal  switching   leakage     total  (standard cells, mW)")
for test, (start, end) in windows.items():
    row = rows[test]
    print(f"{test:14s} {start:9.3f} {end:9.3f}  {float(row['internal_mw']):9.3f} {float(row['switching_mw']):9.3f} "
          f"{float(row['leakage_mw']):9.3f} {float(row['total_mw']):9.3f}")
failed = False
for test, row in rows.items():
    if float(row["annotated_pct"]) < arguments.min_annotated_pct:
        print(f"power: only {row['annotated_pct']}% of pins annotated in {test}, "
              f"at least {arguments.min_annotated_pct:g}% needed")
        failed = True
full = float(rows[arguments.full]["total_mw"])
summary = []
for test, limit in ((arguments.idle, arguments.idle_max_pct), (arguments.partial, arguments.partial_max_pct)):
    ratio = 100.0 * float(rows[test]["total_mw"]) / full
    verdict = "PASS" if ratio <= limit else "FAIL"
    failed = failed or verdict == "FAIL"
    print(f"power: {test} {float(rows[test]['total_mw']):.3f} mW is {ratio:.1f}% of full load, "
          f"target at most {limit:g}%, {verdict}")
    summary.append(f"{test} {ratio:.1f}% (at most {limit:g}%)")
print(f"power: {'FAIL' if failed else 'PASS'}, standard-cell power of {arguments.layout} at the slow corner, "
      f"full load {full:.3f} mW, {', '.join(summary)}")
sys.exit(1 if failed else 0)
