# Bench runs for the netlist checks

import json
import os
import re
import shlex
import subprocess
import sys
import time

FIGURE = re.compile(r"^FIGURE (\S+) (\S+)\s*$", re.M)
SDC_CLOCK = re.compile(r"^\s*create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)", re.M)


class PeriodError(Exception):
    pass


def core_clock(design_file):
    """Return the port and period in ns of the design file's first clock, the one that the bench is given."""
    try:
        with open(design_file) as handle:
            clocks = json.load(handle).get("clocks")
    except (OSError, ValueError) as error:
        raise PeriodError(f"cannot read the design file {design_file} ({error})")
    try:
        port, period = clocks[0]["port"], float(clocks[0]["period_ns"])
    except (AttributeError, TypeError, IndexError, KeyError, ValueError):
        raise PeriodError(f"{design_file} has no first clock with a port and a period_ns")
    if period <= 0:
        raise PeriodError(f"the first clock of {design_file} has a period of {period:g} ns")
    return port, period


def sdc_period_ns(sdc_file, clock):
    """Return the period in ns of a clock that the constraints create in ps."""
    try:
        with open(sdc_file) as handle:
            text = handle.read()
    except OSError as error:
        raise PeriodError(f"cannot read the constraints {sdc_file} ({error})")
    periods = [value for name, value in SDC_CLOCK.findall(text) if name == clock]
    if len(periods) != 1:
        raise PeriodError(f"{sdc_file} creates the clock {clock} {len(periods)} times, once expected")
    try:
        return float(periods[0]) / 1000.0
    except ValueError:
        raise PeriodError(f"the period of {clock} in {sdc_file} is {periods[0]}, not a number")


def run_period_ns(design_file, prefix, sdc_file=None):
    """Print the period that the runs take from the design file, and return it.

    With constraints given, stop unless they create the same clock at the same period, because the
    timer takes the clock pins' activity from the constraints and would judge the runs at another rate.
    """
    try:
        port, period = core_clock(design_file)
        print(f"{prefix}: period {period:g} ns from {design_file}", flush=True)
        if sdc_file:
            constrained = sdc_period_ns(sdc_file, port)
            if abs(constrained - period) > 0.0005:
                raise PeriodError(f"{design_file} gives {port} a period of {period * 1000:g} ps, "
                                  f"but {sdc_file} gives {constrained * 1000:g} ps")
            print(f"{prefix}: {sdc_file} gives {port} the same period", flush=True)
    except PeriodError as error:
        print(f"{prefix}: FAIL, {error}", flush=True)
        sys.exit(1)
    return period


def split_runner(text):
    """Split NAME=COMMAND into the simulator's name and its command words."""
    name, separator, command = text.partition("=")
    if not separator or not command.strip():
        raise SystemExit(f"bench runs: runner '{text}' is not NAME=COMMAND")
    return name, shlex.split(command)


def run(command, log_path, timeout, label, environment=None):
    """Run one simulation or layout session into its log and return its exit status and output."""
    print(f"{label}: running, log {log_path}", flush=True)
    start = time.monotonic()
    with open(log_path, "w") as log:
        log.write("# " + " ".join(shlex.quote(word) for word in command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
        except OSError as error:
            status = f"not started ({error})"
    with open(log_path, errors="replace") as log:
        text = log.read()
    print(f"{label}: ended with status {status} after {time.monotonic() - start:.0f} s", flush=True)
    return status, text


def bench_verdict(status, text):
    """Judge a bench run: exit status 0, BENCH PASS printed, and no BENCH FAIL."""
    if status != 0:
        return False, f"exit status {status}"
    if "BENCH FAIL" in text:
        return False, "BENCH FAIL"
    if "BENCH PASS" not in text:
        return False, "no verdict printed"
    return True, "BENCH PASS"


def figures(text):
    """Return the last value of each FIGURE line."""
    values = {}
    for name, value in FIGURE.findall(text):
        try:
            values[name] = float(value)
        except ValueError:
            pass
    return values


def window_activity(command, test, period, activity_format, scope, activity, folder, timeout, prefix):
    """Find a run's power window, then write its activity over the window alone.

    Returns the window's start and end in ns; prints a failure with the prefix and exits on any miss.
    """
    status, text = run(command + [f"+test={test}", f"+period_ns={period}"],
                       os.path.join(folder, f"{test}_window.log"), timeout, f"{prefix}: {test} window")
    passed, reason = bench_verdict(status, text)
    values = figures(text)
    if not passed or "window_start_ns" not in values or "window_end_ns" not in values:
        print(f"{prefix}: FAIL, the {test} run gives no power window ({reason})")
        sys.exit(1)
    start, end = values["window_start_ns"], values["window_end_ns"]
    print(f"{prefix}: {test} window {start:.3f} to {end:.3f} ns", flush=True)

    if os.path.exists(activity):
        os.remove(activity)
    options = shlex.split(activity_format.format(file=activity, from_ps=round(start * 1000), scope=scope))
    status, text = run(command + options + [f"+test={test}", f"+period_ns={period}", f"+stop_ns={end:.3f}"],
                       os.path.join(folder, f"{test}_activity.log"), timeout, f"{prefix}: {test} activity")
    if status != 0 or "Power window closed" not in text or not os.path.exists(activity) or not os.path.getsize(activity):
        print(f"{prefix}: FAIL, no activity written for {test} (status {status})")
        sys.exit(1)
    return start, end
