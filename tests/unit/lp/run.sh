#!/bin/sh
# Unit tests of the low-power version
# Usage, from anywhere: sh tests/unit/lp/run.sh RTL_DIR OUT_DIR [cases]
set -u
if [ $# -lt 2 ] || [ ! -d "$1" ]; then
  echo "usage: sh tests/unit/lp/run.sh RTL_DIR OUT_DIR [cases]"
  exit 2
fi
rtl=$(realpath "$1")
out=$(realpath -m "$2")
mode=${3:-}
cd "$(dirname "$0")/../../.."
here=$(pwd)
src=$(dirname "$rtl")
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
flags="--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 4"
mkdir -p "$out"
rm -f "$out"/*.log
passed=0
failed=0

# $1 name, $2 status, $3 details
report() {
  if [ "$2" = 0 ]; then
    echo "$1: passed$3"
    passed=$((passed + 1))
  else
    echo "$1: FAILED$3"
    failed=$((failed + 1))
  fi
}

# the testbench with the port trace and the counting monitors as further tops
# $1 name, $2 RTL folder, then defines
build_bench() {
  name=$1
  from=$2
  shift 2
  rm -rf "$out/$name"
  sources=$(cd "$src" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' \
    | sed "s|rtl/|$from/|g")
  tests=$(python3 -c 'import json; print(" ".join(json.load(open("'"$src"'/design.json"))["bench"]["files"]))' \
    | sed "s|\([^ ]*\)|$src/\1|g")
  [ -n "$sources" ] && [ -n "$tests" ] && timeout 900 verilator $flags "$@" --x-initial unique --x-assign unique \
    --Mdir "$out/$name" -o bench $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v tests/unit/sg13g2_slgcp_1.sv \
    $sources $tests tests/unit/lp/port_trace.sv tests/unit/lp/coefficient_reads.sv tests/unit/lp/gate_counts.sv \
    > "$out/$name.build.log" 2>&1 && [ -x "$out/$name/bench" ]
}

# $1 build, $2 run with commas between its plusargs; writes the log and the trace of the run
run_bench() {
  run_name=$(echo "$2" | tr -d '+' | tr ',=' '_-')
  rm -f "$out/$1/$run_name.trace"
  # the same seeds as sign-off's runs
  timeout 300 "$out/$1/bench" +verilator+seed+1 +verilator+rand+reset+1 $(echo "$2" | tr ',' ' ') +period_ns=8.333 \
    +port_trace="$out/$1/$run_name.trace" > "$out/$1/$run_name.log" 2>&1
  [ -s "$out/$1/$run_name.trace" ]
}

# first differing edge of two traces, or nothing when they are equal
# $1 trace of release 1.2, $2 trace of the version
first_difference() {
  awk -v version="$2" '
    {
      if ((getline line < version) <= 0) {
        printf "%s edge %s: the version'"'"'s trace ends here\n", $1, $2
        found = 1
        exit
      }
      if (line == $0)
        next
      fields = split($0, old, " ")
      split(line, new, " ")
      for (field = 1; field <= fields; field++)
        if (old[field] != new[field])
          break
      printf "%s edge %s: %s in release 1.2, %s in the version\n", $1, $2, old[field], new[field]
      found = 1
      exit
    }
    END {
      if (!found && (getline line < version) > 0)
        printf "%s: the trace of release 1.2 ends here\n", line
    }' "$1"
}

runs=$(python3 -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("'"$src"'/design.json"))["bench"]["plusargs"]))')

# $1 build of the version, then runs; compares each run's trace with that of release 1.2
compare_ports() {
  build=$1
  shift
  status=0
  for run in "$@"; do
    run_name=$(echo "$run" | tr -d '+' | tr ',=' '_-')
    if [ ! -s "$out/default/$run_name.trace" ] && ! run_bench default "$run"; then
      echo "  $run: release 1.2 wrote no trace"
      status=1
    elif ! run_bench "$build" "$run"; then
      echo "  $run: the version wrote no trace"
      status=1
    else
      difference=$(first_difference "$out/default/$run_name.trace" "$out/$build/$run_name.trace")
      edges=$(grep -c "^clk " "$out/default/$run_name.trace")
      cfg_edges=$(grep -c "^cfg_clk " "$out/default/$run_name.trace")
      bench=$(grep -h "^BENCH " "$out/$build/$run_name.log" | tail -1)
      if [ -n "$difference" ]; then
        echo "  $run: differs at $difference"
        status=1
      else
        echo "  $run: equal over $edges clk and $cfg_edges cfg_clk edges (${bench:-no bench verdict})"
      fi
    fi
  done
  return $status
}

# the port list that port_trace.sv writes, against the block's outputs
check_port_list() {
  traced=$(grep -o '[a-z_]*=%b' tests/unit/lp/port_trace.sv | sed 's/=%b$//' | sort -u)
  outputs=$(sed -n '/^module rawang_rpc (/,/^);/p' "$1/rawang_rpc.sv" | sed -n 's/^ *output *logic *\(\[[^]]*\]\)\? *\([a-z_]*\).*/\2/p' | sort -u)
  if [ -z "$outputs" ] || [ "$traced" != "$outputs" ]; then
    echo "  the trace writes $(echo $traced), the block's outputs are $(echo $outputs)"
    return 1
  fi
}

# reads a job from a run's log
reads_summary() {
  sed -n 's/^coefficient reads: //p' "$1" 2>/dev/null | tail -1
}

# $1 build of the version; every job of every run reads macro 0 in pass 0 and macro 1 in pass 1, once a term
reads_test() {
  status=1
  workload=test-workload.log
  if [ -f "$out/$1/$workload" ] && grep -q "^COEFFICIENT READS PASS" "$out/$1/$workload"; then
    status=0
    for log in "$out/$1"/*.log; do
      if ! grep -q "^COEFFICIENT READS PASS" "$log"; then
        echo "  $(basename "$log" .log): $(grep -h "COEFFICIENT READS FAIL" "$log" | head -1)"
        status=1
      fi
    done
  else
    grep -h "COEFFICIENT READS FAIL" "$out/$1/$workload" 2>/dev/null | head -3 | sed 's/^/  /'
  fi
  if ! grep -q "^COEFFICIENT READS PASS" "$out/default/$workload" 2>/dev/null; then
    echo "  release 1.2's workload does not show 40 + 40 reads in every job"
    status=1
  fi
  report coefficient_reads "$status" ", workload: release 1.2 $(reads_summary "$out/default/$workload"); version $(reads_summary "$out/$1/$workload")"
}

# Gate open counts: every gate that the version adds must open in exactly as many cycles as the events that its
# group loads on. The workload gives the open shares, and the FIFO and tile swap runs open the gates that the
# workload leaves shut (the last result entry, the second slot's header and capture).
# $1 log of release 1.2, $2 log of the version, $3 list to write
compare_gates() {
  awk '
    function gate(path) {
      sub(/^rawang_tb\.dut\./, "", path)
      sub(/\.u_gate_open_monitor$/, "", path)
      return path
    }
    FNR == 1 { build++ }
    build == 1 && /^gate open / { known[gate($3)] = 1 }
    build == 2 && /^gate open / { open[gate($3)] = $4 }
    build == 2 && /^gate events / { events[$3] = $4 }
    build == 2 && /^gate cycles / { cycles = $3 }
    END {
      if (cycles == 0) {
        print "  the version'"'"'s run counted no cycles, FAILED"
        exit 1
      }
      for (name in events)
        if (!(name in open)) {
          printf "  %s: no such gate, FAILED\n", name
          failures++
        }
      for (name in open) {
        if (name in known)
          continue
        added++
        share = sprintf("%.1f%%", 100 * open[name] / cycles)
        if (!(name in events)) {
          printf "  %s: open %d cycles (%s), no event count, FAILED\n", name, open[name], share
          failures++
        } else if (open[name] != events[name]) {
          printf "  %s: open %d cycles (%s), %d events, FAILED\n", name, open[name], share, events[name]
          failures++
        } else {
          printf "  %s: open %d cycles (%s), %d events\n", name, open[name], share, events[name]
        }
      }
      if (added == 0) {
        print "  the version adds no clock gate, FAILED"
        failures++
      }
      printf "  %d gates added of %d, %d cycles of clk\n", added, length(open), cycles
      exit failures != 0
    }' "$1" "$2" | sort > "$3"
  [ -s "$3" ] && ! grep -q FAILED "$3"
}

# $1 build of the version, then further runs
gate_test() {
  build=$1
  shift
  status=1
  if [ -f "$out/$build/test-workload.log" ] && [ -f "$out/default/test-workload.log" ]; then
    compare_gates "$out/default/test-workload.log" "$out/$build/test-workload.log" "$out/$build.gates.txt" && status=0
    cat "$out/$build.gates.txt"
    detail=", $(sed -n 's/^  \([0-9]* gates added.*\)/\1/p' "$out/$build.gates.txt")"
  else
    detail=", no workload run of both builds"
  fi
  for run in "$@"; do
    list=$out/$build.gates_$run.txt
    if [ -f "$out/$build/$run.log" ] && [ -f "$out/default/$run.log" ] \
      && compare_gates "$out/default/$run.log" "$out/$build/$run.log" "$list"; then
      echo "  $run: $(grep -c " events$" "$list") added gates open as their events"
    else
      echo "  $run:"
      grep -h "FAILED" "$list" 2>/dev/null || echo "  no run of both builds"
      status=1
    fi
  done
  report gates "$status" "$detail"
}

# port comparison
status=1
build_bench default "$rtl" &
default_build=$!
build_bench version "$rtl" -DRAWANG_LP &
version_build=$!
wait $default_build
default_built=$?
wait $version_build
version_built=$?
if [ "$default_built" != 0 ]; then
  echo "  release 1.2's bench did not build"
  tail -5 "$out/default.build.log" | sed 's/^/  /'
elif [ "$version_built" != 0 ]; then
  echo "  the version's bench did not build"
  tail -5 "$out/version.build.log" | sed 's/^/  /'
elif check_port_list "$rtl" && compare_ports version $runs; then
  status=0
fi
report ports "$status" ", every output of every bench run at every edge of clk and cfg_clk"

reads_test version
gate_test version test-backpressure test-tileswap

# lookup latency, with scan_mode held low for units that gained a gate
status=1
sed 's/^  logic clk;$/  logic clk;\n  logic scan_mode = 1'"'"'b0;/' tests/unit/lookup_latency_tb.sv > "$out/lookup_latency_tb.sv"
if grep -q "^  logic scan_mode" "$out/lookup_latency_tb.sv" \
  && timeout 600 verilator $flags -DRAWANG_LP --Mdir "$out/lookup" --top-module lookup_latency_tb -o check \
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v "$rtl/rawang_pkg.sv" \
    "$rtl/clock_gate.sv" tests/unit/sg13g2_slgcp_1.sv "$rtl/sram_512x32.sv" "$rtl/tile_memory.sv" \
    "$rtl/terrain_lookup.sv" tb/rpc_model.sv "$out/lookup_latency_tb.sv" > "$out/lookup.build.log" 2>&1 \
  && timeout 60 "$out/lookup/check" > "$out/lookup.log" 2>&1 && grep -q "LOOKUP LATENCY PASS" "$out/lookup.log"; then
  status=0
else
  grep -h "FAIL\|%Error" "$out/lookup.build.log" "$out/lookup.log" 2>/dev/null | head -4 | sed 's/^/  /'
fi
report lookup "$status" ", $(grep -h "^lookup alone" "$out/lookup.log" 2>/dev/null || echo no lookup measured)"

# the testbench's runs with the probes, on the patched sources that hold RTL_DIR
status=1
if [ -f "$src/tests/unit/probe_bench.sh" ] && [ -f "$src/design.json" ]; then
  (cd "$src" && PROBE_DEFINES=RAWANG_LP PROBE_PERIOD_NS=8.333 sh tests/unit/probe_bench.sh rtl "$out/probes") \
    > "$out/probes.log" 2>&1 && status=0
  sed 's/^/  /' "$out/probes.log"
else
  echo "  $src holds no probe_bench.sh and design.json beside the RTL"
fi
report probes "$status" ", every run of the testbench at 8.333 ns with the probes"

# proofs of the evaluator's division hand-off
status=1
proofs=$out/proofs
rm -rf "$proofs"
sed -e 's/^read_slang --top evaluator/read_slang -D RAWANG_LP --top evaluator/' \
    -e "s|^\.\./\.\./rtl/|$rtl/|" -e "s|^\([a-z0-9_]*\.s\?v\)\$|$here/tests/unit/\1|" \
    tests/unit/evaluator_proofs.sby > "$out/evaluator_proofs.sby"
if grep -q "^read_slang -D RAWANG_LP --top evaluator" "$out/evaluator_proofs.sby"; then
  timeout 900 sby -f -d "$proofs" "$out/evaluator_proofs.sby" > "$out/proofs.log" 2>&1 \
    && grep -q "DONE (PASS" "$out/proofs.log" && status=0
else
  echo "  evaluator_proofs.sby has no read_slang line for the evaluator"
fi
[ "$status" = 0 ] || grep -h "failed assertion\|ERROR" "$out/proofs.log" 2>/dev/null | head -4 | sed 's/^/  /'
report proofs "$status" ", $(grep -h "DONE" "$out/proofs.log" 2>/dev/null | tail -1 | sed 's/.*DONE/DONE/')"

# faulty copies, each of which must fail its test
# $1 fault, $2 test (ports, coefficient_reads, gates, probes or proofs), $3 probe message or proof assertion, then
# the runs that it needs
expect_failure() {
  fault=$1
  test=$2
  expected=$3
  shift 3
  name=case_$fault
  copy=$out/cases/$fault
  passed_before=$passed
  failed_before=$failed
  if ! sh tests/cases/lp_unit_faults.sh "$fault" "$rtl" "$copy" > "$out/$name.log" 2>&1; then
    report "$name" 1 ", the faulty copy could not be made: $(tail -1 "$out/$name.log")"
    return
  fi
  case $test in
    probes)
      (cd "$src" && PROBE_DEFINES=RAWANG_LP PROBE_PERIOD_NS=8.333 sh tests/unit/probe_bench.sh "$copy" "$out/$name" "$@") \
        > "$out/$name.test.log" 2>&1
      result=$(grep -h -m1 "PROBE FAIL.*$expected" "$out/$name.test.log")
      ;;
    proofs)
      sed "s|^$rtl/|$copy/|" "$out/evaluator_proofs.sby" > "$out/$name.sby"
      rm -rf "$out/$name.proofs"
      timeout 900 sby -f -d "$out/$name.proofs" "$out/$name.sby" > "$out/$name.test.log" 2>&1
      result=$(grep -h -m1 "failed assertion .*\.$expected " "$out/$name.test.log" | sed 's/.*summary: *//')
      ;;
    *)
      if ! build_bench "$name" "$copy" -DRAWANG_LP; then
        report "$name" 1 ", the faulty copy did not build"
        return
      fi
      case $test in
        ports) compare_ports "$name" "$@" ;;
        *) for run in "$@"; do run_bench "$name" "$run"; done
           if [ "$test" = gates ]; then gate_test "$name"; else reads_test "$name"; fi ;;
      esac > "$out/$name.test.log" 2>&1
      passed=$passed_before
      failed=$failed_before
      result=""
      if grep -q -e "differs at" -e ": FAILED" -e ", FAILED" "$out/$name.test.log"; then
        result=$(grep -h -e "differs at" -e "FAILED" -e "FAIL" "$out/$name.test.log" | head -1 | sed 's/^ *//')
      fi
      ;;
  esac
  if [ -n "$result" ]; then
    report "$name" 0 " (failed as it must: $result)"
  else
    report "$name" 1 ", $test did not fail on the faulty copy$([ "$expected" = - ] || echo " with '$expected'")"
  fi
}

# the faulty copies that lp_unit_faults.sh lists, one a line: fault|test|message or assertion|runs
if [ "$mode" = cases ]; then
  cases=$(sh tests/cases/lp_unit_faults.sh list)
  [ -n "$cases" ] || report cases 1 ", lp_unit_faults.sh lists no faulty copy"
  for line in $(echo "$cases" | tr ' ' '~'); do
    fault=$(echo "$line" | cut -d'|' -f1)
    test=$(echo "$line" | cut -d'|' -f2)
    expected=$(echo "$line" | cut -d'|' -f3 | tr '~' ' ')
    runs=$(echo "$line" | cut -d'|' -f4 | tr ',' ' ')
    [ "$runs" = - ] && runs=""
    expect_failure "$fault" "$test" "$expected" $runs
  done
fi

echo "summary: $passed passed, $failed failed"
[ "$failed" = 0 ]
