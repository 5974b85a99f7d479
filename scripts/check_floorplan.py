#!/usr/bin/env python3
"""Floorplan and scan check of cep_top"""

import argparse
import re
import sys

NORTH_ORDER = (
    [f"m_axis_match_tdata[{bit}]" for bit in range(128)]
    + ["m_axis_match_tvalid", "m_axis_match_tready"]
    + [f"s_axis_evt_tdata[{bit}]" for bit in range(256)]
    + ["s_axis_evt_tvalid", "s_axis_evt_tready"]
)
WEST_PREFIXES = ("s_axil_", "clk", "rst_n", "cfg_phase", "test_clk", "test_mode", "scan_en", "scan_in[", "scan_out[")
VERTICAL_LAYERS = {"M1", "M3", "M5", "M7", "M9"}
ORIENTATION = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MYR90", "FE": "MXR90"}
REPEATERS = re.compile(r"^(BUF|HB|INV|CKINV)")


def read_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"^set (\w+) (.+)$", line.strip())
        if found:
            settings[found.group(1)] = found.group(2).strip("{}")
    return settings


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(text, section):
    """Yield the statements of one DEF section, each joined to one line."""
    found = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not found:
        return
    for statement in found.group(1).split(";"):
        statement = " ".join(statement.split())
        if statement.startswith("- "):
            yield statement[2:]


def read_used_spares(path):
    """Spares that a metal change puts to use, each with the register it stands for or None."""
    used = {}
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 2 or not words[0].startswith("spare_") or words[0] in used:
            raise ValueError(f"{path} line {number} is not a spare and its register or '-': {line.strip()}")
        used[words[0]] = None if words[1] == "-" else words[1]
    return used


def load_used_spares(path, label):
    """The list of a metal change's spares, or none without a path; an unreadable list ends the check."""
    if not path:
        return {}
    try:
        used = read_used_spares(path)
    except (OSError, ValueError) as error:
        print(f"{label}: FAIL, {error}")
        sys.exit(1)
    print(f"{label}: {len(used)} used spares from {path}")
    return used


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = {"units": units}
    box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / units for value in box.groups())

    rows = []
    for found in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = found.groups()
        rows.append((int(x) / units, int(y) / units, int(count_x) * max(int(step_x), 1) / units))
    design["rows"] = rows

    components = {}
    status = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        name, master = unescape(words[0]), words[1]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        location = (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4)) if place else None
        components[name] = (master, location)
        kind = re.search(r"\+ (PLACED|FIXED|FIRM|COVER|UNPLACED)", statement)
        status[name] = kind.group(1) if kind else "UNPLACED"
    design["components"] = components
    design["status"] = status

    pins = {}
    for statement in statements(text, "PINS"):
        name = unescape(statement.split()[0])
        if re.search(r"\+ USE (POWER|GROUND)", statement):
            continue
        layer = re.search(r"\+ LAYER (\w+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
        pins[name] = (layer.group(1) if layer else None,
                      (int(place.group(2)) / units, int(place.group(3)) / units) if place else None)
    design["pins"] = pins

    nets = {}
    wire_layers = {}
    for statement in statements(text, "NETS"):
        name = unescape(statement.split()[0])
        members = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        nets[name] = [(unescape(inst), unescape(pin)) for inst, pin in members]
        wire_layers[name] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
    design["nets"] = nets
    design["wire_layers"] = wire_layers
    return design


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
            print(f"  FAIL {message}")
        return condition


def check_start(check, start, placed, settings, sizes):
    print("check: outline and utilization at the start")
    die_x0, die_y0, die_x1, die_y1 = start["die"]
    rows = start["rows"]
    core_x0 = min(x for x, y, width in rows)
    core_y0 = min(y for x, y, width in rows)
    core_x1 = max(x + width for x, y, width in rows)
    core_y1 = max(y for x, y, width in rows) + float(settings["row_height"])
    print(f"  die {die_x1 - die_x0:.3f} x {die_y1 - die_y0:.3f} um, core {core_x1 - core_x0:.3f} x {core_y1 - core_y0:.3f} um")
    margin = float(settings["core_margin"])
    frozen = {
        "die": (0.0, 0.0, float(settings["die_width"]), float(settings["die_height"])),
        "core": (margin, margin, margin + float(settings["core_width"]), margin + float(settings["core_height"])),
    }
    for name, found in (("die", (die_x0, die_y0, die_x1, die_y1)), ("core", (core_x0, core_y0, core_x1, core_y1))):
        check.expect(all(abs(a - b) < 1e-3 for a, b in zip(found, frozen[name])),
                     f"{name} {found} is not the frozen {frozen[name]}")
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    area = 0.0
    for name, (master, location) in start["components"].items():
        if master.startswith("TAPCELL"):
            continue
        if check.expect(master in sizes, f"no size for {master}"):
            width, height = sizes[master]
            area += width * height
    # Add the spares and revision partners, which the layout gains after global placement
    added = 0
    added_area = 0.0
    for name, (master, location) in placed["components"].items():
        if not (name.startswith("spare_") or name.endswith(".u_partner")) or name in start["components"]:
            continue
        if check.expect(master in sizes, f"no size for {master}"):
            width, height = sizes[master]
            added_area += width * height
            added += 1
    print(f"  spares and revision partners of the placed layout: {added} cells, {added_area:.1f} um2")
    area += added_area
    utilization = area / core_area
    target = float(settings["start_utilization"])
    tolerance = float(settings["start_utilization_tolerance"])
    print(f"  cells and banks {area:.1f} um2, starting utilization {100 * utilization:.1f}%, "
          f"planned {100 * target:.0f}% within {100 * tolerance:.1f} points")
    check.expect(abs(utilization - target) <= tolerance,
                 f"starting utilization {100 * utilization:.1f}% is not within {100 * tolerance:.1f} points of {100 * target:.0f}%")
    return core_x0, core_y0, core_x1, core_y1


def check_banks(check, placed, settings, sizes, core):
    print("check: banks, orientations and keep-outs")
    core_x0, core_y0, core_x1, core_y1 = core
    halo = float(settings["bank_halo"])
    banks = {}
    for name, (master, location) in placed["components"].items():
        if master != settings["sram_master"]:
            continue
        found = re.match(r"^u_node(\d)\.u_bank(\d)\.", name)
        if check.expect(found and location, f"bank {name} is unplaced or unnamed"):
            banks[(int(found.group(1)), int(found.group(2)))] = (name, location)
    check.expect(len(banks) == 12, f"{len(banks)} banks, expected 12")
    width, height = sizes[settings["sram_master"]]
    boxes = []
    group_left = {}
    for (node, bank), (name, (x, y, orient)) in sorted(banks.items()):
        column, row = bank // 2, bank % 2
        expected = "MY" if column == 0 else "R0"
        check.expect(ORIENTATION[orient] == expected, f"{name} is {ORIENTATION[orient]}, expected {expected}")
        check.expect(abs(y - (core_y0 + row * (height + float(settings["bank_gap"])))) < 1e-3, f"{name} at y {y:.3f} is not flush south in row {row}")
        group_left.setdefault(node, []).append(x)
        boxes.append((name, x, y, x + width, y + height))
    lefts = {node: min(values) for node, values in group_left.items()}
    if check.expect(set(lefts) == {1, 2, 3}, "not all three node groups are placed"):
        check.expect(lefts[3] < lefts[2] < lefts[1], "groups are not node 3 west, node 2 middle, node 1 east")
        check.expect(abs(lefts[3] - core_x0) < 1e-3, "node 3 is not flush with the west core edge")
        check.expect(abs(max(group_left[1]) + width - core_x1) < float(settings["track_grid"]) + 1e-3, "node 1 is not at the east core edge")
    for node, values in group_left.items():
        channel = max(values) - min(values) - width
        check.expect(abs(channel - float(settings["bank_channel"])) <= 1.0, f"node {node} channel is {channel:.2f} um")
    for name, x0, y0, x1, y1 in boxes:
        for row_x, row_y, row_width in placed["rows"]:
            row_top = row_y + float(settings["row_height"])
            overlap_x = row_x < x1 + halo - 1e-3 and row_x + row_width > x0 - halo + 1e-3
            overlap_y = row_y < y1 + halo - 1e-3 and row_top > y0 - halo + 1e-3
            if not check.expect(not (overlap_x and overlap_y), f"a row at {row_x:.3f} {row_y:.3f} enters the keep-out of {name}"):
                break
    return boxes


def check_pins(check, placed, settings, boxes):
    print("check: pin sides, order and layers")
    die_x0, die_y0, die_x1, die_y1 = placed["die"]
    pins = placed["pins"]
    north_layers = set(settings["north_pin_layers"].split())
    west_layers = set(settings["west_pin_layers"].split())
    previous = None
    for name in NORTH_ORDER:
        layer, location = pins.get(name, (None, None))
        if not check.expect(location, f"{name} is not placed"):
            continue
        check.expect(abs(location[1] - die_y1) < 0.5, f"{name} is not on the north edge")
        check.expect(layer in north_layers, f"{name} is on {layer}")
        if previous is not None:
            check.expect(location[0] > previous[1], f"{name} is not east of {previous[0]}")
        previous = (name, location[0])
    bank_top = max(box[4] for box in boxes) if boxes else die_y0
    west = [name for name in pins if name.startswith(WEST_PREFIXES)]
    for name in west:
        layer, location = pins[name]
        if not check.expect(location, f"{name} is not placed"):
            continue
        check.expect(abs(location[0] - die_x0) < 0.5, f"{name} is not on the west edge")
        check.expect(location[1] > bank_top, f"{name} is not above the bank groups")
        check.expect(layer in west_layers and layer not in VERTICAL_LAYERS, f"{name} is on {layer}")
    check.expect(len(west) + len(NORTH_ORDER) == len(pins), "some ports are on neither edge")
    print(f"  {len(NORTH_ORDER)} north pins, {len(west)} west pins")


def check_layers(check, placed, settings):
    print("check: routing layers")
    check.expect(settings["signal_layers"] == "M2-M7", f"signal layers are {settings['signal_layers']}")
    check.expect(settings["top_signal_layer"] == "M7", f"top signal layer is {settings['top_signal_layer']}")
    allowed = {f"M{level}" for level in range(1, 8)}
    for name, layers in placed["wire_layers"].items():
        if not check.expect(layers <= allowed, f"net {name} has wires on {sorted(layers - allowed)}"):
            break
    for name, (layer, location) in placed["pins"].items():
        check.expect(layer in allowed, f"pin {name} is on {layer}")


def check_chains(check, placed, settings, used):
    print("check: scan chains")
    components = placed["components"]
    nets = placed["nets"]
    missing = sorted(name for name in used if name not in components)
    check.expect(not missing, f"used spares {', '.join(missing[:3])} are not in the layout")
    pin_net = {}
    for net, members in nets.items():
        for inst, pin in members:
            pin_net[(inst, pin)] = net
    flops = {name for name, (master, location) in components.items()
             if master.startswith("SDFH") and (not name.startswith("spare_") or name in used)}
    spares = {name for name, (master, location) in components.items() if master.startswith("SDFH") and name not in flops}

    def next_stage(net, chain):
        """Scan inputs and the scan output reached from a net through buffers and inverters."""
        found = []
        waiting = [net]
        visited = set()
        while waiting:
            current = waiting.pop()
            if current in visited or current is None:
                continue
            visited.add(current)
            for inst, pin in nets[current]:
                if inst == "PIN" and pin == f"scan_out[{chain}]":
                    found.append(("PIN", pin))
                elif pin == "SI" and (inst in flops or inst in spares):
                    found.append((inst, pin))
                elif pin == "A" and REPEATERS.match(components.get(inst, ("",))[0]):
                    waiting.append(pin_net.get((inst, "Y")))
        return found

    seen = set()
    chains = int(settings["scan_chain_count"])
    for chain in range(chains):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        reached = False
        while net is not None:
            found = next_stage(net, chain)
            if not check.expect(len(found) == 1, f"chain {chain} forks or ends after {length} flops at net {net}"):
                break
            inst, pin = found[0]
            if inst == "PIN":
                reached = True
                break
            if not check.expect(inst not in spares, f"chain {chain} runs through spare flop {inst}"):
                break
            if not check.expect(inst not in seen, f"chain {chain} meets {inst} twice"):
                break
            seen.add(inst)
            length += 1
            if inst in used:
                print(f"  chain {chain}: used spare flop {inst} is flop {length}")
            net = pin_net.get((inst, "QN"))
        check.expect(reached, f"chain {chain} does not reach scan_out[{chain}]")
        print(f"  chain {chain}: {length} flops")
    for name in sorted(set(used) & flops - seen):
        check.expect(False, f"used spare flop {name} is on no chain")
    check.expect(seen == flops, f"{len(flops - seen)} scan flops are on no chain")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--start", required=True, help="DEF of the floorplan before placement")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spares", default="",
                        help="spares that a metal change uses, whose flops may sit in a chain")
    args = parser.parse_args()

    print(f"check: reading {args.settings}, {args.start} and {args.placed}")
    used = load_used_spares(args.spares, "check")
    settings = read_settings(args.settings)
    sizes = read_sizes(args.lef)
    start = read_def(args.start)
    placed = read_def(args.placed)

    check = Check()
    core = check_start(check, start, placed, settings, sizes)
    boxes = check_banks(check, placed, settings, sizes, core)
    check_pins(check, placed, settings, boxes)
    check_layers(check, placed, settings)
    check_chains(check, placed, settings, used)

    if check.failures:
        print(f"check: FAIL, {len(check.failures)} findings")
        sys.exit(1)
    print("check: PASS")


if __name__ == "__main__":
    main()
