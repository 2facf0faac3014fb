#!/bin/sh
# The manufacturability check must fail on a routed database with a signal wire at single spacing beside a clock trunk wire.
# Usage, from the repository root, with PNR set to the router's command of tools/tools.mk:
#   PNR="..." sh tests/cases/check_rules_trunk_spacing.sh ROUTED.odb
set -eu
: "${PNR:?PNR must hold the router command}"
routed=$1
broken=$(mktemp --suffix=.odb)
report=$(mktemp)
trap 'rm -f "$broken" "$report"' EXIT

FLOW_IN=$routed FLOW_OUT=$broken $PNR tests/cases/trunk_single_spacing.tcl
if FLOW_IN=$broken $PNR scripts/check_rules.tcl > "$report" 2>&1; then
    cat "$report"
    echo "trunk_spacing: the check passed a wire at single spacing beside a trunk"
    exit 1
fi
if ! grep -q "FAIL metal beside clock trunk wiring within twice the layer's spacing: [1-9]" "$report"; then
    cat "$report"
    echo "trunk_spacing: the check failed, but not on the trunk spacing"
    exit 1
fi
grep "check_rules:" "$report"
echo "trunk_spacing: the check failed as it must"
