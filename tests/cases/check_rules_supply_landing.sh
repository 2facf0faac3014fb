#!/bin/sh
# The manufacturability check must fail on a routed database with one supply pad on a reserved track.
# Usage, from the repository root, with PNR set to the router's command of tools/tools.mk:
#   PNR="..." sh tests/cases/check_rules_supply_landing.sh ROUTED.odb
set -eu
: "${PNR:?PNR must hold the router command}"
routed=$1
broken=$(mktemp --suffix=.odb)
report=$(mktemp)
trap 'rm -f "$broken" "$report"' EXIT

FLOW_IN=$routed FLOW_OUT=$broken $PNR tests/cases/reserved_track_supply.tcl
if FLOW_IN=$broken $PNR scripts/check_rules.tcl > "$report" 2>&1; then
    cat "$report"
    echo "supply_landing: the check passed a supply pad on a reserved track"
    exit 1
fi
if ! grep -q "FAIL block metal on or within spacing of reserved tracks: 1$" "$report"; then
    cat "$report"
    echo "supply_landing: the check failed, but not on the supply pad"
    exit 1
fi
grep "check_rules:" "$report"
echo "supply_landing: the check failed as it must"
