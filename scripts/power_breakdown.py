#!/usr/bin/env python3
# Power breakdown of the layout netlist

import argparse
import collections
import csv
import json
import os
import re
import shlex
import sys

import bench_sim

LINES = [
    ("1a", "clock buffers and inverters"),
    ("1b", "explicit clock gates"),
    ("1c", "inferred clock gates"),
    ("1d", "clock wires"),
    ("2", "register clock pins"),
    ("3", "register data"),
    ("4", "logic"),
    ("5", "leakage"),
]
LINE_TITLES = dict(LINES)
LINE_CODES = [code for code, _ in LINES]
NODE_PARTS = ("u_state", "u_queue", "u_purge")
UNIT_ORDER = ["trunk", "u_ingress"] + [f"u_node{node}{part}" for node in (1, 2, 3)
                                       for part in ("", ".u_state", ".u_queue", ".u_purge", ".u_bank*")] \
    + ["u_egress", "u_cfg", "u_stats", "u_bist", "top", "spares"]
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
POWER_COLUMNS = ["instance", "internal_w", "switching_w", "leakage_w"]
ACTIVITY_COLUMNS = ["pin", "density_per_s", "duty", "origin"]
TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\"])+')


def fail(message):
    print(f"breakdown: FAIL, {message}", flush=True)
    sys.exit(1)


def read_table(path, columns):
    """Read a TSV with the given header, failing on a missing file or a malformed line."""
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t", quoting=csv.QUOTE_NONE)
        header = next(reader, None)
        if header != columns:
            fail(f"{path} has the header {header}, expected {columns}")
        rows = []
        for line, row in enumerate(reader, start=2):
            if len(row) != len(columns):
                fail(f"{path} line {line} has {len(row)} fields, expected {len(columns)}")
            rows.append(row)
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_saif(path, scope):
    """Return the window in ps, the nets of the scope and the pins of the cells in it, each as (T1, TC)."""
    if not os.path.exists(path) or not os.path.getsize(path):
        fail(f"the activity {path} is missing or empty")
    with open(path, errors="replace") as handle:
        tokens = TOKEN.findall(handle.read())
    position = 0

    def peek(offset=0):
        if position + offset >= len(tokens):
            fail(f"{path} ends inside a group")
        return tokens[position + offset]

    def expect(token):
        nonlocal position
        if peek() != token:
            fail(f"{path}: expected '{token}' at token {position}, found '{peek()}'")
        position += 1

    def skip_group():
        nonlocal position
        depth = 0
        while True:
            depth += {"(": 1, ")": -1}.get(peek(), 0)
            position += 1
            if depth == 0:
                return

    def read_signal():
        nonlocal position
        expect("(")
        name = unescape(peek())
        position += 1
        values = {}
        while peek() == "(":
            key, value, close = peek(1), peek(2), peek(3)
            if not value.isdigit() or close != ")":
                fail(f"{path}: signal {name} has the value '{key} {value}'")
            values[key] = int(value)
            position += 4
        expect(")")
        if "T1" not in values or "TC" not in values:
            fail(f"{path}: signal {name} lacks T1 or TC")
        return name, (values["T1"], values["TC"])

    scope_path = scope.split(".")
    nets, pins = {}, {}

    def read_instance(names):
        nonlocal position
        expect("(")
        expect("INSTANCE")
        here = names + [unescape(peek())]
        position += 1
        while peek() == "(":
            keyword = peek(1)
            if keyword == "INSTANCE" and here == scope_path[:len(here)]:
                read_instance(here)
            elif keyword == "NET" and here[:len(scope_path)] == scope_path and len(here) <= len(scope_path) + 1:
                position += 2
                while peek() == "(":
                    signal, values = read_signal()
                    if len(here) == len(scope_path):
                        nets[signal] = values
                    else:
                        pins[(here[-1], signal)] = values
                expect(")")
            else:
                skip_group()
        expect(")")

    duration = None
    expect("(")
    expect("SAIFILE")
    while peek() == "(":
        keyword = peek(1)
        if keyword == "DURATION":
            duration = int(peek(2)) if peek(2).isdigit() else fail(f"{path}: duration '{peek(2)}'")
            position += 4
        elif keyword == "TIMESCALE" and [peek(2), peek(3)] != ["1", "ps"]:
            fail(f"{path}: timescale {peek(2)} {peek(3)}, the reader takes 1 ps")
        elif keyword == "INSTANCE":
            read_instance([])
        else:
            skip_group()
    expect(")")
    if position != len(tokens):
        fail(f"{path} goes on after its end")
    if duration is None or not nets or not pins:
        fail(f"{path}: no duration, or nothing under the scope {scope}")
    return duration, nets, pins


def unit_of_name(name):
    """Unit that a hierarchical cell name lies in, or None for a name without hierarchy."""
    if name.startswith("spare_") or name.endswith(".u_partner"):
        return "spares"
    if "." not in name:
        return None
    parts = name.split(".")
    if parts[0] == "u_clock_mux":
        return "trunk"
    if re.fullmatch(r"u_node\d+", parts[0]):
        if parts[1] in NODE_PARTS:
            return f"{parts[0]}.{parts[1]}"
        if parts[1].startswith("u_bank"):
            return f"{parts[0]}.u_bank*"
    return parts[0]


def unit_key(unit):
    return (UNIT_ORDER.index(unit), unit) if unit in UNIT_ORDER else (len(UNIT_ORDER), unit)


def majority(votes):
    """Most frequent key of a counter, the first by name on a tie."""
    best = max(votes.values())
    return min(key for key, count in votes.items() if count == best)


def register_group(flop):
    """Register of a flop without its bit indices and without the suffix that synthesis adds."""
    return re.sub(r"\[\d+\]", "[]", flop.split("$")[0])


class Netlist:
    """Cells, pins and nets of the layout, as the session wrote them."""

    def __init__(self, session):
        self.kinds, self.masters, self.vts = {}, {}, {}
        for name, master, kind, vt in read_table(os.path.join(session, "cells.tsv"),
                                                 ["instance", "master", "kind", "vt"]):
            self.kinds[name], self.masters[name], self.vts[name] = kind, master, vt
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.clock_pin = {}
        for cell, pin, direction, clock, net in read_table(os.path.join(session, "pins.tsv"),
                                                           ["instance", "pin", "direction", "clock", "net"]):
            if cell and cell not in self.kinds:
                fail(f"pins.tsv names the cell {cell}, which cells.tsv lacks")
            if direction not in ("input", "output"):
                fail(f"pin {cell}/{pin} has the direction {direction}")
            if not net:
                continue
            self.clock_pin[(cell, pin)] = clock == "1"

            # Take a cell's output and a port's input as the net's driver
            if (direction == "output") == bool(cell):
                if net in self.drivers:
                    fail(f"net {net} has two drivers")
                self.drivers[net] = (cell, pin)
                if cell:
                    self.outputs[cell].append(net)
            else:
                self.loads[net].append((cell, pin))
        self.caps = {}
        for net, pin_cap, wire_cap in read_table(os.path.join(session, "nets.tsv"),
                                                 ["net", "pin_cap_ff", "wire_cap_ff"]):
            self.caps[net] = (number(pin_cap, f"net {net}"), number(wire_cap, f"net {net}"))
        self.flops = sorted(cell for cell, kind in self.kinds.items() if kind == "flop")
        self.gates = sorted(cell for cell, kind in self.kinds.items() if kind == "clock_gate")

    def cell_loads(self, cell):
        for net in self.outputs[cell]:
            for load, _ in self.loads[net]:
                yield load


class ClockTree:
    """Clock network traced from the clock ports through buffers, inverters, the select and the gates."""

    def __init__(self, netlist, clock_ports):
        self.cells = set()
        self.gate_parent = {}
        self.parent_gate = {}
        self.flops_at = collections.defaultdict(list)
        self.macros_at = collections.defaultdict(list)
        stack = []
        for port in clock_ports:
            net = next((net for net, driver in netlist.drivers.items() if driver == ("", port)), None)
            if net is None:
                fail(f"the clock port {port} drives no net")
            stack.append((net, None))

        # Walk the loads, keeping the nearest gate above
        # A clock may reach a flop, a macro or a gate only at its Liberty clock pin.
        visited = set()
        while stack:
            net, gate = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            for cell, pin in netlist.loads[net]:
                if not cell:
                    continue
                kind = netlist.kinds[cell]
                if kind in ("flop", "macro", "clock_gate") and not netlist.clock_pin[(cell, pin)]:
                    fail(f"a clock reaches {cell}/{pin}, which is no clock pin")
                if kind == "flop":
                    self.parent_gate[cell] = gate
                    self.flops_at[gate].append(cell)
                elif kind == "macro":
                    self.macros_at[gate].append(cell)
                elif kind == "clock_gate":
                    if cell in self.gate_parent:
                        fail(f"the clock gate {cell} takes two clocks")
                    self.gate_parent[cell] = gate
                    self.cells.add(cell)
                    stack += [(output, cell) for output in netlist.outputs[cell]]
                else:
                    self.cells.add(cell)
                    self.parent_gate[cell] = gate
                    stack += [(output, gate) for output in netlist.outputs[cell]]
        unclocked = [cell for cell in netlist.flops if cell not in self.parent_gate]
        if unclocked:
            fail(f"{len(unclocked)} flops take no clock from {', '.join(clock_ports)}, such as {unclocked[0]}")
        unreached = [cell for cell in netlist.gates if cell not in self.gate_parent]
        if unreached:
            fail(f"{len(unreached)} clock gates take no clock, such as {unreached[0]}")

        # Collect the gates and flops below each gate
        self.children = collections.defaultdict(list)
        for gate, parent in self.gate_parent.items():
            self.children[parent].append(gate)
        self.flops_below = {}
        for gate in [None] + netlist.gates:
            self.collect(gate)

    def collect(self, gate):
        if gate not in self.flops_below:
            below = list(self.flops_at[gate])
            for child in self.children[gate]:
                below += self.collect(child)
            self.flops_below[gate] = below
        return self.flops_below[gate]

    def gates_below(self, gate):
        below = []
        stack = list(self.children[gate])
        while stack:
            child = stack.pop()
            below.append(child)
            stack += self.children[child]
        return below

    def explicit_of(self, gate, classes):
        """The gate itself if explicit, else the nearest explicit gate above it, or None on the trunk."""
        while gate and classes[gate] != "explicit":
            gate = self.gate_parent[gate]
        return gate


def assign_units(netlist, tree, classes):
    """Give every cell a unit, and count how the units were found."""
    units = {}
    for cell, kind in netlist.kinds.items():
        if kind in ("flop", "macro") or unit_of_name(cell) == "spares":
            units[cell] = unit_of_name(cell) or "top"

    # Give a gate the unit of the flops and banks below it, and a clock cell the unit of its gate
    for gate in netlist.gates:
        if classes[gate] != "spare":
            below = tree.flops_below[gate] + tree.macros_at[gate]
            units[gate] = majority(collections.Counter(units[sink] for sink in below)) if below else "top"
    for cell in tree.cells:
        if cell not in units:
            gate = tree.parent_gate[cell]
            units[cell] = units[gate] if gate else "trunk"
    found = collections.Counter()
    for cell in netlist.kinds:
        if cell not in units and unit_of_name(cell):
            units[cell] = unit_of_name(cell)
            found["name"] += 1

    # Give the other cells the unit of most of their loads, from the loads back
    # An output port counts for the top level, and a clock cell's select input for the trunk.
    state = {}
    for start in [cell for cell in netlist.kinds if cell not in units]:
        if start in units:
            continue
        stack = [(start, iter(list(netlist.cell_loads(start))))]
        state[start] = "open"
        while stack:
            cell, remaining = stack[-1]
            load = next((load for load in remaining if load and load not in units and load not in state), None)
            if load:
                state[load] = "open"
                stack.append((load, iter(list(netlist.cell_loads(load)))))
                continue
            stack.pop()
            votes = collections.Counter()
            for load in netlist.cell_loads(cell):
                if not load:
                    votes["top"] += 1
                elif load in units:
                    votes["trunk" if load in tree.cells and netlist.kinds[load] != "clock_gate" else units[load]] += 1
            units[cell] = majority(votes) if votes else "top"
            found["loads" if votes else "no loads"] += 1
    return units, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="layout path without suffix")
    parser.add_argument("--layout-run", required=True, help="command that runs a layout script")
    parser.add_argument("--sram-lib", required=True)
    parser.add_argument("--spef", required=True, help="parasitics that the power check read")
    parser.add_argument("--power-dir", required=True, help="folder of the power check, with its activity and power.tsv")
    parser.add_argument("--activity-scope", required=True)
    parser.add_argument("--gate-wrapper", required=True, help="RTL of the clock gate wrapper")
    parser.add_argument("--design", required=True, help="design file, whose first clock the power check ran at")
    parser.add_argument("--sdc", required=True, help="functional constraints that the layout session reads")
    parser.add_argument("--runs", nargs="+", default=["full_load", "partial_load", "idle"])
    parser.add_argument("--tolerance-pct", type=float, default=0.1)
    parser.add_argument("--top", type=int, default=12, help="largest places listed for each run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    period_ps = 1000.0 * bench_sim.run_period_ns(arguments.design, "breakdown", arguments.sdc)

    # Check the inputs
    activities = {run: os.path.join(arguments.power_dir, f"{run}.saif") for run in arguments.runs}
    check_table = os.path.join(arguments.power_dir, "power.tsv")
    for required in [arguments.layout + ".odb", arguments.sram_lib, arguments.spef, check_table,
                     arguments.gate_wrapper, arguments.design] + list(activities.values()):
        if not os.path.exists(required):
            fail(f"{required} is missing")
    check_rows = {row[0]: row for row in read_table(check_table, [
        "run", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "macro_mw", "annotated_pct"])}
    for run in arguments.runs:
        if run not in check_rows:
            fail(f"{check_table} gives no power for {run}")
    with open(arguments.design) as handle:
        clocks = json.load(handle)["clocks"]
    clock_ports = [clock["port"] for clock in clocks]

    # Find the cell inside the clock gate wrapper, whose name ends every explicit gate
    with open(arguments.gate_wrapper) as handle:
        wrapper = handle.read()
    wrapper_cells = re.findall(r"^\s*(?!module\b|input\b|output\b|wire\b|reg\b|assign\b)(\w+)\s+(\w+)\s*\(", wrapper, re.M)
    if len(wrapper_cells) != 1:
        fail(f"{arguments.gate_wrapper} holds {len(wrapper_cells)} cells, the breakdown expects one")
    gate_suffix = "." + wrapper_cells[0][1]

    # Read the power of every cell in one layout session
    session = os.path.join(arguments.out, "session")
    os.makedirs(session, exist_ok=True)
    for name in os.listdir(session):
        os.remove(os.path.join(session, name))
    environment = dict(os.environ, CHECK_LAYOUT=arguments.layout, BREAKDOWN_SESSION=session,
                       CHECK_SRAM_LIB=arguments.sram_lib, CHECK_SPEF=arguments.spef,
                       CHECK_ACTIVITY=" ".join(f"{run} {os.path.abspath(path)}" for run, path in activities.items()),
                       CHECK_ACTIVITY_SCOPE=arguments.activity_scope.replace(".", "/"))
    log_path = os.path.join(arguments.out, "session.log")
    status, text = bench_sim.run(shlex.split(arguments.layout_run) + ["scripts/power_breakdown.tcl"], log_path,
                                 arguments.timeout, "breakdown: layout session", environment)
    for line in text.splitlines():
        if line.startswith("breakdown:"):
            print(line, flush=True)
    if status != 0 or "breakdown: session done" not in text:
        fail(f"the layout session ended with status {status}, log {log_path}")
    session_totals = {row[0]: row for row in read_table(os.path.join(session, "totals.tsv"), [
        "run", "internal_w", "switching_w", "leakage_w", "total_w", "timer_sequential_w", "timer_combinational_w",
        "timer_clock_w", "annotated_pct"])}

    # Trace the clocks and sort the gates
    print("breakdown: tracing the clock network", flush=True)
    netlist = Netlist(session)
    tree = ClockTree(netlist, clock_ports)
    classes = {}
    for gate in netlist.gates:
        if gate.endswith(gate_suffix):
            classes[gate] = "explicit"
        else:
            classes[gate] = "spare" if unit_of_name(gate) == "spares" else "inferred"
    explicit = sorted(gate for gate in netlist.gates if classes[gate] == "explicit")
    inferred = [gate for gate in netlist.gates if classes[gate] == "inferred"]
    if not explicit:
        fail(f"no clock gate ends in {gate_suffix}")
    units, found = assign_units(netlist, tree, classes)
    cells = [cell for cell, kind in netlist.kinds.items() if kind != "macro"]
    other_clock = collections.Counter(netlist.masters[cell] for cell in tree.cells
                                      if netlist.kinds[cell] not in ("buffer", "inverter", "clock_gate"))

    header = [
        f"Power breakdown of {arguments.layout} at the slow corner",
        f"Written by scripts/power_breakdown.py from {arguments.layout}.odb, the parasitics {arguments.spef} and",
        f"the activity in {arguments.power_dir}. Power is in mW, of standard cells only.",
        "",
        "Lines 1 to 4 hold internal and switching power, and line 5 holds all leakage. Line 1d takes the",
        "switching power of each clock net in the share that wire capacitance has of the net's load, and the",
        "rest stays with the buffer or gate that drives it. Line 2 is the flops' internal power read again with",
        "every pin but the clock quiet and each duty kept, and line 3 is the rest of the flops' power.",
        "A clock cell takes the unit of the gate above it, or the trunk where no gate is above it. A gate takes",
        "the unit of most of its flops or banks, a flop the unit of its name, and any other cell the unit of",
        "most of its loads. The top level holds the reset registers and the drivers of output ports.",
        "",
        f"The netlist has {len(cells)} standard cells with signal pins, of which {len(netlist.flops)} are flops "
        f"and {len(netlist.gates)} are clock gates",
        f"({len(explicit)} explicit, {len(inferred)} inferred, "
        f"{len(netlist.gates) - len(explicit) - len(inferred)} spare). The clock network holds "
        f"{len(tree.cells) - len(netlist.gates)} more cells, of which "
        + (", ".join(f"{count} {master}" for master, count in sorted(other_clock.items())) or "none")
        + (" is" if sum(other_clock.values()) == 1 else " are") + " neither buffer nor inverter.",
        f"Units come from the name for {found['name']} cells, from the loads for {found['loads']}, and "
        f"{found['no loads']} cells without loads count for the top level.",
    ]
    summary = collections.defaultdict(dict)
    sections = []
    tsv_rows = []
    gate_rows = []
    failed = []

    for run in arguments.runs:
        print(f"breakdown: reading the activity of {run}", flush=True)
        duration, saif_nets, saif_pins = read_saif(activities[run], arguments.activity_scope)
        out = []
        sections.append(out)

        # Read the session's power of the run
        check = [number(check_rows[run][index], f"{check_table} {run}") for index in (1, 2, 3, 4)]
        check_total = check[3]
        if run not in session_totals:
            fail(f"the session gives no total for {run}")
        session_total = 1000.0 * number(session_totals[run][4], f"totals.tsv {run}")
        timer_clock = 1000.0 * number(session_totals[run][7], f"totals.tsv {run}")
        cell_power = {}
        for name, internal, switching, leakage in read_table(os.path.join(session, f"{run}_cells.tsv"), POWER_COLUMNS):
            cell_power[name] = tuple(1000.0 * number(value, f"{run} {name}") for value in (internal, switching, leakage))
        missing = [cell for cell in cells if cell not in cell_power]
        if missing:
            fail(f"the session gives no power for {len(missing)} cells in {run}, such as {missing[0]}")
        readings = {}
        for reading in ("clock", "clock_q", "data"):
            rows = read_table(os.path.join(session, f"{run}_flops_{reading}.tsv"), POWER_COLUMNS)
            readings[reading] = {name: 1000.0 * number(internal, f"{run} {name}") for name, internal, _, _ in rows}
            if set(readings[reading]) != set(netlist.flops):
                fail(f"the {reading} reading of {run} does not cover the flops")
        if read_table(os.path.join(session, f"{run}_kept_data.tsv"), ACTIVITY_COLUMNS):
            fail(f"the timer keeps the activity of some flop data pins in {run}, so no clock pin can be read alone")
        kept_clock = {row[0].rsplit("/", 1)[0]
                      for row in read_table(os.path.join(session, f"{run}_kept_clock.tsv"), ACTIVITY_COLUMNS)}
        unread = read_table(os.path.join(session, f"{run}_unread.tsv"), ACTIVITY_COLUMNS)

        # Split each cell's power into the lines
        lines = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
        vt_leakage = collections.defaultdict(lambda: [0, 0.0])

        def add(line, unit, internal, switching, leakage, count):
            entry = lines[(line, unit)]
            entry[0] += internal
            entry[1] += switching
            entry[2] += leakage
            entry[3] += count

        for cell, (internal, switching, leakage) in cell_power.items():
            unit = units[cell]
            add("5", unit, 0.0, 0.0, leakage, 1)
            vt_leakage[netlist.vts[cell]][0] += 1
            vt_leakage[netlist.vts[cell]][1] += leakage
            if cell in tree.cells:
                outputs = netlist.outputs[cell]
                if len(outputs) > 1:
                    fail(f"the clock cell {cell} drives {len(outputs)} nets")
                pin_cap, wire_cap = netlist.caps[outputs[0]] if outputs else (0.0, 0.0)
                wire_share = wire_cap / (pin_cap + wire_cap) if pin_cap + wire_cap > 0 else 0.0
                line = {"explicit": "1b", "spare": "1b", "inferred": "1c"}.get(classes.get(cell), "1a")
                add(line, unit, internal, switching * (1.0 - wire_share), 0.0, 1)
                add("1d", unit, 0.0, switching * wire_share, 0.0, 0)
            elif netlist.kinds[cell] == "flop":
                clock_part = readings["clock"][cell]
                add("2", unit, clock_part, 0.0, 0.0, 1)
                add("3", unit, internal - clock_part, switching, 0.0, 1)
            else:
                add("4", unit, internal, switching, 0.0, 1)

        # Add up the lines against the power check's total
        line_totals = {code: [sum(entry[index] for (line, _), entry in lines.items() if line == code)
                              for index in range(3)] for code in LINE_CODES}
        grand = [sum(values[index] for values in line_totals.values()) for index in range(3)]
        grand_total = sum(grand)
        difference_pct = 100.0 * (grand_total - check_total) / check_total
        for code in LINE_CODES:
            summary[code][run] = sum(line_totals[code])
        summary["sum"][run] = grand_total
        summary["check"][run] = check_total
        if f"{session_total:.4f}" != f"{check_total:.4f}":
            failed.append(f"{run}: the session's total {session_total:.4f} mW is not the power check's "
                          f"{check_total:.4f} mW")
        if abs(difference_pct) > arguments.tolerance_pct:
            failed.append(f"{run}: the lines add up to {grand_total:.4f} mW, {difference_pct:+.3f}% off the power "
                          f"check's {check_total:.4f} mW")

        out += ["", "=" * 100, f"Run {run}", "=" * 100, ""]
        out.append(f"{'Line':34s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s} {'share':>7s}")
        for code, title in LINES:
            values = line_totals[code]
            out.append(f"{code + ' ' + title:34s} {values[0]:9.4f} {values[1]:9.4f} {values[2]:9.4f} "
                       f"{sum(values):9.4f} {100.0 * sum(values) / check_total:6.1f}%")
        out.append(f"{'sum of the lines':34s} {grand[0]:9.4f} {grand[1]:9.4f} {grand[2]:9.4f} {grand_total:9.4f}")
        out.append(f"{'power check':34s} {check[0]:9.4f} {check[1]:9.4f} {check[2]:9.4f} {check_total:9.4f}")
        out.append(f"{'difference':34s} {grand[0] - check[0]:9.4f} {grand[1] - check[1]:9.4f} "
                   f"{grand[2] - check[2]:9.4f} {grand_total - check_total:9.4f} {difference_pct:6.3f}%")
        clock_network = sum(sum(line_totals[code][:2]) for code in ("1a", "1b", "1c", "1d"))
        clock_leakage = sum(cell_power[cell][2] for cell in tree.cells)
        out.append("")
        out.append(f"The session's own total is {session_total:.4f} mW. Lines 1a to 1d and the clock cells' leakage "
                   f"come to {clock_network + clock_leakage:.4f} mW,")
        out.append(f"where the timer's clock group reads {timer_clock:.4f} mW.")

        # Show that the flops' clock pins, outputs and data inputs add up to their internal power
        full_internal = sum(cell_power[cell][0] for cell in netlist.flops)
        clock_pins = sum(readings["clock"].values())
        output_change = sum(readings["clock_q"].values()) - clock_pins
        data_inputs = sum(readings["data"][cell] - (readings["clock"][cell] if cell in kept_clock else 0.0)
                          for cell in netlist.flops)
        parts = clock_pins + output_change + data_inputs
        parts_pct = 100.0 * (parts - full_internal) / full_internal if full_internal else 0.0
        if abs(parts_pct) > arguments.tolerance_pct:
            failed.append(f"{run}: the flops' clock, output and data parts come {parts_pct:+.3f}% off their "
                          f"internal power")
        out.append("")
        out.append("Flops' internal power from four readings:")
        out.append(f"  {'as read':62s} {full_internal:9.4f}")
        out.append(f"  {'clock pins, every other pin quiet (line 2)':62s} {clock_pins:9.4f}")
        out.append(f"  {'output changes, data inputs quiet, less the clock pins':62s} {output_change:9.4f}")
        out.append(f"  {'data inputs, clock pins quiet':62s} {data_inputs:9.4f}")
        out.append(f"  {'sum of the three parts':62s} {parts:9.4f} {parts_pct:+.4f}%")
        if kept_clock:
            out.append(f"The timer keeps its own activity on the clock pins of {len(kept_clock)} flops when they "
                       "are set quiet, so their")
            out.append("data inputs are that reading less their clock pins alone.")

        # Name the pins whose activity the timer takes from the clock, not from the file
        if unread:
            out.append("")
            out.append(f"{len(unread)} pins take their activity from the timer, not from the activity file:")
            groups = collections.defaultdict(list)
            for pin, density, duty, origin in unread:
                groups[(origin, f"{number(density, pin):.4g}", duty)].append(pin)
            for (origin, density, duty), pins in sorted(groups.items()):
                cell, pin = pins[0].rsplit("/", 1)
                values = saif_pins.get((cell, pin))
                in_file = f"{values[1] / (duration * 1e-12):.4g}" if values else "none"
                out.append(f"  {len(pins):4d} {origin:10s} {density} toggles/s at duty {duty}, such as {pins[0]} "
                           f"(file {in_file})")

        # Give each unit's lines
        out.append("")
        out.append("Total by unit and line:")
        out.append(f"{'unit':16s}" + "".join(f"{code:>8s}" for code in LINE_CODES) + f"{'total':>9s}{'share':>7s}")
        for unit in sorted({unit for (_, unit) in lines}, key=unit_key):
            values = [sum(lines[(code, unit)][:3]) if (code, unit) in lines else 0.0 for code in LINE_CODES]
            out.append(f"{unit:16s}" + "".join(f"{value:8.4f}" for value in values) + f"{sum(values):9.4f}"
                       f"{100.0 * sum(values) / check_total:6.1f}%")
        out.append(f"{'all':16s}" + "".join(f"{sum(line_totals[code]):8.4f}" for code in LINE_CODES)
                   + f"{grand_total:9.4f}")

        # Give the leakage by threshold voltage
        leakage_total = line_totals["5"][2]
        out.append("")
        out.append(f"{'Leakage by threshold voltage':30s} {'cells':>6s} {'leakage':>9s} {'share':>7s} "
                   f"{'per cell (nW)':>14s}")
        for vt in sorted(vt_leakage, key=lambda key: list(VT_NAMES).index(key) if key in VT_NAMES else 9):
            count, leakage = vt_leakage[vt]
            out.append(f"{VT_NAMES.get(vt, vt):30s} {count:6d} {leakage:9.4f} {100.0 * leakage / leakage_total:6.1f}% "
                       f"{1e6 * leakage / count:14.2f}")
        out.append(f"{'all':30s} {sum(count for count, _ in vt_leakage.values()):6d} {leakage_total:9.4f}")

        # List the largest places
        out.append("")
        out.append(f"Largest places, by line and unit:")
        places = sorted(((sum(entry[:3]), line, unit) for (line, unit), entry in lines.items()), reverse=True)
        for total, line, unit in places[:arguments.top]:
            out.append(f"  {total:8.4f} mW {100.0 * total / check_total:5.1f}%  {line} {LINE_TITLES[line]}, {unit}")

        for (line, unit), entry in sorted(lines.items(), key=lambda item: (LINE_CODES.index(item[0][0]),
                                                                           unit_key(item[0][1]))):
            tsv_rows.append([run, line, LINE_TITLES[line], unit] + [f"{value:.6f}" for value in entry[:3]]
                            + [f"{sum(entry[:3]):.6f}", str(entry[3])])
        for vt, (count, leakage) in vt_leakage.items():
            name = VT_NAMES.get(vt, vt)
            tsv_rows.append([run, f"5 {name}", f"leakage of {name} cells", "all", "0.000000", "0.000000",
                             f"{leakage:.6f}", f"{leakage:.6f}", str(count)])
        tsv_rows.append([run, "sum", "sum of the lines", "all"] + [f"{value:.6f}" for value in grand]
                        + [f"{grand_total:.6f}", str(len(cells))])
        tsv_rows.append([run, "check", "power check", "all"] + [f"{value:.6f}" for value in check] + [""])

        # Count the clock's cycles, the gates' openings and the flops' changes
        root = clock_ports[0]
        if root not in saif_nets:
            fail(f"{activities[run]} has no net {root}")
        cycles = saif_nets[root][1] / 2.0
        if cycles < 1:
            fail(f"{activities[run]}: {root} does not toggle")

        # Hold the run's own clock period to the design file's
        # The testbench steps its clock in whole picoseconds, so 833 ps runs as 832 ps; a run at another
        # grade's period lies 12% away.
        run_period_ps = duration / cycles
        print(f"breakdown: {run} runs {root} at {run_period_ps:.1f} ps over {cycles:.0f} cycles")
        if abs(run_period_ps - period_ps) > 0.005 * period_ps:
            fail(f"{activities[run]}: {cycles:.0f} cycles of {root} in {duration:.0f} ps, a period of "
                 f"{run_period_ps:.1f} ps against the design file's {period_ps:.0f} ps")

        def toggles(cell, pin):
            if (cell, pin) not in saif_pins:
                fail(f"{activities[run]} has no activity for {cell}/{pin}")
            return saif_pins[(cell, pin)][1]

        rises = {gate: sum(toggles(*netlist.drivers[net]) for net in netlist.outputs[gate]) / 2.0
                 for gate in netlist.gates}
        rises[None] = cycles
        changes = {flop: sum(toggles(*netlist.drivers[net]) for net in netlist.outputs[flop])
                   for flop in netlist.flops}

        def changed_share(flops, opened):
            return sum(changes[flop] for flop in flops) / (len(flops) * opened) if flops and opened else 0.0

        out += ["", f"Clock gates over the window of {run}, {cycles:.0f} cycles of {root}:"]
        out.append("Open is the share of cycles with a rise of the gated clock, and changed is the share of the flops")
        out.append("below that change in a cycle in which the gate is open (output toggles over flops times open")
        out.append("cycles). Inferred is the count of inferred gates below, CLK the rises per cycle at their clock")
        out.append("pins, and passed the rises per cycle at their outputs. A bank gate clocks its SRAM alone.")
        out.append("")
        out.append(f"{'explicit gate':26s} {'unit':15s} {'open':>6s} {'flops':>6s} {'direct':>6s} {'changed':>8s} "
                   f"{'inferred':>8s} {'CLK':>7s} {'passed':>7s}")
        for gate in [None] + explicit:
            if gate:
                below = tree.flops_below[gate]
                inferred_below = [child for child in tree.gates_below(gate) if classes[child] == "inferred"]
                name, unit = gate[:-len(gate_suffix)], units[gate]
            else:
                below = [flop for flop in netlist.flops if not tree.explicit_of(tree.parent_gate[flop], classes)]
                inferred_below = [child for child in inferred if not tree.explicit_of(child, classes)]
                name, unit = "(ungated trunk)", "trunk"
            clock_rises = sum(rises[tree.gate_parent[child]] for child in inferred_below)
            passed = sum(rises[child] for child in inferred_below)
            row = [name, unit, rises[gate] / cycles, len(below), len(tree.flops_at[gate]),
                   changed_share(below, rises[gate]), len(inferred_below), clock_rises / cycles, passed / cycles]
            out.append(f"{row[0]:26s} {row[1]:15s} {row[2]:6.3f} {row[3]:6d} {row[4]:6d} {row[5]:8.4f} {row[6]:8d} "
                       f"{row[7]:7.1f} {row[8]:7.2f}")
            gate_rows.append([run, "explicit" if gate else "trunk", name, unit, "", "", str(row[3]), str(row[4]),
                              f"{row[2]:.4f}", f"{row[5]:.5f}", str(row[6]), f"{row[7]:.2f}", f"{row[8]:.3f}"])

        # Group the inferred gates by the register of most of their flops
        groups = collections.defaultdict(list)
        for gate in inferred:
            names = collections.Counter(register_group(flop) for flop in tree.flops_below[gate])
            groups[majority(names) if names else "(no flops)"].append(gate)
        out.append("")
        out.append(f"{'inferred gates by register':36s} {'above':20s} {'gates':>5s} {'flops':>6s} {'open':>7s} "
                   f"{'changed':>8s} {'CLK':>7s} {'passed':>7s}")
        for key in sorted(groups, key=lambda name: (unit_key(unit_of_name(name) or "top"), name)):
            members = groups[key]
            below = [flop for gate in members for flop in tree.flops_below[gate]]
            opened = sum(rises[gate] for gate in members)
            flop_opened = sum(rises[tree.parent_gate[flop]] for flop in below)
            changed = sum(changes[flop] for flop in below) / flop_opened if flop_opened else 0.0
            above = majority(collections.Counter(tree.explicit_of(gate, classes) or "trunk" for gate in members))
            above = above[:-len(gate_suffix)] if above.endswith(gate_suffix) else above
            clock_rises = sum(rises[tree.gate_parent[gate]] for gate in members)
            out.append(f"{key:36s} {above:20s} {len(members):5d} {len(below):6d} {opened / (len(members) * cycles):7.4f} "
                       f"{changed:8.4f} {clock_rises / cycles:7.1f} {opened / cycles:7.3f}")
            gate_rows.append([run, "inferred", key, unit_of_name(key) or "top", above, str(len(members)),
                              str(len(below)), "", f"{opened / (len(members) * cycles):.4f}", f"{changed:.5f}", "",
                              f"{clock_rises / cycles:.2f}", f"{opened / cycles:.3f}"])

        # Count the store entries' writes against the pushes that step the write select
        out.append("")
        out.append("Queue store writes: an entry is written at each rise of its gates, and a push into the store")
        out.append("steps the one-hot write select, which toggles two of its flops.")
        out.append(f"{'queue':16s} {'entries':>7s} {'writes':>7s} {'pushes':>7s} {'without a push':>15s} "
                   f"{'bits written per cycle':>23s}")
        # An entry is an array row (store[i][bit]) up to 1.3 and a register of its own
        # (gen_entry[i].store[bit]) from 1.4.
        entry_pattern = r"(?:store\[(\d+)\]|gen_entry\[(\d+)\]\.store)\[\d+\]"
        queues = sorted({flop.split(".u_queue.")[0] for flop in netlist.flops
                         if re.search(r"\.u_queue\." + entry_pattern, flop.replace("\\", ""))})
        if not queues:
            fail("no queue store entries found")
        for node in queues:
            prefix = f"{node}.u_queue."
            entry_gates = collections.defaultdict(set)
            entry_bits = collections.Counter()
            for flop in netlist.flops:
                match = re.match(re.escape(prefix) + entry_pattern, flop.replace("\\", ""))
                if match:
                    entry = int(match.group(1) or match.group(2))
                    entry_gates[entry].add(tree.parent_gate[flop])
                    entry_bits[entry] += 1
            selects = [flop for flop in netlist.flops if flop.startswith(prefix + "write_select[")]
            if not selects:
                fail(f"{node} has store entries and no write select")
            writes = 0.0
            bits = 0.0
            for entry, entry_gate_set in entry_gates.items():
                counts = {rises[gate] for gate in entry_gate_set}
                if len(counts) != 1:
                    fail(f"the gates of store entry {entry} of {prefix} open in different counts of cycles: {sorted(counts)}")
                writes += counts.pop()
                bits += entry_bits[entry] * rises[next(iter(entry_gate_set))]
            pushes = sum(changes[flop] for flop in selects) / 2.0
            share = 100.0 * (writes - pushes) / writes if writes else 0.0
            out.append(f"{node + '.u_queue':16s} {len(entry_gates):7d} {writes:7.0f} {pushes:7.0f} "
                       f"{writes - pushes:7.0f} ({share:5.1f}%) {bits / cycles:23.1f}")

    # Put the runs side by side
    summary_lines = ["", f"{'Line':34s}" + "".join(f"{run:>14s}" for run in arguments.runs)]
    for code, title in LINES + [("sum", "sum of the lines"), ("check", "power check")]:
        label = f"{code} {title}" if code in LINE_TITLES else title
        summary_lines.append(f"{label:34s}" + "".join(f"{summary[code][run]:14.4f}" for run in arguments.runs))
    summary_lines.append(f"{'difference':34s}" + "".join(
        f"{100.0 * (summary['sum'][run] - summary['check'][run]) / summary['check'][run]:13.4f}%"
        for run in arguments.runs))

    # Write the report and the tables
    report_path = os.path.join(arguments.out, "breakdown.txt")
    with open(report_path, "w") as handle:
        handle.write("\n".join(header + summary_lines + [line for section in sections for line in section]) + "\n")
    with open(os.path.join(arguments.out, "breakdown.tsv"), "w") as handle:
        handle.write("\t".join(["run", "line", "title", "unit", "internal_mw", "switching_mw", "leakage_mw",
                                "total_mw", "cells"]) + "\n")
        handle.writelines("\t".join(row) + "\n" for row in tsv_rows)
    with open(os.path.join(arguments.out, "gates.tsv"), "w") as handle:
        handle.write("\t".join(["run", "kind", "name", "unit", "above", "gates", "flops", "direct_flops",
                                "open_share", "changed_share", "inferred_gates", "inferred_clock_rises_per_cycle",
                                "passed_per_cycle"]) + "\n")
        handle.writelines("\t".join(row) + "\n" for row in gate_rows)
    print(f"breakdown: report {report_path}", flush=True)
    for message in failed:
        print(f"breakdown: FAIL, {message}")
    if failed:
        sys.exit(1)
    print(f"breakdown: PASS, the lines of {', '.join(arguments.runs)} add up to the power check's totals "
          f"within {arguments.tolerance_pct:g}%")


if __name__ == "__main__":
    main()
