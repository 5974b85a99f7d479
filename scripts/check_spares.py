#!/usr/bin/env python3
"""Spare cell and revision partner check of cep_top"""

import argparse
import fnmatch
import os
import re
import sys

import numpy

from check_floorplan import Check, load_used_spares, read_def, read_settings

SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP)")
GATES = re.compile(r"^ICG")
FLOPS = re.compile(r"^(SDF|DFF)")


def read_lef_cells(paths):
    """Size and pin directions of each macro, supplies left out."""
    cells = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro, pin = words[1], None
                cells[macro] = {"size": (0.0, 0.0), "pins": {}}
            elif not macro:
                continue
            elif words[:1] == ["SIZE"] and pin is None:
                cells[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"]:
                pin = words[1]
                cells[macro]["pins"][pin] = "INPUT"
            elif words[:1] == ["DIRECTION"] and pin:
                cells[macro]["pins"][pin] = words[1]
            elif words[:1] == ["USE"] and pin and words[1] in ("POWER", "GROUND"):
                del cells[macro]["pins"][pin]
                pin = None
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
                pin = None
    return cells


def read_netlist(path):
    """Instances of the top module with their masters and pin nets."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for found in pattern.finditer(text):
        master, name, body = found.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
            net = net.strip().replace("\\", "")
            if net:
                pins[pin] = net
        instances[name.replace("\\", "")] = (master, pins)
    return instances


def connections_from_def(design):
    """Pin nets and net members of the DEF, in the netlist's form."""
    pins = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            if inst != "PIN":
                pins.setdefault(inst, {})[pin] = net
    return pins


def net_members(pins_by_inst):
    members = {}
    for inst, pins in pins_by_inst.items():
        for pin, net in pins.items():
            members.setdefault(net, []).append((inst, pin))
    return members


def grid_points(settings, design, cells, halo):
    """Grid points of the clusters off the banks and their keep-outs, in the flow's order."""
    rows = design["rows"]
    core_x1 = max(x + width for x, y, width in rows)
    core_y1 = max(y for x, y, width in rows) + float(settings["row_height"])
    width, height = cells[settings["sram_master"]]["size"]
    banks = []
    for name, (master, location) in design["components"].items():
        if master == settings["sram_master"] and location:
            x, y, orient = location
            banks.append((x - halo, y - halo, x + width + halo, y + height + halo))
    origin_x, origin_y = (float(value) for value in settings["spare_origin"].split())
    pitch_x, pitch_y = (float(value) for value in settings["spare_pitch"].split())
    points = []
    y = origin_y
    row = 0
    while y < core_y1 - 1e-6:
        x = origin_x
        column = 0
        while x < core_x1 - 1e-6:
            if not any(x0 - 1e-6 <= x <= x1 + 1e-6 and y0 - 1e-6 <= y <= y1 + 1e-6 for x0, y0, x1, y1 in banks):
                points.append((x, y))
            column += 1
            x = origin_x + column * pitch_x
        row += 1
        y = origin_y + row * pitch_y
    return points, len(banks)


def check_view(check, view, pins_by_inst, masters, cells, clusters, tie_kind, used):
    """Inputs tied low by the cluster's tie, outputs open, clocks on a clock net, no spare flop on a chain.

    A spare that a metal change uses is logic: its inputs are connected and each output drives a load.
    """
    print(f"check: spare connections in the {view}")
    faults = len(check.failures)
    members = net_members(pins_by_inst)
    for index, names in clusters.items():
        tie = names.get(tie_kind)
        if tie is None:
            continue
        tie_master = tie[1]
        tie_pins = pins_by_inst.get(tie[0], {})
        outputs = [pin for pin, direction in cells[tie_master]["pins"].items() if direction == "OUTPUT"]
        low = tie_pins.get(outputs[0]) if outputs else None
        if not check.expect(low is not None, f"{view}: tie {tie[0]} drives no net"):
            continue
        cluster_names = {name for name, master in names.values()}
        strangers = [inst for inst, pin in members.get(low, []) if inst not in cluster_names]
        check.expect(not strangers or tie[0] in used, f"{view}: tie {tie[0]} also drives {', '.join(sorted(strangers)[:3])}")
        for kind, (name, master) in names.items():
            if kind == tie_kind:
                continue
            pins = pins_by_inst.get(name, {})
            for pin, direction in cells[master]["pins"].items():
                net = pins.get(pin)
                loads = [member for member in members.get(net, []) if member != (name, pin)] if net else []
                if name in used and direction == "OUTPUT":
                    check.expect(loads, f"{view}: used spare output {name}/{pin} drives no load")
                elif name in used and pin != "CLK":
                    check.expect(net is not None, f"{view}: used spare input {name}/{pin} is unconnected")
                elif direction == "OUTPUT":
                    check.expect(not loads, f"{view}: spare output {name}/{pin} drives {len(loads)} pins, such as {loads[:1]}")
                elif pin == "CLK" and re.match(r"^(SDF|ICG)", master):
                    drivers = [(inst, term) for inst, term in loads if not inst.startswith("spare_")
                               and cells.get(masters.get(inst), {}).get("pins", {}).get(term) == "OUTPUT"]
                    check.expect(net is not None and net != low and drivers,
                                 f"{view}: clock pin {name}/{pin} is on no driven clock net ({net})")
                else:
                    check.expect(net == low, f"{view}: spare input {name}/{pin} is on {net}, not tied low by {tie[0]}")
            if master.startswith("SDF") and name not in used:
                chained = [member for pin in ("SI", "QN") if pins.get(pin) != low
                           for member in members.get(pins.get(pin), []) if member[1] == "SI" and member[0] != name]
                check.expect(not chained, f"{view}: spare flop {name} is on a scan chain, beside {chained[:1]}")
    print(f"  {len(check.failures) - faults} findings")


def runs_every_cycle(net, drivers, pins_by_inst, masters, cells):
    """Whether a clock net has no clock gate above it, passing the buffers and inverters of the tree."""
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            return True
        master = masters.get(driver)
        if GATES.match(master or ""):
            return False
        inputs = [pin for pin, direction in cells.get(master, {}).get("pins", {}).items() if direction == "INPUT"]
        if len(inputs) != 1:
            return True
        net = pins_by_inst.get(driver, {}).get(inputs[0])
    return False


def check_free_running(check, view, pins_by_inst, masters, cells, components, reach, used, unit_spares, unit_kind):
    """A spare flop of its own on a free-running clock within reach of each unit with registers on such a clock.

    A unit is the first level of a register's name, and registers at the top level form one more,
    whose own spare is named for 'top'. A change only reports what it leaves, as for the spare types.
    """
    print(f"check: spare flops on a free-running clock beside each unit, in the {view}")
    faults = len(check.failures)
    drivers = {}
    for inst, pins in pins_by_inst.items():
        for pin, net in pins.items():
            if cells.get(masters.get(inst), {}).get("pins", {}).get(pin) == "OUTPUT":
                drivers[net] = inst

    def centre(name):
        master, location = components.get(name, (None, None))
        if location is None or master not in cells:
            return None
        width, height = cells[master]["size"]
        return location[0] + width / 2, location[1] + height / 2

    free = {}
    units = {}
    for name, master in masters.items():
        if not FLOPS.match(master or ""):
            continue
        net = pins_by_inst.get(name, {}).get("CLK")
        if net is None or not runs_every_cycle(net, drivers, pins_by_inst, masters, cells):
            continue
        place = centre(name)
        if place is None:
            continue
        if name.startswith("spare_"):
            if name not in used:
                free[name] = (place, net)
        else:
            unit = name.split(".", 1)[0] if "." in name else "top level"
            units.setdefault(unit, []).append((name, place))
    if not check.expect(units, f"{view}: no register runs on a free-running clock"):
        return
    print(f"  {len(free)} free spare flops on a free-running clock: {' '.join(sorted(free))}")
    strangers = sorted(set(unit_spares) - {"top" if unit == "top level" else unit for unit in units})
    check.expect(not strangers, f"{view}: spare flops of their own for {', '.join(strangers)}, "
                                f"which have no register on a free-running clock")
    for unit, registers in sorted(units.items()):
        own = unit_spares.get("top" if unit == "top level" else unit, {}).get(unit_kind, ("", ""))[0]
        best = None
        if own in free:
            (spare_x, spare_y), net = free[own]
            for register, (x, y) in registers:
                distance = abs(spare_x - x) + abs(spare_y - y)
                if best is None or distance < best[0]:
                    best = (distance, own, net, register, spare_x - x, spare_y - y)
        if best is None:
            check.expect(bool(used), f"{view}: unit {unit} has no spare flop of its own on a free-running clock"
                                     f"{' (' + own + ' is on a gated clock or missing)' if own else ''}")
            continue
        distance, spare, net, register, offset_x, offset_y = best
        beyond = "" if distance <= reach else f", beyond {reach:.3f} um"
        print(f"  {unit}: {len(registers)} registers, own {spare} on {net}, {distance:.1f} um "
              f"({offset_x:+.1f}, {offset_y:+.1f}) from {register}{beyond}")
        if not used:
            check.expect(distance <= reach, f"{view}: the unit's own spare flop {spare} lies "
                                            f"{distance:.1f} um from unit {unit}, beyond the cluster spacing of {reach:.3f} um")
    print(f"  {len(check.failures) - faults} findings")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--netlist", required=True, help="netlist of the same layout")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--rtl", action="append", default=[], help="RTL file, to tell whether the revision bits exist")
    parser.add_argument("--spares", default="", help="spares that a metal change uses")
    args = parser.parse_args()

    check = Check()
    inputs = [args.layout, args.netlist, args.settings] + args.lef + args.rtl
    if args.spares:
        inputs.append(args.spares)
    for path in inputs:
        if not os.path.exists(path):
            print(f"spares: FAIL, {path} is missing")
            sys.exit(1)
    used = load_used_spares(args.spares, "spares")
    print(f"check: reading {args.settings}, {args.layout} and {args.netlist}", flush=True)
    settings = read_settings(args.settings)
    cells = read_lef_cells(args.lef)
    design = read_def(args.layout)
    status = design["status"]
    netlist = read_netlist(args.netlist)
    components = design["components"]
    if not components or not netlist:
        print(f"spares: FAIL, no components in {args.layout} or no instances in {args.netlist}")
        sys.exit(1)

    # Spare mix and grid from the settings
    words = settings["spare_mix"].split()
    mix = dict(zip(words[0::2], words[1::2]))
    tie_kind, tie_master = settings["spare_tie"].split()
    kinds = dict(mix, **{tie_kind: tie_master})
    limit = float(settings["spare_distance_limit"])
    points, bank_count = grid_points(settings, design, cells, float(settings["bank_halo"]))
    pitch_x, pitch_y = (float(value) for value in settings["spare_pitch"].split())
    row_height = float(settings["row_height"])
    check.expect(bank_count == 12, f"{bank_count} banks in {args.layout}, expected 12")

    # Gather the spares by cluster
    print("check: clusters against the grid")
    clusters = {}
    unit_spares = {}
    unit_kind, unit_master = settings["spare_unit_flop"].split()
    unit_kinds = {unit_kind: unit_master, tie_kind: tie_master}
    strays = []
    for name, (master, location) in components.items():
        found = re.match(r"^spare_c(\d{2})_(\w+)$", name)
        own = re.match(r"^spare_f_(\w+)_([a-z]+)$", name)
        if not name.startswith("spare_"):
            continue
        if own and own.group(2) in unit_kinds:
            unit_spares.setdefault(own.group(1), {})[own.group(2)] = (name, master)
            continue
        if not found or found.group(2) not in kinds:
            strays.append(name)
            continue
        clusters.setdefault(int(found.group(1)), {})[found.group(2)] = (name, master)
    check.expect(not strays, f"spare cells outside the mix: {', '.join(sorted(strays)[:5])}")
    unknown = sorted(name for name in used if name not in components or name in strays)
    check.expect(not unknown, f"used spares {', '.join(unknown[:3])} are no spare cells of {args.layout}")
    extra = sorted(set(clusters) - set(range(len(points))))
    check.expect(not extra, f"clusters {extra} are not on the grid of {len(points)} points")
    spare_area = 0.0
    spare_count = 0
    centres = {}
    for index, (grid_x, grid_y) in enumerate(points):
        names = clusters.get(index, {})
        if not check.expect(names, f"cluster {index:02d} is missing at ({grid_x:.3f}, {grid_y:.3f})"):
            continue
        for kind, master in kinds.items():
            if check.expect(kind in names, f"cluster {index:02d} lacks its {kind}"):
                check.expect(names[kind][1] == master, f"{names[kind][0]} is a {names[kind][1]}, expected {master}")
                check.expect(status.get(names[kind][0]) == "FIXED", f"{names[kind][0]} is {status.get(names[kind][0])}, not FIXED")
                check.expect(names[kind][0] in netlist, f"{names[kind][0]} is missing from the netlist")
        boxes = []
        for kind, (name, master) in names.items():
            x, y, orient = components[name][1]
            width, height = cells[master]["size"]
            boxes.append((x, y, x + width, y + height))
            spare_area += width * height
            spare_count += 1
            if name not in used:
                centres.setdefault(master, []).append((x + width / 2, y + height / 2))
        x0 = min(box[0] for box in boxes)
        x1 = max(box[2] for box in boxes)
        y0 = min(box[1] for box in boxes)
        centre_x, centre_y = (x0 + x1) / 2, y0 + row_height / 2
        offset = abs(centre_x - grid_x) + abs(centre_y - grid_y)
        check.expect(abs(centre_x - grid_x) <= pitch_x / 2 and abs(centre_y - grid_y) <= pitch_y / 2,
                     f"cluster {index:02d} stands {offset:.1f} um from its grid point")
        if any(name not in used for name, master in names.values()):
            centres.setdefault("cluster", []).append((centre_x, centre_y))
        print(f"  cluster {index:02d} at ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y0 + row_height:.3f}) um, "
              f"{offset:.2f} um from grid point ({grid_x:.3f}, {grid_y:.3f}), {len(names)} cells: "
              + " ".join(sorted(names)))
    print(f"  {len(clusters)} of {len(points)} clusters, {spare_count} cells, {spare_area:.1f} um2")

    # Each unit's own spare flop and its tie, fixed
    print("check: spare flops of the units on the free-running clock")
    for unit, names in sorted(unit_spares.items()):
        for kind, master in unit_kinds.items():
            if check.expect(kind in names, f"unit spares of {unit} lack their {kind}"):
                name = names[kind][0]
                check.expect(names[kind][1] == master, f"{name} is a {names[kind][1]}, expected {master}")
                check.expect(status.get(name) == "FIXED", f"{name} is {status.get(name)}, not FIXED")
                check.expect(name in netlist, f"{name} is missing from the netlist")
                width, height = cells[names[kind][1]]["size"]
                spare_area += width * height
        print(f"  {unit}: " + " ".join(f"{name} at ({components[name][1][0]:.3f}, {components[name][1][1]:.3f})"
                                       for name, master in sorted(names.values())))
    print(f"  {len(unit_spares)} units with a spare flop of their own")
    if used:
        touched = {index: [kind for kind, (name, master) in names.items() if name in used]
                   for index, names in clusters.items()}
        touched = {index: kinds_used for index, kinds_used in touched.items() if kinds_used}
        whole = len(clusters) - len(touched)
        free = spare_count - sum(len(kinds_used) for kinds_used in touched.values())
        print(f"  after the change: {whole} clusters whole, {free} of {spare_count} cells free")
        for index, kinds_used in sorted(touched.items()):
            print(f"  cluster {index:02d}: {len(clusters[index]) - len(kinds_used)} of {len(clusters[index])} cells free, "
                  f"used {' '.join(sorted(kinds_used))}")

    # Check the ties, outputs and clocks in both views
    def_pins = connections_from_def(design)
    def_members = net_members(def_pins)
    def_masters = {name: master for name, (master, location) in components.items()}
    groups = dict(clusters)
    groups.update({f"unit {unit}": names for unit, names in unit_spares.items()})
    check_view(check, "DEF", def_pins, def_masters, cells, groups, tie_kind, used)
    netlist_pins = {name: pins for name, (master, pins) in netlist.items()}
    netlist_masters = {name: master for name, (master, pins) in netlist.items()}
    check_view(check, "netlist", netlist_pins, netlist_masters, cells, groups, tie_kind, used)

    # Find a free-running spare flop beside each unit on the free-running clock, in both views
    # The reach is the smaller pitch of the grid, the spacing of neighbouring clusters in a row.
    reach = min(pitch_x, pitch_y)
    print(f"check: free-running spare flops, at most {reach:.3f} um from each unit on the free-running clock")
    check_free_running(check, "DEF", def_pins, def_masters, cells, components, reach, used, unit_spares, unit_kind)
    check_free_running(check, "netlist", netlist_pins, netlist_masters, cells, components, reach, used, unit_spares, unit_kind)

    # List the used spares with the nets they drive, and a flop's register and clock
    if used:
        print(f"check: spares used by {args.spares}")
        for name, register in sorted(used.items()):
            master = def_masters.get(name)
            if master not in cells:
                continue
            pins = def_pins.get(name, {})
            drives = [f"{pins.get(pin)} ({len(def_members.get(pins.get(pin), [])) - 1} loads)"
                      for pin, direction in cells[master]["pins"].items() if direction == "OUTPUT"]
            if master.startswith("SDF"):
                check.expect(register is not None, f"used spare flop {name} names no register")
                role = f"register {register}, clock {pins.get('CLK')}"
            else:
                check.expect(register is None, f"used spare {name} is logic but names register {register}")
                role = "logic"
            print(f"  {name} {master}: {role}, drives {', '.join(drives)}")

    # Measure the distance from each logic cell to its nearest spare of each type
    if used:
        print(f"check: distance from a logic cell to the nearest free spare after the change, "
              f"{limit:.1f} um allowed before any change")
    else:
        print(f"check: distance from a logic cell to the nearest spare, limit {limit:.1f} um")
    logic = []
    logic_area = 0.0
    for name, (master, location) in components.items():
        if name.startswith("spare_") or name.endswith(".u_partner") or SKIPPED.match(master) or location is None:
            continue
        if master == settings["sram_master"] or master not in cells:
            continue
        width, height = cells[master]["size"]
        logic.append((location[0] + width / 2, location[1] + height / 2))
        logic_area += width * height
    print(f"  {len(logic)} logic cells, {logic_area:.1f} um2; the spares add {100 * spare_area / logic_area:.2f}% of that")
    logic = numpy.array(logic)
    types = sorted(set(mix.values())) + ["cluster"]
    # A change only reports what it leaves for the next one, since it moves no spare.
    for master in types:
        places = numpy.array(centres.get(master, []))
        if used and not len(places):
            print(f"  {master}: none free")
            continue
        if not check.expect(len(places) > 0, f"no spare {master}"):
            continue
        nearest = numpy.full(len(logic), numpy.inf)
        for place in places:
            nearest = numpy.minimum(nearest, numpy.abs(logic[:, 0] - place[0]) + numpy.abs(logic[:, 1] - place[1]))
        worst = int(numpy.argmax(nearest))
        label = "cluster centre" if master == "cluster" else master
        beyond = ", beyond the limit" if used and master != "cluster" and nearest[worst] > limit else ""
        print(f"  {label}: {len(places)} {'free' if used else 'placed'}, largest distance {nearest[worst]:.1f} um "
              f"(logic cell at {logic[worst][0]:.1f}, {logic[worst][1]:.1f}){beyond}")
        if master != "cluster" and not used:
            check.expect(nearest[worst] <= limit, f"a logic cell lies {nearest[worst]:.1f} um from the nearest {master}")

    # Pair each revision tie with its partner
    print("check: revision ties and partners")
    high_master, low_master = settings["revision_masters"].split()
    expected = 0
    if any(re.search(r"^\s*module\s+cep_revision_bit\b", open(path).read(), re.M) for path in args.rtl):
        expected = int(settings["revision_count"])
    ties = sorted(name for name in components if fnmatch.fnmatchcase(name, settings["revision_pattern"]))
    check.expect(len(ties) == expected, f"{len(ties)} revision ties in the layout, expected {expected}")
    if not expected:
        print("  no module cep_revision_bit in the RTL, so no revision ties are expected")
    revision = 0
    for tie in ties:
        bit = int(re.search(r"u_revision(\d+)", tie).group(1))
        partner = f"u_cfg.u_revision{bit}.u_partner"
        tie_master_found = components[tie][0]
        if not check.expect(partner in components, f"revision bit {bit}: no partner {partner}"):
            continue
        partner_master = components[partner][0]
        check.expect({tie_master_found, partner_master} == {high_master, low_master},
                     f"revision bit {bit}: {tie_master_found} and {partner_master} are not one tie of each kind")
        for name in (tie, partner):
            check.expect(status.get(name) == "FIXED", f"revision bit {bit}: {name} is {status.get(name)}, not FIXED")
        tie_x, tie_y, orient = components[tie][1]
        partner_x, partner_y, orient = components[partner][1]
        tie_width = cells[tie_master_found]["size"][0]
        partner_width = cells[partner_master]["size"][0]
        gap = max(partner_x - (tie_x + tie_width), tie_x - (partner_x + partner_width))
        distance = abs(tie_x + tie_width / 2 - partner_x - partner_width / 2) + abs(tie_y - partner_y)
        check.expect(abs(tie_y - partner_y) < 1e-3 and abs(gap) < 1e-3,
                     f"revision bit {bit}: partner stands {distance:.3f} um from the tie, not beside it in its row")
        # Find which cell of the pair drives the bit, which a metal change may have moved to the partner
        loads = {}
        for name in (tie, partner):
            nets = set(def_pins.get(name, {}).values())
            loads[name] = [member for net in nets for member in def_members.get(net, []) if member[0] != name]
        wired = [name for name in (tie, partner) if loads[name]]
        if not check.expect(len(wired) == 1, f"revision bit {bit}: {len(wired)} cells of the pair drive a load, expected one"):
            continue
        open_cell = partner if wired[0] == tie else tie
        check.expect(open_cell not in def_pins and not netlist.get(open_cell, ("", {}))[1],
                     f"revision bit {bit}: {open_cell} drives no load but is wired")
        wired_master = components[wired[0]][0]
        value = 1 if wired_master == high_master else 0
        revision |= value << bit
        moved = "" if wired[0] == tie else ", moved to the partner"
        print(f"  bit {bit}: wired {wired[0]} {wired_master} ({value}{moved}), open {open_cell} {components[open_cell][0]}, "
              f"{distance:.3f} um apart, gap {abs(gap):.3f} um, {len(loads[wired[0]])} loads")
    if ties:
        print(f"  revision field reads 0x{revision:02X} from the wired ties")

    if check.failures:
        print(f"spares: FAIL, {len(check.failures)} findings")
        sys.exit(1)
    print("spares: PASS")


if __name__ == "__main__":
    main()
