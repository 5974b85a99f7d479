#!/usr/bin/env bash
# Equivalence of the placed netlist with the RTL
set -euo pipefail

root=$(pwd)
mkdir -p "$EQUIV_DIR"
work=$(realpath "$EQUIV_DIR")
rm -rf "$work"/synthesis "$work"/layout
mkdir -p "$work/synthesis/in" "$work/layout/in"

# Resolve the sources and libraries from the project's root
sources=()
for file in $EQUIV_FILES; do
    sources+=("$root/$file")
done
includes=()
for dir in $EQUIV_INCLUDES; do
    includes+=(-I "$root/$dir")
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

# Run one job, where only exit 0 passes
prove() {
    local job=$1
    echo "equiv: proving the $job job"
    set +e
    (cd "$work/$job" && eqcheck --config job.yaml > run.log 2>&1)
    local status=$?
    set -e
    tail -n 2 "$work/$job/run.log"
    if [ $status -ne 0 ]; then
        echo "equiv: FAIL in the $job job (exit $status)"
        exit 1
    fi
}

# Write the reference without the scan outputs, which the RTL ties low
# The reference is read as synthesis read it, with the clock select passing clk straight through.
echo "equiv: writing the reference"
gatesyn ref --top "$EQUIV_TOP" "${libraries[@]}" --remove-port scan_out "${includes[@]}" \
    -o "$work/synthesis/in/ref.v" --findings "$work/synthesis/in/ref.findings" "${sources[@]}" \
    > "$work/synthesis/ref.log" 2>&1 || { tail -20 "$work/synthesis/ref.log"; exit 1; }
boxes="$work/synthesis/in/ref.v.boxes"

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
threads: 8
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF
prove synthesis

# Prove the placed netlist against the synthesized one, register by register
# The layout keeps every register's name. Holding scan_en and test_mode low compares the functional
# mode, where the scan muxes pass D and the clock select built in the layout passes clk.
strip_scan_outputs "$(realpath "$EQUIV_SYNTH_NETLIST")" "$work/layout/in/golden.v"
strip_scan_outputs "$(realpath "$EQUIV_NETLIST")" "$work/layout/in/net.v"
cp "$boxes" "$work/layout/in/boxes"
cat > "$work/layout/job.yaml" <<EOF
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
budget_wall_s: 1800
threads: 8
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF
prove layout

echo "equiv: PASS"
