# Bench runs for the netlist checks

import json
import re
import shlex
import subprocess
import time

FIGURE = re.compile(r"^FIGURE (\S+) (\S+)\s*$", re.M)


def core_period_ns():
    with open("design.json") as handle:
        return json.load(handle)["clocks"][0]["period_ns"]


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
