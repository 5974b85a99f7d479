#!/usr/bin/env python3
"""Splice, compare and slack table of a metal-only change"""

import argparse
import re
import sys

SECTIONS = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER|UNPLACED|FIRM)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Def:
    """A DEF file as lines outside the sections and an ordered entry table for each section"""

    def __init__(self, path):
        self.path = path
        self.lines = []
        self.entries = {section: {} for section in SECTIONS}
        section = None
        entry = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if section is None:
                    if len(words) == 3 and words[0] in SECTIONS and words[2] == ";":
                        section = words[0]
                        self.lines.append(("section", section))
                    else:
                        self.lines.append(("line", line))
                    continue
                if entry is None:
                    if words[:2] == ["END", section]:
                        self.lines.append(("line", line))
                        section = None
                        continue
                    if not words or words[0] != "-":
                        sys.exit(f"def: {path}: unexpected line in {section}: {line.rstrip()}")
                    entry = [words[1], line]
                else:
                    entry[1] += line
                if line.rstrip().endswith(";"):
                    self.entries[section][entry[0]] = entry[1]
                    entry = None
        if section is not None:
            sys.exit(f"def: {path}: section {section} has no end")

    def write(self, path):
        with open(path, "w") as handle:
            for kind, content in self.lines:
                if kind == "line":
                    handle.write(content)
                    continue
                entries = self.entries[content]
                handle.write(f"{content} {len(entries)} ;\n")
                for text in entries.values():
                    handle.write(text)


def read_names(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def net_pins(text):
    """Pins of a NETS entry, from its first part before the wiring"""
    head = text.split("+", 1)[0]
    return sorted(f"{inst}/{pin}" if inst != "PIN" else f"port {pin}" for inst, pin in PIN.findall(head))


def used_vias(text):
    names = set()
    for line in text.splitlines():
        match = re.search(r"\)\s+([A-Za-z_][\w\-\[\]]*)\s*;?\s*$", line)
        if match and match.group(1) not in ("RECT", "VIRTUAL", "MASK"):
            names.add(match.group(1))
    return names


def splice(args):
    """Take the wiring of the touched nets from the scratch route into the edited layout"""
    edited = Def(args.edited)
    routed = Def(args.routed)
    touched = read_names(args.nets)

    # Replace the touched entries in place, with the same pins
    vias = set()
    for name in touched:
        if name not in edited.entries["NETS"] or name not in routed.entries["NETS"]:
            sys.exit(f"splice: FAIL, net {name} is missing from {args.edited} or {args.routed}")
        if name in routed.entries["SPECIALNETS"]:
            sys.exit(f"splice: FAIL, touched net {name} was held as special wiring")
        if net_pins(routed.entries["NETS"][name]) != net_pins(edited.entries["NETS"][name]):
            sys.exit(f"splice: FAIL, net {name} has other pins after routing")
        edited.entries["NETS"][name] = routed.entries["NETS"][name]
        vias |= used_vias(routed.entries["NETS"][name])

    # Add the vias that the router made for them
    added = []
    for name in sorted(vias):
        if name in edited.entries["VIAS"]:
            if edited.entries["VIAS"][name] != routed.entries["VIAS"].get(name, edited.entries["VIAS"][name]):
                sys.exit(f"splice: FAIL, via {name} differs between the layouts")
        elif name in routed.entries["VIAS"]:
            edited.entries["VIAS"][name] = routed.entries["VIAS"][name]
            added.append(name)
    edited.write(args.out)
    print(f"splice: {len(touched)} nets routed again, {len(added)} vias added{': ' + ' '.join(added) if added else ''}")
    print(f"splice: wrote {args.out}")


def component_change(before, after):
    words_before, words_after = before.split(), after.split()
    if words_before[2] != words_after[2]:
        return f"master {words_before[2]} -> {words_after[2]}"
    place_before, place_after = PLACEMENT.search(before), PLACEMENT.search(after)
    if place_before and place_after and place_before.groups() != place_after.groups():
        return "{} ({}, {}) {} -> {} ({}, {}) {}".format(*place_before.groups(), *place_after.groups())
    return "entry text differs"


def compare(args):
    """Hold the result to its start: cells, pins and untouched wiring unchanged"""
    start = Def(args.start)
    result = Def(args.result)
    touched = set(read_names(args.nets))
    faults = []
    lines = []

    # Cells, fill included
    components_start, components_result = start.entries["COMPONENTS"], result.entries["COMPONENTS"]
    for name in components_start.keys() - components_result.keys():
        faults.append(f"cell {name} removed")
    for name in components_result.keys() - components_start.keys():
        faults.append(f"cell {name} added")
    for name in components_start.keys() & components_result.keys():
        if components_start[name] != components_result[name]:
            faults.append(f"cell {name} changed: {component_change(components_start[name], components_result[name])}")
    lines.append(f"cells: {len(components_start)} in the start, {len(components_result)} in the result")

    # Ports and supply wiring
    for section in ("PINS", "SPECIALNETS"):
        entries_start, entries_result = start.entries[section], result.entries[section]
        changed = sorted(name for name in entries_start.keys() | entries_result.keys()
                         if entries_start.get(name) != entries_result.get(name))
        for name in changed:
            faults.append(f"{section.lower()} entry {name} differs")
        lines.append(f"{section.lower()}: {len(entries_start)} entries, {len(changed)} differ")

    # Signal nets, where only the touched ones may change
    nets_start, nets_result = start.entries["NETS"], result.entries["NETS"]
    for name in nets_start.keys() - nets_result.keys():
        faults.append(f"net {name} removed")
    rerouted = []
    for name, text in nets_result.items():
        if name in touched:
            rerouted.append(name)
        elif name not in nets_start:
            faults.append(f"net {name} added but not touched")
        elif nets_start[name] != text:
            faults.append(f"net {name} was not touched, but its wiring differs")
    lines.append(f"nets: {len(nets_start)} in the start, {len(nets_result)} in the result, "
                 f"{len(rerouted)} routed again, {len(nets_result) - len(rerouted)} unchanged")

    # Vias, of which the result may only add
    vias_start, vias_result = start.entries["VIAS"], result.entries["VIAS"]
    for name in vias_start:
        if vias_result.get(name) != vias_start[name]:
            faults.append(f"via {name} removed or changed")
    added = sorted(vias_result.keys() - vias_start.keys())
    lines.append(f"vias: {len(vias_start)} in the start, {len(added)} added")

    # Everything else: die, rows, tracks, rules
    other_start = [content for kind, content in start.lines if kind == "line"]
    other_result = [content for kind, content in result.lines if kind == "line"]
    if other_start != other_result:
        differing = [a.strip() for a, b in zip(other_start, other_result) if a != b][:3]
        faults.append(f"lines outside the sections differ, such as {differing}")

    # List the touched nets with their pins
    lines.append("touched nets, pins before -> after:")
    for name in sorted(rerouted):
        before = " ".join(net_pins(nets_start[name])) if name in nets_start else "(new net)"
        lines.append(f"  {name}: {before} -> {' '.join(net_pins(nets_result[name]))}")

    for fault in faults[:50]:
        lines.append(f"FAULT {fault}")
    verdict = "FAIL" if faults else "PASS"
    lines.append(f"compare: {verdict}, {len(faults)} faults, {len(rerouted)} nets touched, cells unchanged"
                 if not faults else f"compare: {verdict}, {len(faults)} faults")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        print(line)
    return 1 if faults else 0


def read_slacks(paths):
    """Slack lines of the timing sessions: scene, item, setup, hold"""
    slacks = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) < 6 or words[-4] != "setup" or words[-2] != "hold":
                    sys.exit(f"slack: FAIL, unread line in {path}: {line.rstrip()}")
                slacks[(words[0], " ".join(words[1:-4]))] = (words[-3], words[-1])
    if not slacks:
        sys.exit(f"slack: FAIL, no slack in {paths}")
    return slacks


def slack(args):
    """Slack of each scene before and after the change, and of the touched nets"""
    before = read_slacks(args.before)
    after = read_slacks(args.after)
    missing = [key for key in before if key[1] == "design" and key not in after]
    if missing:
        sys.exit(f"slack: FAIL, no slack after the change for {missing}")
    width = max(36, *(len(key[1]) for key in after))
    lines = [f"{'scene':<11} {'item':<{width}} {'setup before':>14} {'after':>14} {'hold before':>14} {'after':>14}"]
    misses = []
    for key, (setup, hold) in after.items():
        setup_before, hold_before = before.get(key, ("-", "-"))
        lines.append(f"{key[0]:<11} {key[1]:<{width}} {setup_before:>14} {setup:>14} {hold_before:>14} {hold:>14}")
        for kind, value in (("setup", setup), ("hold", hold)):
            if value != "unconstrained" and float(value) < 0:
                misses.append(f"{key[0]} {key[1]} {kind} {value} ps")
    lines.append(f"slack: {'FAIL, ' + '; '.join(misses) if misses else 'PASS, no negative slack after the change'}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        print(line)
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    splice_command = commands.add_parser("splice")
    splice_command.add_argument("--edited", required=True)
    splice_command.add_argument("--routed", required=True)
    splice_command.add_argument("--nets", required=True)
    splice_command.add_argument("--out", required=True)
    compare_command = commands.add_parser("compare")
    compare_command.add_argument("--start", required=True)
    compare_command.add_argument("--result", required=True)
    compare_command.add_argument("--nets", required=True)
    compare_command.add_argument("--report", required=True)
    slack_command = commands.add_parser("slack")
    slack_command.add_argument("--before", nargs="+", required=True)
    slack_command.add_argument("--after", nargs="+", required=True)
    slack_command.add_argument("--report", required=True)
    args = parser.parse_args()
    if args.command == "splice":
        splice(args)
        return 0
    if args.command == "compare":
        return compare(args)
    return slack(args)


if __name__ == "__main__":
    sys.exit(main())
