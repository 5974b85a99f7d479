#!/usr/bin/env python3
"""Corner ratios of the kit's flops and the SRAM derates"""

import argparse
import math
import os
import re
import sys

CELLS = ["DFFHQNx1", "DFFHQNx2", "DFFHQNx3", "SDFHx1", "SDFHx2"]
FLAVORS = {"RVT": "R", "LVT": "L"}
CORNERS = ["SS", "TT", "FF"]
SRAM = "fakeram_256x64"
ARCS = ["clock-to-output", "setup", "hold"]
CONSTRAINTS = ("rise_constraint", "fall_constraint")
MEANINGFUL_PS = 10.0
# Margin of an instance with only a typical view, on top of the corner ratio
TYPICAL_ONLY = 0.10


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.args == [name])]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse(path):
    """Read a Liberty file into nested groups, keeping simple and complex attributes"""
    with open(path) as handle:
        items = tokens(handle.read())
    root = Group("file", [])
    stack = [root]
    position = 0
    while position < len(items):
        item = items[position]
        if item == "}":
            if len(stack) == 1:
                raise LibertyError(f"{path}: unbalanced braces")
            stack.pop()
            position += 1
            continue
        if item == ";":
            position += 1
            continue
        if position + 1 < len(items) and items[position + 1] == ":":
            end = items.index(";", position) if ";" in items[position:] else len(items)
            stack[-1].attributes[item] = " ".join(items[position + 2:end]).strip('"')
            position = end + 1
            continue
        if position + 1 < len(items) and items[position + 1] == "(":
            if ")" not in items[position:]:
                raise LibertyError(f"{path}: unclosed parenthesis after {item}")
            close = items.index(")", position)
            args = [value.strip('"') for value in items[position + 2:close] if value != ","]
            if close + 1 < len(items) and items[close + 1] == "{":
                group = Group(item, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].attributes.setdefault(item, args)
                position = close + 1
            continue
        raise LibertyError(f"{path}: cannot read the Liberty near '{' '.join(items[position:position + 6])}'")
    if len(stack) != 1:
        raise LibertyError(f"{path}: unbalanced braces")
    return root.groups[0]


class Table:
    def __init__(self, group, where):
        try:
            self.rows = [float(value) for value in group.attributes["index_1"][0].split(",")]
            second = group.attributes.get("index_2")
            self.columns = [float(value) for value in second[0].split(",")] if second else [0.0]
            values = [float(value) for text in group.attributes["values"] for value in text.split(",")]
        except (KeyError, ValueError) as error:
            raise LibertyError(f"{where}: table without readable indices or values ({error})")
        if len(values) != len(self.rows) * len(self.columns):
            raise LibertyError(f"{where}: {len(values)} values for a {len(self.rows)}x{len(self.columns)} table")
        self.values = [values[row * len(self.columns):(row + 1) * len(self.columns)] for row in range(len(self.rows))]
        self.where = where

    def at(self, first, second):
        """Interpolate bilinearly, and refuse a point outside the table"""
        def bracket(axis, value):
            if len(axis) == 1:
                return 0, 0, 0.0
            if not axis[0] <= value <= axis[-1]:
                raise LibertyError(f"{self.where}: {value} lies outside the table's {axis[0]} to {axis[-1]}")
            for index in range(len(axis) - 1):
                if value <= axis[index + 1]:
                    return index, index + 1, (value - axis[index]) / (axis[index + 1] - axis[index])
            return len(axis) - 2, len(axis) - 1, 1.0

        low_row, high_row, row_share = bracket(self.rows, first)
        low_column, high_column, column_share = bracket(self.columns, second)
        top = self.values[low_row][low_column] * (1 - column_share) + self.values[low_row][high_column] * column_share
        bottom = self.values[high_row][low_column] * (1 - column_share) + self.values[high_row][high_column] * column_share
        return top * (1 - row_share) + bottom * row_share


def arc_tables(cell, pin_name, timing_type, where):
    """Return the tables of one arc of a cell, by table name"""
    pins = cell.find("pin", pin_name)
    if not pins:
        raise LibertyError(f"{where}: no pin {pin_name}")
    tables = {}
    for timing in pins[0].find("timing"):
        if timing.attributes.get("timing_type") == timing_type and timing.attributes.get("related_pin") == "CLK":
            if "when" in timing.attributes:
                continue
            for group in timing.groups:
                tables[group.kind] = Table(group, f"{where}/{pin_name}/{timing_type}/{group.kind}")
    if not tables:
        raise LibertyError(f"{where}: no {timing_type} arc on {pin_name}")
    return tables


def ceil_hundredth(value):
    return math.ceil(round(value * 100, 6)) / 100


def floor_hundredth(value):
    return math.floor(round(value * 100, 6)) / 100


def sram_pins(kit):
    """Return the SRAM's characterized input slews in ps and its lightest output load and input load in fF"""
    path = os.path.join(kit, f"{SRAM}.lib")
    library = parse(path)
    cells = library.find("cell", SRAM)
    if not cells:
        raise LibertyError(f"{path}: no cell {SRAM}")
    outputs = cells[0].find("bus", "rd_out")
    inputs = cells[0].find("bus", "addr_in")
    if not outputs or not inputs or "capacitance" not in inputs[0].attributes:
        raise LibertyError(f"{path}: no rd_out arc or addr_in capacitance")
    delays = [group for timing in outputs[0].find("timing") for group in timing.find("cell_rise")]
    if not delays:
        raise LibertyError(f"{path}: no clock-to-output table on rd_out")
    table = Table(delays[0], f"{path}/rd_out/cell_rise")
    # The macro's view is in ns and pF, the flops' in ps and fF.
    slews = [1000 * slew for slew in table.rows]
    loads = [1000 * load for load in table.columns]
    return slews, loads, 1000 * float(inputs[0].attributes["capacitance"])


def flop_arcs(cell, slew, load, where):
    """Return the clock-to-output, setup and hold of a flop in ps, each the worse of rise and fall"""
    delay = arc_tables(cell, "QN", "rising_edge", where)
    setup = arc_tables(cell, "D", "setup_rising", where)
    hold = arc_tables(cell, "D", "hold_rising", where)
    for tables, names in ((delay, ("cell_rise", "cell_fall")), (setup, CONSTRAINTS), (hold, CONSTRAINTS)):
        for name in names:
            if name not in tables:
                raise LibertyError(f"{where}: no {name} table")
    return {
        "clock-to-output": max(delay[name].at(slew, load) for name in ("cell_rise", "cell_fall")),
        "setup": max(setup[name].at(slew, slew) for name in CONSTRAINTS),
        "hold": max(hold[name].at(slew, slew) for name in CONSTRAINTS),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"),
                        help="folder of the kit's NLDM Liberty files")
    parser.add_argument("--slew", type=float, default=40.0, help="clock and data slew of the table, in ps")
    args = parser.parse_args()

    try:
        # Take the operating point from the SRAM's own view
        slews, loads, input_load = sram_pins(args.kit)
        load = loads[0]
        sweep = sorted({slews[0], args.slew, 2 * args.slew, slews[-1]})
        print(f"corner ratios: {SRAM} is characterized from {slews[0]:g} to {slews[-1]:g} ps and from {loads[0]:g} "
              f"to {loads[-1]:g} fF, with {input_load:g} fF input pins")
        print(f"corner ratios: flops loaded with {load:g} fF, slews of {', '.join('%g' % slew for slew in sweep)} ps")

        # Read the flops' arcs at every corner
        values = {}
        for flavor, suffix in FLAVORS.items():
            for corner in CORNERS:
                path = os.path.join(args.kit, f"asap7sc7p5t_SEQ_{flavor}_{corner}_nldm_220123.lib")
                if not os.path.exists(path):
                    raise LibertyError(f"no library {path}")
                print(f"corner ratios: reading {os.path.basename(path)}")
                library = parse(path)
                for name in CELLS:
                    cell_name = f"{name}_ASAP7_75t_{suffix}"
                    cells = library.find("cell", cell_name)
                    if not cells:
                        raise LibertyError(f"{os.path.basename(path)}: no cell {cell_name}")
                    for slew in sweep:
                        where = f"{os.path.basename(path)}/{cell_name}"
                        values.setdefault((flavor, name, slew), {})[corner] = flop_arcs(cells[0], slew, load, where)
    except (LibertyError, OSError) as error:
        sys.exit(f"corner ratios: FAIL, {error}")

    # Print each flop at the table's slew
    print(f"corner ratios: TT value in ps, SS/TT and FF/TT at {args.slew:g} ps and {load:g} fF")
    print("%-4s %-9s" % ("vt", "cell") + "".join("%24s" % arc for arc in ARCS))
    for flavor in FLAVORS:
        for name in CELLS:
            corners = values[(flavor, name, args.slew)]
            line = "%-4s %-9s" % (flavor, name)
            for arc in ARCS:
                typical = corners["TT"][arc]
                line += "%24s" % f"{typical:6.1f} {corners['SS'][arc] / typical:6.2f} {corners['FF'][arc] / typical:6.2f}"
            print(line)

    # Take the range of each ratio over flops, flavors and slews
    # Leave out setup and hold times under MEANINGFUL_PS at TT. Such a time changes sign between
    # corners, and its ratio then means nothing.
    ranges = {}
    print(f"corner ratios: range over {len(CELLS)} flops, {len(FLAVORS)} flavors and {len(sweep)} slews")
    for arc in ARCS:
        slow, fast, skipped = [], [], 0
        for corners in values.values():
            typical = corners["TT"][arc]
            if typical < MEANINGFUL_PS:
                skipped += 1
                continue
            slow.append(corners["SS"][arc] / typical)
            fast.append(corners["FF"][arc] / typical)
        if not slow:
            sys.exit(f"corner ratios: FAIL, no {arc} time of at least {MEANINGFUL_PS:g} ps")
        ranges[arc] = (min(slow), max(slow), min(fast), max(fast))
        print(f"  {arc:16s} SS/TT {min(slow):.3f} to {max(slow):.3f}, FF/TT {min(fast):.3f} to {max(fast):.3f}"
              + (f", {skipped} points under {MEANINGFUL_PS:g} ps left out" if skipped else ""))

    # Derive the macro's derates, each rounded outward
    # The timer scales a setup check by the late -cell_check derate and a hold check by the early one,
    # so both check derates lie above 1. The hold check takes no credit for the flops' shorter hold at
    # FF, because the same derate serves the typical corner.
    late, early = 1 + TYPICAL_ONLY, 1 - TYPICAL_ONLY
    slowest_output, fastest_output = ranges["clock-to-output"][1], ranges["clock-to-output"][2]
    slowest_setup, fastest_hold = ranges["setup"][1], ranges["hold"][3]
    print("corner ratios: derates of the macro")
    print(f"  -cell_delay -late  {ceil_hundredth(slowest_output * late):.2f}  SS/TT clock-to-output "
          f"{slowest_output:.3f} x {late:.2f}")
    print(f"  -cell_delay -early {floor_hundredth(fastest_output * early):.2f}  FF/TT clock-to-output "
          f"{fastest_output:.3f} x {early:.2f}")
    print(f"  -cell_check -late  {ceil_hundredth(slowest_setup * late):.2f}  SS/TT setup {slowest_setup:.3f} x {late:.2f}")
    print(f"  -cell_check -early {ceil_hundredth(max(1.0, fastest_hold) * late):.2f}  FF/TT hold "
          f"{fastest_hold:.3f}, at least 1, x {late:.2f}")
    print("corner ratios: PASS")


if __name__ == "__main__":
    main()
