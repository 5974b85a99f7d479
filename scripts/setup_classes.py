#!/usr/bin/env python3
"""Worst setup ends of a layout by class"""

import argparse
import csv
import re
import statistics
import sys

import bench_sim

ROOT_GATES = re.compile(r"\.u_(root|queue|state|time)_gate\.|^u_cfg_clock_gate\.")
SRAM = re.compile(r"\.u_ram/")
STATE = re.compile(r"^u_node\d\.u_state\.")
QUEUE = re.compile(r"^u_node\d\.u_queue\.|^u_egress\.")
ROOT_ENABLES = re.compile(r"(^|\.)root_enable\$")
CLASSES = ["probe", "bank inputs", "bucket-state loop", "match tready", "ports", "root-gate enables",
           "other gating checks", "queue and egress", "other"]
# Late and early derates of the constraints, by which the clock arrivals are scaled
DERATE_LATE = 1.05
DERATE_EARLY = 0.95


def classify(start, end):
    if start == "m_axis_match_tready":
        return "match tready"
    if "/" not in start or "/" not in end:
        return "ports"
    if "u_icg/" in end:
        return "root-gate enables" if ROOT_GATES.search(end) else "other gating checks"
    if ROOT_ENABLES.search(end):
        return "root-gate enables"
    if SRAM.search(start):
        return "probe"
    if SRAM.search(end):
        return "bank inputs"
    if STATE.match(start) and STATE.match(end):
        return "bucket-state loop"
    if QUEUE.match(end):
        return "queue and egress"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ends", help="table of scripts/setup_ends.tcl")
    parser.add_argument("--design", required=True, help="design file, whose first clock is the core clock")
    parser.add_argument("--uncertainty", type=float, default=28.0, help="setup uncertainty in ps")
    parser.add_argument("--count", type=int, default=400, help="worst ends to read")
    args = parser.parse_args()

    period = 1000.0 * bench_sim.run_period_ns(args.design, "setup classes")
    with open(args.ends) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    rows = sorted(rows, key=lambda row: float(row["slack_ps"]))[:args.count]
    if not rows:
        sys.exit(f"setup classes: FAIL, no ends in {args.ends}")
    print(f"setup classes: {len(rows)} ends from {args.ends} at {period:.0f} ps")

    # Split the clock's share of each end's slack into the skew between the registers' nominal arrivals
    # and the derates that reconvergence leaves; a port's launch is its budget, so it has neither
    # The capture edge is the first multiple of the period after the launch that the required time allows.
    groups = {name: [] for name in CLASSES}
    for row in rows:
        values = {key: float(row[key]) for key in ("slack_ps", "launch_ps", "capture_ps", "required_ps", "setup_ps",
                                                    "data_ps", "cells", "wire_ps", "distance_um")}
        edge = period * max(1, round((values["required_ps"] - values["capture_ps"]) / period))
        credit = values["required_ps"] - (edge + values["capture_ps"] - values["setup_ps"] - args.uncertainty)
        if "/" in row["start"] and credit < -1.0:
            sys.exit(f"setup classes: FAIL, {row['end']} has {credit:.1f} ps of reconvergence credit at {period:.0f} ps; "
                     f"the ends were timed at another period than {args.design}'s")
        derates = (values["launch_ps"] * (1 - 1 / DERATE_LATE) + values["capture_ps"] * (1 / DERATE_EARLY - 1)) - credit
        is_port = "/" not in row["start"]
        values["skew_ps"] = None if is_port else values["capture_ps"] / DERATE_EARLY - values["launch_ps"] / DERATE_LATE
        values["ocv_ps"] = None if is_port else derates
        values["start"] = row["start"]
        values["end"] = row["end"]
        groups[classify(row["start"], row["end"])].append(values)

    # Print each class with its worst end and the means of its parts
    columns = ["ends", "worst", "median", "launch", "capture", "skew", "ocv", "data", "cells", "wire", "um"]
    print("%-20s" % "class" + "".join("%9s" % column for column in columns))
    for name in CLASSES:
        ends = groups[name]
        if not ends:
            print("%-20s%9d" % (name, 0))
            continue

        def mean(key):
            known = [end[key] for end in ends if end[key] is not None]
            return statistics.mean(known) if known else float("nan")

        worst = min(ends, key=lambda end: end["slack_ps"])
        figures = [worst["slack_ps"], statistics.median(end["slack_ps"] for end in ends), mean("launch_ps"),
                   mean("capture_ps"), mean("skew_ps"), mean("ocv_ps"), mean("data_ps"), mean("cells"), mean("wire_ps"),
                   mean("distance_um")]
        print("%-20s%9d" % (name, len(ends)) + "".join("%9s" % ("-" if figure != figure else "%.1f" % figure)
                                                       for figure in figures))
    print("Worst end of each class")
    for name in CLASSES:
        if groups[name]:
            worst = min(groups[name], key=lambda end: end["slack_ps"])
            print("  %-20s %7.1f  %s -> %s" % (name, worst["slack_ps"], worst["start"], worst["end"]))


if __name__ == "__main__":
    main()
