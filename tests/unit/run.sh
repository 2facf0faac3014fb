#!/bin/sh
# Unit tests: reference model arithmetic, lookup latency, divider cycle count. Builds under build/unit.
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
exit $status
