#!/bin/sh
# The model check must fail when the fast view stands in for the slow one.
# Usage, from the repository root, with PNR set to the router's command of tools/tools.mk:
#   PNR="..." sh tests/cases/check_model_swapped_corner.sh ROUTED.odb VIEWS
set -eu
: "${PNR:?PNR must hold the router command}"
routed=$1
views=$2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

FLOW_IN=$routed FLOW_SDC=${MODEL_SDC:-constraints/func.sdc} VIEW_CORNER=slow VIEW_SPEF=$views/rawang_rpc_slow.spef \
    FIGURES=$work/block_slow.txt $PNR scripts/block_port_timing.tcl > "$work/block.log" 2>&1
if MODEL_LIB=$views/rawang_rpc_fast.lib MODEL_VIEW=slow MODEL_CORNER=slow MODEL_MODE=func FLOW_SDC=${MODEL_SDC:-constraints/func.sdc} \
    BLOCK_FIGURES=$work/block_slow.txt WORK=$work sta -no_splash -exit scripts/check_model.tcl > "$work/check.log" 2>&1; then
    cat "$work/check.log"
    echo "swapped_corner: the check passed the fast view as the slow one"
    exit 1
fi
if ! grep -q "^check_model: FAIL slow: .* difference " "$work/check.log" || ! grep -q "^check_model: slow view (func, slow corner), [0-9]* figures compared" "$work/check.log"; then
    cat "$work/check.log"
    echo "swapped_corner: the check failed, but not on the figures"
    exit 1
fi
grep -m 3 "^check_model: FAIL slow: .* difference " "$work/check.log"
grep "^check_model: slow view" "$work/check.log"
echo "swapped_corner: the check failed as it must"
