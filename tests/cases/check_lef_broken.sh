#!/bin/sh
# The LEF check must fail on an abstract with one input's gate area dropped and one opening moved onto a wire.
# Usage, from the repository root, with PNR set to the router's command of tools/tools.mk:
#   PNR="..." sh tests/cases/check_lef_broken.sh ROUTED.odb ABSTRACT.lef
set -eu
: "${PNR:?PNR must hold the router command}"
routed=$1
abstract=$2
broken=$(mktemp --suffix=.lef)
report=$(mktemp)
trap 'rm -f "$broken" "$report"' EXIT

FLOW_IN=$routed FLOW_LEF=$abstract FLOW_OUT=$broken $PNR tests/cases/check_lef_broken.tcl
if FLOW_IN=$routed FLOW_LEF=$broken $PNR scripts/check_lef.tcl > "$report" 2>&1; then
    cat "$report"
    echo "check_lef_broken: the check passed a broken abstract"
    exit 1
fi
grep "^check_lef:" "$report"
status=0
for expected in "FAIL signal pins without an antenna figure: 1" \
    "FAIL free stretches of reserved tracks that are obstructed: 1" \
    "FAIL block wires, vias, pins and instances in an opening: [0-9]"; do
    if ! grep -q "^check_lef: $expected" "$report"; then
        echo "check_lef_broken: no line '$expected'"
        status=1
    fi
done
if [ "$(grep -c '^check_lef: FAIL' "$report")" -ne 3 ]; then
    echo "check_lef_broken: the check failed on more than the two faults"
    status=1
fi
if [ $status -ne 0 ]; then
    exit 1
fi
echo "check_lef_broken: the check failed as it must"
