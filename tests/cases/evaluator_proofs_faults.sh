#!/bin/sh
# The evaluator proofs must fail on two copies of the RTL: one whose dividers start a cycle earlier, so that the
# inverted drain_set_q selects the other set there, and one whose jobs are a term short, so that quotients come
# closer than JOB_CYCLES.
# Usage, from the repository root: sh tests/cases/evaluator_proofs_faults.sh FOLDER
set -eu
folder=$(realpath -m "$1")
status=0

# copy the RTL and the proof with one line of evaluator.sv replaced: $1 name, $2 line, $3 replacement
make_copy() {
  rm -rf "$folder/$1"
  mkdir -p "$folder/$1/tests"
  cp -r rtl "$folder/$1/rtl"
  cp -r tests/unit "$folder/$1/tests/unit"
  awk -v old="$2" -v new="$3" '$0 == old { print new; next } { print }' rtl/evaluator.sv > "$folder/$1/rtl/evaluator.sv"
  if cmp -s rtl/evaluator.sv "$folder/$1/rtl/evaluator.sv"; then
    echo "$1: rtl/evaluator.sv has no line '$2'"
    exit 1
  fi
}

# the proof must fail on this assertion: $1 name, $2 assertion
expect_failure() {
  if (cd "$folder/$1/tests/unit" && sby -f -d "$folder/$1/proof" evaluator_proofs.sby) > "$folder/$1/output.txt" 2>&1; then
    tail -n 5 "$folder/$1/output.txt"
    echo "$1: the proof passed"
    status=1
  elif ! grep -q "failed assertion .*\.$2 " "$folder/$1/output.txt"; then
    tail -n 5 "$folder/$1/output.txt"
    echo "$1: the proof did not fail on $2"
    status=1
  else
    grep -m1 "failed assertion" "$folder/$1/output.txt" | sed 's/.*summary: *//'
    echo "$1: the proof failed as it must"
  fi
}

make_copy early_start "    assign division_start = sums_ready_q && sums_pass_q;" \
  "    assign division_start = product_end_q && product_pass_q;"
expect_failure early_start drain_set

make_copy short_job "  localparam logic [4:0] LAST_TERM = 5'(TERMS - 1);" "  localparam logic [4:0] LAST_TERM = 5'(TERMS - 2);"
expect_failure short_job division_spacing

exit $status
