#!/bin/sh
# The model check must fail when the fast shift view stands in for the slow one.
# Usage, from the repository root, with PNR set to the router's command of tools/tools.mk:
#   PNR="..." sh tests/cases/check_model_swapped_shift_corner.sh ROUTED.odb VIEWS SHIFT_VIEW_SDC
set -eu
: "${PNR:?PNR must hold the router command}"
routed=$1
views=$2
sdc=$3
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

FLOW_IN=$routed FLOW_SDC=$sdc VIEW_CORNER=slow VIEW_SPEF=$views/rawang_rpc_slow.spef \
    FIGURES=$work/block_shift_slow.txt $PNR scripts/block_port_timing.tcl > "$work/block.log" 2>&1
if MODEL_LIB=$views/rawang_rpc_shift_fast.lib MODEL_VIEW=shift_slow MODEL_CORNER=slow MODEL_MODE=shift FLOW_SDC=$sdc \
    BLOCK_FIGURES=$work/block_shift_slow.txt WORK=$work sta -no_splash -exit scripts/check_model.tcl > "$work/check.log" 2>&1; then
    cat "$work/check.log"
    echo "swapped_shift_corner: the check passed the fast shift view as the slow one"
    exit 1
fi
if ! grep -q "^check_model: FAIL shift_slow: scan_.* difference " "$work/check.log"; then
    cat "$work/check.log"
    echo "swapped_shift_corner: the check failed, but not on the scan ports"
    exit 1
fi
grep -m 3 "^check_model: FAIL shift_slow: scan_.* difference " "$work/check.log"
grep "^check_model: shift_slow view" "$work/check.log"
echo "swapped_shift_corner: the check failed as it must"
