#!/usr/bin/env bash
# Equivalence of the routed netlist with the RTL
set -euo pipefail

root=$(pwd)
threads=${EQUIV_THREADS:-8}
mkdir -p "$EQUIV_DIR"
work=$(realpath "$EQUIV_DIR")
rm -rf "$work"/synthesis "$work"/routed
mkdir -p "$work/synthesis/in" "$work/routed/in"

# Resolve the sources and libraries from the project's root
sources=()
for file in $EQUIV_FILES; do
    sources+=("$root/$file")
done
includes=()
for dir in $EQUIV_INCLUDES; do
    includes+=(-I "$root/$dir")
done
defines=()
for define in ${EQUIV_DEFINES:-}; do
    defines+=(-D "$define")
done
libraries=()
liberty_list=""
for lib in $EQUIV_LIBS; do
    path=$(realpath "$lib")
    libraries+=(--lib "$path")
    liberty_list="$liberty_list'$path', "
done
liberty_list="[${liberty_list%, }]"

# Copy a netlist with the scan outputs made inner wires
strip_scan_outputs() {
    python3 - "$1" "$2" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header_end = text.index(");") + 2
header = re.sub(r"\s*scan_out\s*,|,\s*scan_out(?=\s*\))", "", text[:header_end])
body = text[header_end:]
body, count = re.subn(r"\boutput(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", body)
if count != 1 or "scan_out" in header:
    sys.exit("equiv: scan_out not found once in the netlist's ports")
open(sys.argv[2], "w").write(header + body)
EOF
}

# Run one job, where only exit 0 passes, and print its counts
prove() {
    local job=$1
    echo "equiv: proving the $job job with $threads threads"
    local start=$SECONDS
    set +e
    (cd "$work/$job" && eqcheck --config job.yaml > run.log 2>&1)
    local status=$?
    set -e
    tail -n 2 "$work/$job/run.log"
    echo "equiv: the $job job took $((SECONDS - start)) s"
    if [ $status -ne 0 ]; then
        echo "equiv: FAIL in the $job job (exit $status)"
        exit 1
    fi
    python3 - "$work/$job/report.json" "$job" <<'EOF' || { echo "equiv: FAIL, the $job job's report cannot be read"; exit 1; }
import json
import sys

report = json.load(open(sys.argv[1]))
job = sys.argv[2]
comparison = report["comparison"]
points = report["designs"][1]["compare_points"]
counted = report["counted"]
compared = comparison["compare_points_compared"]
comparable = comparison["compare_points_comparable"]
undecided = sum(design["compare_points"][kind] for design in report["designs"] for kind in ("open", "broken"))
print(f"equiv: {job}: {compared} of {comparable} compare points proved, {undecided} open or broken "
      f"({counted['outputs_compared']} outputs, {counted['box_pins_compared']} macro pins, "
      f"{points['sequential_inputs']} register inputs in the candidate)")
stores = counted["stores"]
registers = report.get("registers")
if registers:
    unpaired = registers["unpaired"]
    print(f"equiv: {job}: {registers['paired']} registers paired, {unpaired[0]} of the golden's {stores[0]} "
          f"and {unpaired[1]} of the candidate's {stores[1]} unpaired")
else:
    unpaired = []
    print(f"equiv: {job}: registers free, {stores[0]} in the golden and {stores[1]} in the candidate")
if report["verdict"] != "EQUIVALENT" or compared != comparable or undecided:
    sys.exit(f"equiv: FAIL, the {job} job leaves points undecided")
with open(sys.argv[1] + ".unpaired", "w") as handle:
    handle.write(" ".join(str(count) for count in unpaired) + "\n")
EOF
}

# Write the reference without the scan outputs, which the RTL ties low
# The reference is read as synthesis read it, with the clock select passing clk straight through and
# the design file's defines.
echo "equiv: writing the reference${EQUIV_DEFINES:+ with $EQUIV_DEFINES}"
gatesyn ref --top "$EQUIV_TOP" "${libraries[@]}" --remove-port scan_out "${includes[@]}" "${defines[@]}" \
    -o "$work/synthesis/in/ref.v" --findings "$work/synthesis/in/ref.findings" "${sources[@]}" \
    > "$work/synthesis/ref.log" 2>&1 || { tail -20 "$work/synthesis/ref.log"; exit 1; }
boxes="$work/synthesis/in/ref.v.boxes"

# Rename registers of the reference that a later RTL renamed, given as OLD=NEW words in which [*] stands
# for an index. A net renamed alike wherever it stands changes no function, and the names guide the
# search for a relation between the registers.
if [ -n "${EQUIV_REF_RENAMES:-}" ]; then
    python3 - "$work/synthesis/in/ref.v" $EQUIV_REF_RENAMES <<'EOF' || { echo "equiv: FAIL, the reference's registers cannot be renamed"; exit 1; }
import re
import sys

file_name = sys.argv[1]
text = open(file_name).read()
for rename in sys.argv[2:]:
    if rename.count("=") != 1:
        sys.exit(f"equiv: rename {rename} is not OLD=NEW")
    old, new = rename.split("=")
    pattern = r"\\((?:[^\s.]+\.)*)" + re.escape(old).replace(r"\[\*\]", r"\[(\d+)\]") + r"(?= )"
    def renamed(match):
        return "\\" + match.group(1) + (new.replace("[*]", f"[{match.group(2)}]") if "[*]" in old else new)
    found = {match.group(0): renamed(match) for match in re.finditer(pattern, text)}
    if not found:
        sys.exit(f"equiv: no register of the reference matches {old}")
    taken = [name for name in found.values() if re.search(re.escape(name) + r"(?= )", text)]
    if taken:
        sys.exit(f"equiv: the new name {taken[0]} is taken already")
    text = re.sub(pattern, renamed, text)
    print(f"equiv: {len(found)} registers of the reference renamed by {rename}")
open(file_name, "w").write(text)
EOF
fi

# Prove the synthesized netlist against the RTL, guided by the synthesis stages
# Synthesis gates clocks, which its hints name as enables, and the reference's one x may take any
# value. Both designs start from the two resets, held over four configuration cycles.
strip_scan_outputs "$(realpath "$EQUIV_SYNTH_NETLIST")" "$work/synthesis/in/net.v"
cp -r "$(realpath "$EQUIV_STAGES")" "$work/synthesis/in/stages"
cp -r "$(realpath "$EQUIV_HINTS")" "$work/synthesis/in/hints"
cat > "$work/synthesis/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: $liberty_list
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'test_clk']
constants: {scan_en: 0}
control_rule: off
clock_gates: as_enables
reset: {rst_n: 0, s_axil_aresetn: 0}
reset_cycles: 8
hints: ['in/stages', 'in/hints']
budget_wall_s: 1800
threads: $threads
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF
prove synthesis
if [ "${EQUIV_JOBS:-all}" = synthesis ]; then
    echo "equiv: the synthesis job alone was asked for"
    exit 0
fi

# Survey the cells that the routed netlist holds beyond the synthesized one
# A spare cell or revision partner with every output open lies outside every compared cone, and an
# open spare flop or clock gate stands as a register without a partner. One that a metal edit has
# wired is compared as logic.
strip_scan_outputs "$(realpath "$EQUIV_SYNTH_NETLIST")" "$work/routed/in/golden.v"
strip_scan_outputs "$(realpath "$EQUIV_NETLIST")" "$work/routed/in/net.v"
cp "$boxes" "$work/routed/in/boxes"
python3 - "$work/routed/in/net.v" "$work/routed/in/golden.v" "$EQUIV_DIR/routed/spares.tsv" "${EQUIV_SPARES:-}" $EQUIV_LIBS <<'EOF' \
    || { echo "equiv: FAIL, the spare cells and revision cells cannot be sorted"; exit 1; }
import collections
import gzip
import re
import sys

netlist_file, golden_file, table_file, spares_file = sys.argv[1:5]

# Read the output pins of every cell from the libraries
outputs = {}
for library in sys.argv[5:]:
    text = (gzip.open if library.endswith(".gz") else open)(library, "rt").read()
    for cell in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = cell[:cell.index(")")].strip().strip('"')
        pins = re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*output", cell)
        outputs.setdefault(name, set()).update(pins)

# Read the instances and their connections
def instances(file_name):
    text = open(file_name).read()
    found = []
    pattern = r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);"
    for master, name, pins in re.findall(pattern, text, re.S | re.M):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins))
        found.append((master, name.lstrip("\\"), connections))
    return text, found

# Count the connections of each net outside the spares and partners
text, cells = instances(netlist_file)
spares = [cell for cell in cells if cell[1].startswith("spare_")]
partners = [cell for cell in cells if re.fullmatch(r"u_cfg\.u_revision\d+\.(\w+\.)?u_partner", cell[1])]
extra = {name for _, name, _ in spares + partners}
uses = collections.Counter()
for master, name, connections in cells:
    if name not in extra:
        for net in connections.values():
            if net:
                uses[net] += 1
for net in re.findall(r"\bassign\s+\S+\s*=\s*(\S+?)\s*;", text):
    uses[net] += 1
ports = set(re.findall(r"^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", text, re.M))

# Sort the extra cells into open ones and those that a metal edit has put to use
ties = [cell for cell in cells if re.fullmatch(r"u_cfg\.u_revision\d+\.(\w+\.)?u_tie", cell[1])]
golden_ties = re.findall(r"\\(u_cfg\.u_revision\d+\.(?:\w+\.)?u_tie)\s", open(golden_file).read())
# A spare that only feeds other spares is used once one of those is, so the use spreads back from the logic.
for master, name, connections in spares + partners:
    if master not in outputs:
        sys.exit(f"equiv: {name} is a {master}, which no library defines")
used = set()
while True:
    grown = {name for master, name, connections in spares + partners
             if any(net and (uses[net] or net.split("[")[0] in ports)
                    for net in (connections.get(pin, "") for pin in outputs[master]))}
    if grown == used:
        break
    for master, name, connections in spares + partners:
        if name in grown - used:
            for pin, net in connections.items():
                if pin not in outputs[master] and net:
                    uses[net] += 1
    used = grown
unpaired = 0
table = open(table_file, "w")
table.write("instance\tcell\toutputs\tstate\n")
for master, name, connections in spares + partners:
    table.write(f"{name}\t{master}\t{','.join(sorted(outputs[master]))}\t{'used' if name in used else 'open'}\n")
    if name not in used and re.match(r"(SDF|DFF|ICG)", master):
        unpaired += 1
table.close()
used = sorted(used)
# Hold the used spares to a change's own list, and give each listed flop its register's name
# A metal change keeps the spare's name, while the reference netlist names the register from the RTL.
listed = {}
if spares_file:
    for number, line in enumerate(open(spares_file), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 2:
            sys.exit(f"equiv: {spares_file} line {number}: give a spare and a register name or '-'")
        listed[words[0]] = words[1]
    print(f"equiv: {len(listed)} spare cells in use by {spares_file}")
used_spares = {name for name in used if name.startswith("spare_")}
if set(listed) != used_spares:
    sys.exit(f"equiv: FAIL, spares in use but not listed: {sorted(used_spares - set(listed))}; "
             f"listed but not in use: {sorted(set(listed) - used_spares)}")
renames = {spare: register for spare, register in listed.items() if register != "-"}
for spare, register in renames.items():
    master = next(master for master, name, _ in spares if name == spare)
    if not re.match(r"(SDF|DFF)", master):
        sys.exit(f"equiv: FAIL, {spare} is a {master}, which stands for no register")
    escaped = "\\" + register + " "
    text, count = re.subn(r"(?<=\s)" + re.escape(spare) + r"(?=\s*\()", lambda match: escaped, text)
    if count != 1:
        sys.exit(f"equiv: FAIL, {spare} found {count} times in the netlist")
    print(f"equiv: {spare} is paired as {register}")
if renames:
    open(netlist_file, "w").write(text)

# Count the clock gates of both netlists, which a proof with gates as enables leaves unpaired
gates = [sum(1 for master, _, _ in found if master.startswith("ICG")) for found in (instances(golden_file)[1], cells)]
open_gates = sum(1 for master, name, _ in spares + partners if master.startswith("ICG") and name not in used)
open(table_file + ".gates", "w").write(f"{gates[0]} {gates[1]} {open_gates}\n")

kinds = collections.Counter(re.sub(r"^spare_c\d+_", "", name) for _, name, _ in spares)
clusters = len({name.split("_")[1] for _, name, _ in spares})
if spares:
    print(f"equiv: {len(spares)} spare cells in {clusters} clusters "
          f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})")
else:
    print("equiv: no spare cells in the routed netlist")
print(f"equiv: {len(partners)} revision partners; {len(ties)} revision ties in the routed netlist "
      f"and {len(golden_ties)} in the synthesized one, compared like any other cell")
print(f"equiv: {len(spares) + len(partners) - len(used)} spare cells and partners have every output open, "
      f"so no compared cone reaches them; each in {table_file}")
if used:
    print(f"equiv: {len(used)} spare cells and partners drive a load and are compared as logic: {', '.join(used)}")
print(f"equiv: {unpaired} open spare flops and clock gates stand without a partner in the synthesized netlist")
open(table_file + ".unpaired", "w").write(str(unpaired))
EOF

# Prove the routed netlist against the synthesized one, register by register
# The layout keeps every register's name. Holding scan_en and test_mode low compares the functional
# mode, where the scan muxes pass D whatever the chain order and the clock select built in the
# layout passes clk.
cat > "$work/routed/job.yaml" <<EOF
input_paths:
  - ['in/golden.v', 'in/boxes']
  - ['in/net.v', 'in/boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: $liberty_list
registers: paired
clock: ['clk', 'test_clk']
constants: {scan_en: 0, test_mode: 0}
control_rule: off
clock_gates: ${EQUIV_ROUTED_GATES:-as_cells}
budget_wall_s: 1800
threads: $threads
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF
prove routed

# Match the unpaired registers with the spares
# The checker passes a register that nothing reads without naming it, so the count is checked here.
open_spares=$(cat "$work/routed/spares.tsv.unpaired")
read -r golden_unpaired candidate_unpaired < "$work/routed/report.json.unpaired"
if [ "${EQUIV_ROUTED_GATES:-as_cells}" = as_cells ]; then
    if [ "$golden_unpaired $candidate_unpaired" != "0 $open_spares" ]; then
        echo "equiv: FAIL, the golden and the candidate leave $golden_unpaired and $candidate_unpaired registers unpaired," \
            "the spares account for 0 and $open_spares"
        exit 1
    fi
    echo "equiv: the unpaired registers are exactly the spare flops and clock gates"
else
    # With gates as enables, as many gates pair in each netlist, so the candidate leaves its extra gates and
    # its open spare flops more unpaired than the golden.
    read -r golden_gates candidate_gates open_gates < "$work/routed/spares.tsv.gates"
    expected=$((candidate_gates - golden_gates + open_spares - open_gates))
    if [ "$golden_unpaired" -gt "$golden_gates" ] || [ $((candidate_unpaired - golden_unpaired)) -ne "$expected" ]; then
        echo "equiv: FAIL, $golden_unpaired and $candidate_unpaired registers unpaired, against $golden_gates and" \
            "$candidate_gates clock gates and $((open_spares - open_gates)) open spare flops"
        exit 1
    fi
    echo "equiv: the unpaired registers are clock gates, which stand as enables, and open spares"
fi

# List the registers and fan-in cones in which the change's reference netlist differs from the base's
# A change differs by design, so the job is read for its findings: the points that differ, the registers
# without a partner, and every register whose cone reaches one of those.
if [ -n "${EQUIV_BASE_NETLIST:-}" ]; then
    rm -rf "$work/change"
    mkdir -p "$work/change/in"
    strip_scan_outputs "$(realpath "$EQUIV_BASE_NETLIST")" "$work/change/in/base.v"
    strip_scan_outputs "$(realpath "$EQUIV_SYNTH_NETLIST")" "$work/change/in/net.v"
    cp "$boxes" "$work/change/in/boxes"
    sed -e "s|in/golden.v|in/base.v|" -e "s|^budget_wall_s:.*|budget_wall_s: 600|" "$work/routed/job.yaml" \
        | grep -v "^clock_gates:" > "$work/change/job.yaml"
    printf "clock_gates: as_enables\nmax_reported_differences: 200\n" >> "$work/change/job.yaml"
    echo "equiv: comparing the reference netlist with the base's $EQUIV_BASE_NETLIST"
    set +e
    (cd "$work/change" && eqcheck --config job.yaml > run.log 2>&1)
    status=$?
    set -e
    python3 - "$work/change/report.json" "$work/change/in/net.v" "$status" "$EQUIV_DIR/change.rpt" <<'EOF' \
        || { echo "equiv: FAIL, the change's differences cannot be listed"; exit 1; }
import collections
import json
import re
import sys

report_file, netlist_file, status, listing_file = sys.argv[1:5]
report = json.load(open(report_file))
if int(status) == 0 or report["verdict"] == "EQUIVALENT":
    sys.exit("equiv: FAIL, the reference netlist equals the base's, so the change holds nothing")
diagnosis = report.get("diagnosis") or {}
failing = [entry["candidate"].split(":")[0] for entry in diagnosis.get("failing", [])]
new = [entry["register"] for entry in diagnosis.get("unmatched", [])
       if entry["design"] == "candidate" and not entry["cause"].startswith("gate")]
gone = [entry["register"] for entry in diagnosis.get("unmatched", [])
        if entry["design"] == "golden" and not entry["cause"].startswith("gate")]
if diagnosis.get("undecided") or (not failing and not new and not gone):
    sys.exit(f"equiv: FAIL, the comparison with the base ended {report['verdict']} without findings")

# Read the reference netlist's cells, with each net's driver
cells = {}
driver = {}
text = open(netlist_file).read()
for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text, re.S | re.M):
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    connections = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins))
    name = name.lstrip("\\")
    cells[name] = (master, connections)
    for pin, net in connections.items():
        if pin in ("Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN"):
            driver[net] = name
sequential = {name for name, (master, _) in cells.items() if re.match(r"(DFF|SDF|ICG|fakeram)", master)}

# Walk a register's data cone back to registers, ports and ties
def cone(register):
    master, connections = cells[register]
    logic, leaves, seen = [], set(), set()
    stack = [net for pin, net in connections.items() if pin == "D"]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = driver.get(net)
        if source is None:
            leaves.add(net)
        elif source in sequential or cells[source][0].startswith("TIE"):
            leaves.add(source)
        else:
            logic.append(source)
            stack.extend(value for pin, value in cells[source][1].items() if pin not in ("Y", "CON", "SN"))
    return logic, leaves

changed = sorted(set(failing) | set(new))
reaching = sorted(name for name in sequential if name not in changed
                  and cells[name][0].startswith("DFF") and set(new) & cone(name)[1])
lines = [f"# Written by tools/equiv.sh from {netlist_file}: what the reference netlist changes against the base", ""]
for register in changed + reaching:
    logic, leaves = cone(register)
    kind = "new register" if register in new else "differs" if register in failing else "reads a new register"
    kinds = collections.Counter(cells[name][0] for name in logic)
    lines.append(f"{register}: {kind}, {len(logic)} cells in its cone "
                 f"({', '.join(f'{count} {master}' for master, count in sorted(kinds.items()))})")
    lines.append("  leaves: " + " ".join(sorted(leaves)))
for register in gone:
    lines.append(f"{register}: in the base only")
open(listing_file, "w").write("\n".join(lines) + "\n")
print(f"equiv: the change adds {len(new)} registers, alters {len(failing)} and lets {len(reaching)} read a new one; "
      f"{len(gone)} registers are gone; listed in {listing_file}")
EOF
fi

echo "equiv: PASS"
