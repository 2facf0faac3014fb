#!/bin/sh
# Builds the top-level testbench with the probes of bench_probes.sv and gate_probes.sv on an RTL folder and runs it.
# Usage, from the repository root: sh tests/unit/probe_bench.sh RTL_FOLDER OUT_FOLDER [RUN ...]
# Without RUN arguments every run of design.json is made. Prints one line a run and fails unless every run ends
# with BENCH PASS, PROBES PASS and GATE PROBES PASS. A grade gives its defines in PROBE_DEFINES and its period in
# PROBE_PERIOD_NS.
set -eu
defines=""
for define in ${PROBE_DEFINES:-}; do
  defines="$defines -D$define"
done
period=${PROBE_PERIOD_NS:-8.333}
rtl=$1
out=$2
shift 2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s|rtl/|$rtl/|g")
if [ $# -eq 0 ]; then
  set -- $(python3 -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("design.json"))["bench"]["plusargs"]))')
fi

rm -rf "$out"
mkdir -p "$out"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL $defines -j 4 \
    --x-initial unique --x-assign unique --Mdir "$out/obj" --top-module rawang_tb -o bench \
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v tests/unit/sg13g2_slgcp_1.sv $sources \
    tb/rpc_model.sv tb/rpc_stimulus.sv tb/rawang_tb.sv tests/unit/bench_probes.sv tests/unit/gate_probes.sv \
    > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "probes: the testbench did not build"
  exit 1
fi

status=0
for run in "$@"; do
  name=$(echo "$run" | tr -d '+' | tr ',=' '_-')
  log="$out/$name.log"
  # the same seeds as sign-off's runs
  "$out/obj/bench" +verilator+seed+1 +verilator+rand+reset+1 $(echo "$run" | tr ',' ' ') +period_ns=$period \
    > "$log" 2>&1 || true
  if tail -n 12 "$log" | grep -q "^BENCH PASS" && grep -q "^PROBES PASS" "$log" \
      && grep -q "^GATE PROBES PASS" "$log"; then
    echo "$run: $(grep -h '^probes:' "$log" | sed 's/^probes: //' | paste -sd ';' - | sed 's/;/, /g')"
  else
    grep -h "PROBE FAIL\|BENCH FAIL\|BENCH ERROR" "$log" | head -5
    echo "$run: failed"
    status=1
  fi
done
exit $status
