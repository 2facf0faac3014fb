#!/bin/sh
# The configuration reset test must refuse a copy of the RTL whose link rises at the first cycle with the request
# seen low.
# Usage, from the repository root: sh tests/cases/config_reset_early_link.sh RTL_FOLDER OUT_FOLDER
set -eu
rtl=${1%/}
out=$2
rm -rf "$out"
mkdir -p "$out/rtl"
cp -R "$rtl/." "$out/rtl/"

if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d "$out" \
    -i "$PWD/tests/faults/early_link.patch" > "$out/patch.log" 2>&1; then
  cat "$out/patch.log"
  echo "config_reset_early_link: the fault patch does not apply to $rtl/config_registers.sv"
  exit 1
fi

if sh tests/unit/config_reset.sh "$out/rtl" "$out/run" > "$out/output.txt" 2>&1; then
  cat "$out/output.txt"
  echo "config_reset_early_link: the test passed an RTL whose link rises early"
  exit 1
fi
if ! grep -q "^FAIL .* SLVERR: " "$out/output.txt"; then
  cat "$out/output.txt"
  echo "config_reset_early_link: the test failed, but on no access that ended with SLVERR"
  exit 1
fi
grep "^FAIL" "$out/output.txt" | head -6
echo "config_reset_early_link: the test refused the early link"
