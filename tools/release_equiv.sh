#!/usr/bin/env bash
# Equivalence of the RTL with an earlier release's RTL
set -euo pipefail

root=$(pwd)
mkdir -p "$RELEASE_EQUIV_DIR"
work=$(realpath "$RELEASE_EQUIV_DIR")
rm -rf "$work/release"
mkdir -p "$work/release"

# Take the release's sources and design file from git, and its patch if one is named
patch_file=${RELEASE_EQUIV_PATCH:-}
echo "release equiv: taking rtl/ and design.json from $RELEASE_EQUIV_COMMIT${patch_file:+, with $patch_file}"
git -C "$root" cat-file -e "$RELEASE_EQUIV_COMMIT^{commit}" 2>/dev/null \
    || { echo "release equiv: FAIL, commit $RELEASE_EQUIV_COMMIT is not in this clone"; exit 1; }
git -C "$root" archive "$RELEASE_EQUIV_COMMIT" rtl design.json $patch_file | tar -x -C "$work/release"
if [ -n "$patch_file" ]; then
    patch -p1 --batch --forward --no-backup-if-mismatch -d "$work/release" < "$work/release/$patch_file" > "$work/patch.log" \
        || { cat "$work/patch.log"; echo "release equiv: FAIL, $patch_file does not apply"; exit 1; }
fi

# Give the release's revision ties the grade's revision, so that ID compares equal
# A release whose ties follow the define CEP_REVISION takes the revision from the defines that both
# proofs read with.
python3 - "$RELEASE_EQUIV_REVISION" "$work/release/rtl/cep_cfg.v" <<'PYTHON' || { echo "release equiv: FAIL, the revision ties cannot be aligned"; exit 1; }
import re
import sys

revision = int(sys.argv[1], 16)
if not 0 <= revision < 0x100:
    sys.exit(f"release equiv: revision {sys.argv[1]} is not one byte")
pattern = r"cep_revision_bit #\(\.VALUE\((\d)\)\) u_revision(\d)\b"
text = open(sys.argv[2]).read()
release = dict((bit, value) for value, bit in re.findall(pattern, text))
if not release and len(re.findall(r"cep_revision_bit #\(\.VALUE\(REVISION\[\d\]\)\)", text)) == 8 \
        and "`CEP_REVISION" in text:
    print(f"release equiv: the release's ties follow CEP_REVISION, read as 0x{revision:02x}")
    sys.exit(0)
if sorted(release) != [str(bit) for bit in range(8)]:
    sys.exit("release equiv: the release's eight revision ties are not found")
text = re.sub(pattern, lambda match: f"cep_revision_bit #(.VALUE({revision >> int(match.group(2)) & 1})) u_revision{match.group(2)}", text)
open(sys.argv[2], "w").write(text)
print("release equiv: revision ties set to 0x%02x, the release had 0x%02x"
      % (revision, sum(int(release[str(bit)]) << bit for bit in range(8))))
PYTHON

# List the release's own files, read as synthesis reads them, with the clock select passing clk straight through
files=""
for file in $(python3 "$root/scripts/design_files.py" files "$work/release/design.json"); do
    case $file in
        */cep_clock_mux.v) files="$files $RELEASE_EQUIV_CLOCK_MUX" ;;
        *) files="$files $RELEASE_EQUIV_DIR/release/$file" ;;
    esac
done
includes=""
for dir in $(python3 "$root/scripts/design_files.py" inc "$work/release/design.json"); do
    includes="$includes $RELEASE_EQUIV_DIR/release/$dir"
done

# Prove the release's RTL against today's synthesized netlist, then today's RTL against the same netlist
# Registers that today's RTL renamed take their new names in the release's reference.
start=$SECONDS
echo "release equiv: the release's RTL against today's synthesized netlist"
EQUIV_DIR=$RELEASE_EQUIV_DIR/release_equiv EQUIV_FILES="$files" EQUIV_INCLUDES="$includes" EQUIV_JOBS=synthesis \
    EQUIV_REF_RENAMES="${RELEASE_EQUIV_RENAMES:-}" bash tools/equiv.sh
echo "release equiv: today's RTL against the same netlist"
EQUIV_DIR=$RELEASE_EQUIV_DIR/today_equiv EQUIV_FILES="$RELEASE_EQUIV_FILES" EQUIV_INCLUDES="$RELEASE_EQUIV_INCLUDES" EQUIV_JOBS=synthesis bash tools/equiv.sh
echo "release equiv: both proofs took $((SECONDS - start)) s"
echo "release equiv: PASS, the RTL of $RELEASE_EQUIV_COMMIT and today's agree at every output and macro pin"
