#!/bin/sh
# Unit tests: reference model arithmetic, lookup latency, divider cycle count, the testbench's runs with probes
# inside the RTL, and proofs of the evaluator's division hand-off. Builds under build/unit. With the argument
# 'cases' the probes and proofs are also run on the faulty copies of tests/cases, where they must fail.
set -e
cd "$(dirname "$0")/../.."
out=build/unit
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
flags="--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 4"
mkdir -p $out

verilator $flags --Mdir $out/model --top-module rpc_model_check -o check \
  tb/rpc_model.sv tests/unit/rpc_model_check.sv > $out/model.build.log
verilator $flags --Mdir $out/lookup --top-module lookup_latency_tb -o check \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  rtl/rawang_pkg.sv rtl/sram_512x32.sv rtl/tile_memory.sv rtl/terrain_lookup.sv \
  tb/rpc_model.sv tests/unit/lookup_latency_tb.sv > $out/lookup.build.log
verilator $flags --Mdir $out/divider --top-module divider_cycles_tb -o check \
  rtl/rawang_pkg.sv rtl/clock_gate.sv tests/unit/sg13g2_slgcp_1.sv rtl/ratio_divider.sv \
  tb/rpc_model.sv tests/unit/divider_cycles_tb.sv > $out/divider.build.log

status=0
for test in model lookup divider; do
  if $out/$test/check > $out/$test.log 2>&1 && grep -q " PASS$" $out/$test.log; then
    grep -h "cycles over\|cycles at most\|divider takes" $out/$test.log || true
    echo "$test passed"
  else
    grep -h "FAIL" $out/$test.log | head -20
    echo "$test failed"
    status=1
  fi
done

# every run of the testbench with the probes of bench_probes.sv
if sh tests/unit/probe_bench.sh rtl $out/probes > $out/probes.log 2>&1; then
  cat $out/probes.log
  echo "probes passed"
else
  cat $out/probes.log
  echo "probes failed"
  status=1
fi

# proofs of the division hand-off, from reset under any inputs
proofs=$(realpath -m $out/proofs)
if (cd tests/unit && sby -f -d "$proofs" evaluator_proofs.sby) > $out/proofs.log 2>&1 \
    && grep -q "DONE (PASS" $out/proofs.log; then
  echo "proofs passed"
else
  grep "failed assertion\|ERROR\|DONE" $out/proofs.log | head -5
  echo "proofs failed"
  status=1
fi

# accesses of every kind at every offset of a one-cycle core reset, in each define set
for define in none RAWANG_FAST RAWANG_LP; do
  defines=$(echo $define | sed 's/^none$//')
  if sh tests/unit/config_reset.sh rtl $out/config_reset_$define $defines > $out/config_reset_$define.log 2>&1; then
    tail -n 3 $out/config_reset_$define.log
    echo "config reset ($define) passed"
  else
    grep "FAIL" $out/config_reset_$define.log | head -20
    echo "config reset ($define) failed"
    status=1
  fi
done

# no register with an asynchronous clear on the coefficient macros' control pins
if sh tests/unit/macro_reset.sh rtl $out/macro_reset > $out/macro_reset.log 2>&1; then
  grep "PASS" $out/macro_reset.log
  echo "macro reset passed"
else
  grep "FAIL" $out/macro_reset.log | head -20
  echo "macro reset failed"
  status=1
fi

# the faulty copies
if [ "${1:-}" = cases ]; then
  for case in bench_probes_faults evaluator_proofs_faults; do
    if sh tests/cases/$case.sh $out/cases/$case > $out/$case.log 2>&1; then
      cat $out/$case.log
      echo "$case passed"
    else
      cat $out/$case.log
      echo "$case failed"
      status=1
    fi
  done
  for case in config_reset_early_link config_reset_short_hold gate_probes_open_gate macro_reset_async_clear; do
    if sh tests/cases/$case.sh rtl $out/cases/$case > $out/$case.log 2>&1; then
      tail -n 1 $out/$case.log
      echo "$case passed"
    else
      cat $out/$case.log
      echo "$case failed"
      status=1
    fi
  done
fi

exit $status
