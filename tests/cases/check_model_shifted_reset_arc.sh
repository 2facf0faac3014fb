#!/bin/sh
# The model check must fail on a slow view whose rst_n setup arc, which stands for the reset's path-delay bound,
# is 0.1 ns late, and on that figure.
# Usage, from the repository root, with PNR set to the router's command of tools/tools.mk:
#   PNR="..." sh tests/cases/check_model_shifted_reset_arc.sh ROUTED.odb VIEWS
set -eu
: "${PNR:?PNR must hold the router command}"
routed=$1
views=$2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

tclsh tests/cases/shift_view_arc.tcl "$views/rawang_rpc_slow.lib" rst_n setup_rising 0.1 "$work/shifted_slow.lib"
FLOW_IN=$routed FLOW_SDC=${MODEL_SDC:-constraints/func.sdc} VIEW_CORNER=slow VIEW_SPEF=$views/rawang_rpc_slow.spef \
    FIGURES=$work/block_slow.txt $PNR scripts/block_port_timing.tcl > "$work/block.log" 2>&1
if MODEL_LIB=$work/shifted_slow.lib MODEL_VIEW=slow MODEL_CORNER=slow MODEL_MODE=func FLOW_SDC=${MODEL_SDC:-constraints/func.sdc} \
    BLOCK_FIGURES=$work/block_slow.txt WORK=$work sta -no_splash -exit scripts/check_model.tcl > "$work/check.log" 2>&1; then
    cat "$work/check.log"
    echo "shifted_reset_arc: the check passed a reset arc 0.1 ns late"
    exit 1
fi
if ! grep -q "^check_model: FAIL slow: rst_n  *setup  *clk  *block .* difference -0\.1" "$work/check.log"; then
    cat "$work/check.log"
    echo "shifted_reset_arc: the check failed, but not on the reset's bound"
    exit 1
fi
grep "^check_model: FAIL slow: " "$work/check.log"
echo "shifted_reset_arc: the check failed as it must"
