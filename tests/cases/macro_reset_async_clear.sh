#!/bin/sh
# The macro reset check must refuse a copy of the RTL in which term_q, on the coefficient macros' address, has an
# asynchronous clear again.
# Usage, from the repository root: sh tests/cases/macro_reset_async_clear.sh RTL_FOLDER OUT_FOLDER
set -eu
rtl=${1%/}
out=$2
rm -rf "$out"
mkdir -p "$out/rtl"
cp -R "$rtl/." "$out/rtl/"

if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d "$out" \
    -i "$PWD/tests/faults/term_async_clear.patch" > "$out/patch.log" 2>&1; then
  cat "$out/patch.log"
  echo "macro_reset_async_clear: the fault patch does not apply to $rtl/evaluator.sv"
  exit 1
fi

if sh tests/unit/macro_reset.sh "$out/rtl" "$out/check" > "$out/output.txt" 2>&1; then
  cat "$out/output.txt"
  echo "macro_reset_async_clear: the check passed an RTL in which term_q has an asynchronous clear"
  exit 1
fi
for define in none RAWANG_FAST RAWANG_LP; do
  refusal="^macro_reset_check: FAIL $define: u_evaluator.term_q (asynchronous clear) reaches"
  if ! grep -q "$refusal" "$out/output.txt"; then
    cat "$out/output.txt"
    echo "macro_reset_async_clear: the check failed, but not on term_q under $define"
    exit 1
  fi
done
grep "^macro_reset_check: FAIL" "$out/output.txt"
echo "macro_reset_async_clear: the check refused term_q with an asynchronous clear in all three define sets"
