#!/bin/sh
# No register with an asynchronous reset may reach the coefficient macros' control pins, in any define set.
# Usage, from the repository root: sh tests/unit/macro_reset.sh RTL_FOLDER OUT_FOLDER
set -u
if [ $# -ne 2 ]; then
  echo "usage: sh tests/unit/macro_reset.sh RTL_FOLDER OUT_FOLDER"
  exit 2
fi
rtl=$1
out=$2
mkdir -p "$out"

status=0
for define in none RAWANG_FAST RAWANG_LP; do
  if [ $define = none ]; then
    set --
  else
    set -- $define
  fi
  python3 tests/unit/macro_reset_check.py "$rtl" "$out" "$@" > "$out/$define.txt" 2>&1 || status=1
  cat "$out/$define.txt"
  grep -q "^macro_reset_check: PASS $define:" "$out/$define.txt" || status=1
done
exit $status
