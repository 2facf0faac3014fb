#!/bin/sh
# The probes in the testbench's runs must fail on three copies of the RTL: a tile macro read enable stuck on, a
# result FIFO of two entries, so that final points wait in the map queue, and a lookup pipeline of 45 stages, so
# that another division lands before a context's height.
# Usage, from the repository root: sh tests/cases/bench_probes_faults.sh FOLDER
set -eu
folder=$1
status=0

# copy the RTL with one line replaced: $1 name, $2 file, $3 line, $4 replacement
make_copy() {
  mkdir -p "$folder/$1"
  rm -rf "$folder/$1/rtl"
  cp -r rtl "$folder/$1/rtl"
  awk -v old="$3" -v new="$4" '$0 == old { print new; next } { print }' "rtl/$2" > "$folder/$1/rtl/$2"
  if cmp -s "rtl/$2" "$folder/$1/rtl/$2"; then
    echo "$1: rtl/$2 has no line '$3'"
    exit 1
  fi
}

# the copy must fail the probes with this message: $1 name, $2 run, $3 message
expect_failure() {
  if sh tests/unit/probe_bench.sh "$folder/$1/rtl" "$folder/$1/bench" "$2" > "$folder/$1/output.txt" 2>&1; then
    cat "$folder/$1/output.txt"
    echo "$1: the probes passed"
    status=1
  elif ! grep -q "PROBE FAIL.*$3" "$folder/$1/output.txt"; then
    cat "$folder/$1/output.txt"
    echo "$1: the probes failed, but not with '$3'"
    status=1
  else
    grep -m1 "PROBE FAIL.*$3" "$folder/$1/output.txt"
    echo "$1: the probes failed as they must"
  fi
}

make_copy read_enable_stuck terrain_lookup.sv "      read_valid <= stage_valid[2];" "      read_valid <= 1'b1;"
expect_failure read_enable_stuck +test=workload "no lookup owed"

make_copy short_fifo result_output.sv "  localparam int DEPTH = 8;" "  localparam int DEPTH = 2;"
expect_failure short_fifo +test=backpressure "waiting in the map queue"

make_copy long_lookup terrain_lookup.sv "  localparam int STAGES = 12;" "  localparam int STAGES = 45;"
expect_failure long_lookup +test=workload "a division landed"

exit $status
