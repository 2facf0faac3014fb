#!/bin/sh
# The gate probe must refuse a copy of the RTL whose monomial generator keeps its clock gate open in every cycle.
# Usage, from the repository root: sh tests/cases/gate_probes_open_gate.sh RTL_FOLDER OUT_FOLDER
set -eu
rtl=${1%/}
out=$2
rm -rf "$out"
mkdir -p "$out/rtl"
cp -R "$rtl/." "$out/rtl/"

if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d "$out" \
    -i "$PWD/tests/faults/open_gate.patch" > "$out/patch.log" 2>&1; then
  cat "$out/patch.log"
  echo "gate_probes_open_gate: the fault patch does not apply to $rtl/monomial_generator.sv"
  exit 1
fi

# one run is enough, since the gate opens with no work before the first job
if sh tests/unit/probe_bench.sh "$out/rtl" "$out/bench" +test=workload > "$out/output.txt" 2>&1; then
  cat "$out/output.txt"
  echo "gate_probes_open_gate: the probes passed an RTL whose monomial generator gate is always open"
  exit 1
fi
if ! grep -q "^PROBE FAIL .*: monomial generator clock gate open with no job start" "$out/output.txt"; then
  cat "$out/output.txt"
  echo "gate_probes_open_gate: the probes failed, but not on the monomial generator's clock gate"
  exit 1
fi
grep -m1 "^PROBE FAIL" "$out/output.txt"
echo "gate_probes_open_gate: the probes refused the open gate"
