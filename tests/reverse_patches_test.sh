#!/bin/bash
# Reversal of the ECO patches on a broken copy of rtl/
set -u
work=${1:-build/tests/reverse}
rm -rf "$work"
mkdir -p "$work/src"

# Reverse the patches on an unchanged copy
cp -r rtl "$work/src/rtl"
sources=$(ls "$work"/src/rtl/*.sv | tr '\n' ' ')
echo "Reversing the patches on an unchanged copy of rtl/"
if ! make --no-print-directory base-rtl BASE_DIR="$work/good" RTL_SOURCES="$sources" > "$work/good.log" 2>&1; then
  tail -5 "$work/good.log"
  echo "FAIL: the patches do not reverse on an unchanged copy"
  exit 1
fi
if ! diff -r -x .reversed "$work/good/rtl" build/base/rtl > /dev/null 2>&1 && [ -d build/base/rtl ]; then
  echo "FAIL: the reversed copy differs from build/base/rtl"
  exit 1
fi

# Change a line that the patch of release 1.2.1 removes, so that it cannot reverse
echo "Reversing the patches on a copy with a line changed under a patch"
patch_file=eco/1.2.1/walk_dropped_step.patch
line=$(grep -m1 '^+[^+]' "$patch_file" | cut -c2-)
file=$(grep -m1 '^+++ ' "$patch_file" | sed 's|^+++ b/||')
python3 - "$work/src/$file" "$line" <<'PY'
import sys
path, line = sys.argv[1], sys.argv[2]
text = open(path).read()
assert line in text, "the patched line is not in the copy"
open(path, "w").write(text.replace(line, line + " // changed", 1))
PY
if make --no-print-directory base-rtl BASE_DIR="$work/bad" RTL_SOURCES="$sources" > "$work/bad.log" 2>&1; then
  echo "FAIL: a patch that does not reverse was accepted"
  exit 1
fi
if ! grep -q "does not reverse on rtl/" "$work/bad.log"; then
  tail -5 "$work/bad.log"
  echo "FAIL: the build stopped for another reason"
  exit 1
fi
grep "does not reverse" "$work/bad.log"
echo "PASS: the reversal stops on a patch that no longer reverses"
