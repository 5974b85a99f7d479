#!/usr/bin/env bash
# Equivalence of the RTL with an earlier release's patched RTL
set -euo pipefail

root=$(pwd)
mkdir -p "$FOLD_DIR"
work=$(realpath "$FOLD_DIR")
rm -rf "$work/release"
mkdir -p "$work/release"

# Take the release's sources and patch from git, and apply the patch
echo "fold: taking rtl/ and $FOLD_PATCH from $FOLD_RELEASE"
git -C "$root" cat-file -e "$FOLD_RELEASE^{commit}" 2>/dev/null \
    || { echo "fold: FAIL, commit $FOLD_RELEASE is not in this clone"; exit 1; }
git -C "$root" archive "$FOLD_RELEASE" rtl "$FOLD_PATCH" | tar -x -C "$work/release"
patch -p1 --batch --forward --no-backup-if-mismatch -d "$work/release" < "$work/release/$FOLD_PATCH" > "$work/patch.log" \
    || { cat "$work/patch.log"; echo "fold: FAIL, $FOLD_PATCH does not apply"; exit 1; }

# Give the release's revision ties the values of today's RTL, so that ID compares equal
python3 - "$root/rtl/cep_cfg.v" "$work/release/rtl/cep_cfg.v" <<'EOF' || { echo "fold: FAIL, the revision ties cannot be aligned"; exit 1; }
import re
import sys

pattern = r"cep_revision_bit #\(\.VALUE\((\d)\)\) u_revision(\d)\b"
today = dict((bit, value) for value, bit in re.findall(pattern, open(sys.argv[1]).read()))
text = open(sys.argv[2]).read()
release = dict((bit, value) for value, bit in re.findall(pattern, text))
if sorted(today) != [str(bit) for bit in range(8)] or sorted(release) != sorted(today):
    sys.exit("fold: the eight revision ties are not found in both files")
text = re.sub(pattern, lambda match: f"cep_revision_bit #(.VALUE({today[match.group(2)]})) u_revision{match.group(2)}", text)
open(sys.argv[2], "w").write(text)
print("fold: revision ties set to %s in both, the release had %s"
      % ("".join(today[str(bit)] for bit in range(7, -1, -1)), "".join(release[str(bit)] for bit in range(7, -1, -1))))
EOF

# Prove the release's patched RTL against today's synthesized netlist, as make equiv proves today's RTL
# The reference is read as synthesis reads it, with the clock select passing clk straight through.
files=""
for file in $FOLD_FILES; do
    case $file in
        */cep_clock_mux.v) files="$files $FOLD_CLOCK_MUX" ;;
        *) files="$files $FOLD_DIR/release/$file" ;;
    esac
done
EQUIV_DIR=$FOLD_DIR/equiv EQUIV_FILES="$files" EQUIV_INCLUDES="$FOLD_DIR/release/rtl" EQUIV_JOBS=synthesis bash tools/equiv.sh
echo "fold: PASS"
