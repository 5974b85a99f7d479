#!/usr/bin/env bash
# Four-state simulation after reset
set -euo pipefail
cd "$(dirname "$0")/.."

out=${FOUR_STATE_DIR:-build/four_state}
rtl=${FOUR_STATE_RTL:-rtl}
bench=${FOUR_STATE_BENCH:-tb/cep_reset_tb.sv}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
expected_id=${FOUR_STATE_ID:-}
mkdir -p "$out"

# Take the expected ID from make, which reads it from the model
if [[ ! "$expected_id" =~ ^[0-9a-f]{8}$ ]]; then
    echo "four-state: FAIL, no expected ID from ${FOUR_STATE_MODEL:-the model} (got '$expected_id')"
    exit 1
fi

# Take the clock gate from the kit's cell models, renamed to the flavour that the RTL instantiates,
# and the revision ties as they stand
cells=$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ties=$platform/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
for file in "$cells" "$ties"; do
    if [ ! -f "$file" ]; then
        echo "four-state: missing cell models $file"
        exit 1
    fi
done
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$cells" > "$out/seq_cells.v"

# List the sources, with the RTL taken from the chosen folder, and the design file's defines
sources=()
for file in $(python3 scripts/design_files.py files); do
    sources+=("$rtl/${file#rtl/}")
done
defines=()
for define in ${FOUR_STATE_DEFINES:-}; do
    defines+=("+define+$define")
done
echo "four-state: simulating ${#sources[@]} files from $rtl with $bench${FOUR_STATE_DEFINES:+ and $FOUR_STATE_DEFINES}, expecting ID $expected_id"

# Run from unknown registers and memories, without timing checks
status=0
poppy sim --threads 4 -nospecify --timescale 1ns/1ps +incdir+"$rtl" "${defines[@]}" --top cep_reset_tb \
    -v "$out/seq_cells.v" -v "$ties" tb/fakeram_256x64_model.v "${sources[@]}" "$bench" +expected_id="$expected_id" \
    > "$out/four_state.log" 2>&1 || status=$?
grep -E "^(Applying|Resets|Event ready|ID reads|Checked|ERROR)" "$out/four_state.log" || true

# Pass only on a clean exit and the bench's own verdict
if [ "$status" -ne 0 ] || ! grep -q "^FOUR-STATE PASS" "$out/four_state.log"; then
    tail -20 "$out/four_state.log"
    echo "four-state: FAIL (exit $status), log in $out/four_state.log"
    exit 1
fi
echo "four-state: PASS, log in $out/four_state.log"
