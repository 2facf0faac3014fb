#!/bin/sh
# Unit tests of the 150 MHz grade
# Usage, from anywhere: sh tests/unit/fast/run.sh RTL_DIR OUT_DIR [cases]
set -u
if [ $# -lt 2 ] || [ ! -d "$1" ]; then
  echo "usage: sh tests/unit/fast/run.sh RTL_DIR OUT_DIR [cases]"
  exit 2
fi
rtl=$(realpath "$1")
out=$(realpath -m "$2")
mode=${3:-}
cd "$(dirname "$0")/../../.."
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
flags="--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 4"
mkdir -p "$out"
rm -f "$out"/*.log
passed=0
failed=0

# $1 name, $2 top, then sources and defines
build() {
  name=$1
  top=$2
  shift 2
  rm -f "$out/$name/check"
  timeout 600 verilator $flags --Mdir "$out/$name" --top-module "$top" -o check "$@" > "$out/$name.build.log" 2>&1 \
    && [ -x "$out/$name/check" ]
}

build_monomial() {
  build "$1" monomial_generator_tb $3 "$2/rawang_pkg.sv" "$2/clock_gate.sv" tests/unit/sg13g2_slgcp_1.sv \
    "$2/monomial_generator.sv" tb/rpc_model.sv tests/unit/fast/monomial_generator_tb.sv
}

build_point() {
  build "$1" point_input_tb $3 "$2/rawang_pkg.sv" "$2/clock_gate.sv" tests/unit/sg13g2_slgcp_1.sv \
    "$2/point_input.sv" tb/rpc_model.sv tests/unit/fast/point_input_tb.sv
}

# $1 name, then plusargs; passes on a PASS line
simulate() {
  name=$1
  shift
  timeout 60 "$out/$name/check" "$@" > "$out/$name.log" 2>&1 && grep -q " PASS$" "$out/$name.log"
}

# $1 name, $2 status, $3 details
report() {
  if [ "$2" = 0 ]; then
    echo "$1: passed$3"
    passed=$((passed + 1))
  else
    echo "$1: FAILED$3"
    for log in "$out/$1.build.log" "$out/$1.log"; do
      [ -f "$log" ] && grep -h "FAIL\|%Error" "$log" | head -4 | sed 's/^/  /'
    done
    failed=$((failed + 1))
  fi
}

latency() {
  sed -n 's/^point_input latency \([0-9]*\) cycles$/\1/p' "$out/$1.log" 2>/dev/null | head -1
}

# monomial generator
status=1
build_monomial monomial_generator "$rtl" -DRAWANG_FAST && simulate monomial_generator && status=0
checked=$(sed -n 's/^\([0-9]*\) monomials checked.*/\1/p' "$out/monomial_generator.log" 2>/dev/null)
report monomial_generator "$status" ", ${checked:-no} monomials checked"

# point input, first without the define for the latency of 1.2
status=1
build_point point_input_default "$rtl" "" && simulate point_input_default && status=0
default_latency=$(latency point_input_default)
report point_input_default "$status" ", latency ${default_latency:-unknown} cycles without RAWANG_FAST"

status=1
if [ -n "$default_latency" ]; then
  expected=$((default_latency + 2))
  build_point point_input_fast "$rtl" -DRAWANG_FAST && simulate point_input_fast +expect_latency=$expected \
    && [ "$(latency point_input_fast)" = "$expected" ] && status=0
else
  expected=unknown
fi
fast_latency=$(latency point_input_fast)
report point_input_fast "$status" ", latency ${fast_latency:-unknown} cycles with RAWANG_FAST, required $expected"

# lookup latency
status=1
build lookup_fast lookup_latency_tb -DRAWANG_FAST $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v "$rtl/rawang_pkg.sv" "$rtl/sram_512x32.sv" "$rtl/tile_memory.sv" \
  "$rtl/terrain_lookup.sv" tb/rpc_model.sv tests/unit/lookup_latency_tb.sv && simulate lookup_fast && status=0
most=$(grep -h "^lookup alone" "$out/lookup_fast.log" 2>/dev/null)
report lookup_fast "$status" ", ${most:-no lookup measured}"

# the testbench's runs with the probes of bench_probes.sv, on the patched sources that hold RTL_DIR, at the grade's period
src=$(dirname "$rtl")
status=1
if [ -f "$src/tests/unit/probe_bench.sh" ] && [ -f "$src/design.json" ]; then
  (cd "$src" && PROBE_DEFINES=RAWANG_FAST PROBE_PERIOD_NS=6.666 sh tests/unit/probe_bench.sh rtl "$out/probes") \
    > "$out/probes.log" 2>&1 && status=0
  sed 's/^/  /' "$out/probes.log"
else
  echo "  $src holds no probe_bench.sh and design.json beside the RTL" > "$out/probes.log"
fi
report probes "$status" ", every run of the testbench at 6.666 ns with the probes"

# proofs of the evaluator's division hand-off, on the grade's evaluator
status=1
proofs=$out/proofs
if [ -f "$src/tests/unit/evaluator_proofs.sby" ]; then
  rm -rf "$proofs"
  sed -e 's/^read_slang --top evaluator/read_slang -D RAWANG_FAST --top evaluator/' \
      -e "s|^\.\./\.\./rtl/|$src/rtl/|" -e "s|^\([a-z0-9_]*\.s\?v\)\$|$src/tests/unit/\1|" \
      "$src/tests/unit/evaluator_proofs.sby" > "$out/evaluator_proofs.sby"
  if grep -q "^read_slang -D RAWANG_FAST --top evaluator" "$out/evaluator_proofs.sby"; then
    timeout 900 sby -f -d "$proofs" "$out/evaluator_proofs.sby" > "$out/proofs.log" 2>&1 \
      && grep -q "DONE (PASS" "$out/proofs.log" && status=0
  else
    echo "evaluator_proofs.sby has no read_slang line for the evaluator" > "$out/proofs.log"
  fi
else
  echo "$src/tests/unit/evaluator_proofs.sby is missing" > "$out/proofs.log"
fi
report proofs "$status" ", $(grep -h "DONE" "$out/proofs.log" 2>/dev/null | tail -1 | sed 's/.*DONE/DONE/')"

# faulty copies, each of which must fail its test with the given message
# $1 fault, $2 test, $3 message, then plusargs
expect_failure() {
  fault=$1
  name=case_$fault
  copy=$out/cases/$fault
  test=$2
  message=$3
  shift 3
  status=1
  detail=""
  if ! sh tests/cases/fast_unit_faults.sh "$fault" "$rtl" "$copy" > "$out/$name.build.log" 2>&1; then
    detail=", the faulty copy could not be made: $(tail -1 "$out/$name.build.log")"
  elif ! build_$test "$name" "$copy" -DRAWANG_FAST; then
    detail=", the faulty copy did not build"
  elif simulate "$name" "$@"; then
    detail=", the test passed on the faulty copy"
  elif ! grep -q "$message" "$out/$name.log"; then
    detail=", the test failed without '$message'"
  else
    status=0
    detail=" (failed as it must: $(grep -m1 "$message" "$out/$name.log"))"
  fi
  report "$name" "$status" "$detail"
}

if [ "$mode" = cases ]; then
  expect_failure monomial_late monomial "^FAIL job"
  expect_failure monomial_product_bit monomial "^FAIL job"
  expect_failure point_shift point "^FAIL .*expected tag"
  expect_failure point_tag_late point "^FAIL .*expected tag"
  expect_failure point_extra_entry point "points held in point_input"
  if [ -n "$default_latency" ]; then
    expect_failure point_without_grade point "^FAIL .*latency [0-9]* cycles, expected" +expect_latency=$expected
  else
    report case_point_without_grade 1 ", no latency without RAWANG_FAST to compare with"
  fi
fi

echo "summary: $passed passed, $failed failed"
[ "$failed" = 0 ]
