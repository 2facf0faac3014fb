#!/bin/sh
# The configuration reset test must refuse a copy of the RTL whose link rises after four cycles with the request
# seen low instead of eight.
# Usage, from the repository root: sh tests/cases/config_reset_short_hold.sh RTL_FOLDER OUT_FOLDER
set -eu
rtl=${1%/}
out=$2
rm -rf "$out"
mkdir -p "$out/rtl"
cp -R "$rtl/." "$out/rtl/"

if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d "$out" \
    -i "$PWD/tests/faults/short_hold.patch" > "$out/patch.log" 2>&1; then
  cat "$out/patch.log"
  echo "config_reset_short_hold: the fault patch does not apply to $rtl/config_registers.sv"
  exit 1
fi

if sh tests/unit/config_reset.sh "$out/rtl" "$out/run" > "$out/output.txt" 2>&1; then
  cat "$out/output.txt"
  echo "config_reset_short_hold: the test passed an RTL whose link rises four cycles early"
  exit 1
fi

# Every waiting write must be refused, at both phases and after both reset lengths.
refusals=$(grep -c "^FAIL write through a .* reset, phase [01]: AWREADY at clk edge .* after rst_n rose, expected" \
  "$out/output.txt" || true)
if [ "$refusals" -ne 4 ]; then
  cat "$out/output.txt"
  echo "config_reset_short_hold: the test failed, but on $refusals of the 4 waiting writes, not on all"
  exit 1
fi
grep "^FAIL write through" "$out/output.txt"
echo "config_reset_short_hold: the test refused the short hold"
