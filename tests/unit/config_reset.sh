#!/bin/sh
# Builds config_reset_tb on an RTL folder and runs it.
# Usage, from the repository root: sh tests/unit/config_reset.sh RTL_FOLDER OUT_FOLDER [DEFINE ...]
set -eu
rtl=$1
out=$2
shift 2
defines=""
for define in "$@"; do
  defines="$defines -D$define"
done
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s|rtl/|$rtl/|g")

rm -rf "$out"
mkdir -p "$out"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL $defines -j 4 \
    --x-initial unique --x-assign unique --Mdir "$out/obj" --top-module config_reset_tb -o config_reset \
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v tests/unit/sg13g2_slgcp_1.sv $sources \
    tests/unit/config_reset_tb.sv > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "config reset: the testbench did not build"
  exit 1
fi

# Verilator's own lines (a leading dash) may follow the verdict, so they are left out of the last line.
"$out/obj/config_reset" +verilator+seed+1 +verilator+rand+reset+2 > "$out/run.log" 2>&1 || true
grep "^FAIL" "$out/run.log" | head -40 || true
sed -n '/^outcome by offset/,$p' "$out/run.log" | grep -v "^- "
if [ "$(grep -v '^- ' "$out/run.log" | tail -n 1)" = "CONFIG RESET PASS" ]; then
  exit 0
fi
echo "config reset: failed, see $out/run.log"
exit 1
