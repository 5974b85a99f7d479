#!/usr/bin/env python3
# SRAM enables of the layout netlist against the RTL

import argparse
import os
import sys

import bench_sim

BANKS = 12
ACCESS_ENERGY_PJ = 1.886

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--design", required=True, help="design file, whose first clock the bench runs at")
parser.add_argument("--rtl", required=True, help="NAME=COMMAND of the RTL run")
parser.add_argument("--runner", action="append", required=True, help="NAME=COMMAND of one netlist simulator")
parser.add_argument("--tests", nargs="+", default=["full_load", "partial_load", "idle", "bist"])
parser.add_argument("--window-test", default="full_load")
parser.add_argument("--out", required=True)
parser.add_argument("--timeout", type=int, default=900)
arguments = parser.parse_args()
os.makedirs(arguments.out, exist_ok=True)
period = bench_sim.run_period_ns(arguments.design, "enables")
bank_power_mw = ACCESS_ENERGY_PJ / period


def read_trace(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                raise SystemExit(f"enables: line {number} of {path} cannot be read: {line.strip()}")
            rows.append((fields[0], fields[1]))
    return rows


def run_traced(runner, test):
    name, command = bench_sim.split_runner(runner)
    trace = os.path.join(arguments.out, f"{name}_{test}.trace")
    if os.path.exists(trace):
        os.remove(trace)
    label = f"enables: {test} on {name}"
    status, text = bench_sim.run(command + [f"+test={test}", f"+period_ns={period}", f"+enable_trace={trace}"],
                                 os.path.join(arguments.out, f"{name}_{test}.log"), arguments.timeout, label)
    passed, reason = bench_sim.bench_verdict(status, text)
    print(f"{label}: {reason}", flush=True)
    if not passed or not os.path.exists(trace):
        return None, bench_sim.figures(text), f"{name} {test} ({reason if not passed else 'no trace'})"
    return read_trace(trace), bench_sim.figures(text), None


# Compare each netlist trace with the RTL's, cycle by cycle
failures = []
compared = 0
window_rows = None
window_figures = None
for test in arguments.tests:
    reference, _, fault = run_traced(arguments.rtl, test)
    if fault:
        failures.append(fault)
        continue
    for runner in arguments.runner:
        trace, values, fault = run_traced(runner, test)
        if fault:
            failures.append(fault)
            continue
        name = bench_sim.split_runner(runner)[0]
        mismatch = next((index for index, (left, right) in enumerate(zip(reference, trace)) if left != right), None)
        if mismatch is None and len(reference) != len(trace):
            mismatch = min(len(reference), len(trace))
        if mismatch is not None:
            left = reference[mismatch] if mismatch < len(reference) else ("end", "-")
            right = trace[mismatch] if mismatch < len(trace) else ("end", "-")
            print(f"enables: {test} on {name} parts from the RTL in cycle {mismatch} of the trace: "
                  f"RTL {left[0]} ns {left[1]}, netlist {right[0]} ns {right[1]}")
            failures.append(f"{name} {test} (trace differs)")
            continue
        print(f"enables: {test} on {name} equals the RTL over {len(trace)} cycles", flush=True)
        if runner == arguments.runner[0]:
            compared += len(trace)
        if test == arguments.window_test and window_rows is None:
            window_rows = trace
            window_figures = values

# Count each bank's enabled cycles in the power window of the window test
rates = None
if window_rows is not None:
    start = window_figures.get("window_start_ns")
    end = window_figures.get("window_end_ns")
    if start is None or end is None:
        failures.append(f"{arguments.window_test} (no power window printed)")
    else:
        cycles = [int(bits, 16) for time, bits in window_rows if start <= float(time) < end]
        if not cycles:
            failures.append(f"{arguments.window_test} (no cycle in the power window)")
        else:
            rates = [sum((value >> bank) & 1 for value in cycles) / len(cycles) for bank in range(BANKS)]
            with open(os.path.join(arguments.out, "enable_rates.tsv"), "w") as handle:
                handle.write("bank\tnode\tslot\tenable_rate\tir_power_mw\n")
                for bank, rate in enumerate(rates):
                    handle.write(f"{bank}\t{bank // 4 + 1}\t{bank % 4}\t{rate:.4f}\t{bank_power_mw * rate:.4f}\n")
            print(f"enables: {len(cycles)} cycles in the {arguments.window_test} window, {start} to {end} ns")
            print("bank  node  slot  enable rate  IR power (mW)")
            for bank, rate in enumerate(rates):
                print(f"{bank:4d}  {bank // 4 + 1:4d}  {bank % 4:4d}  {rate:11.4f}  {bank_power_mw * rate:13.3f}")
elif not failures:
    failures.append(f"{arguments.window_test} (not among the runs)")

if failures:
    print(f"enables: FAIL on {arguments.netlist}: {', '.join(failures)}")
    sys.exit(1)
print(f"enables: PASS, the bank enables of {arguments.netlist} equal the RTL's in {len(arguments.tests)} runs "
      f"({compared} cycles) in {len(arguments.runner)} simulators, with the RTL's enable assertion clean; full-load enable rates "
      f"{min(rates):.3f} to {max(rates):.3f}")
