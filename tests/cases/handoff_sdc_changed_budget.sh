#!/bin/sh
# The hand-off constraints check must fail on a boundary form whose point input budget differs from the block's.
# Usage, from the repository root: PNR="router command" sh tests/cases/handoff_sdc_changed_budget.sh ODB SDC BOUNDARY FOLDER
set -eu
odb=$1
sdc=$2
boundary=$3
folder=$4
mkdir -p "$folder"

sed 's/-max 3\.3 /-max 3.4 /' "$boundary" > "$folder/changed.sdc"
if cmp -s "$boundary" "$folder/changed.sdc"; then
    echo "changed_budget: $boundary has no 3.3 ns input budget"
    exit 1
fi

if FLOW_IN=$odb FLOW_SDC=$sdc HANDOFF_SDC=$folder/changed.sdc $PNR scripts/check_handoff_sdc.tcl > "$folder/output.txt" 2>&1; then
    cat "$folder/output.txt"
    echo "changed_budget: the check passed a changed budget"
    exit 1
fi
if ! grep -q "only in the boundary form: set_input_delay 3.4000 " "$folder/output.txt"; then
    cat "$folder/output.txt"
    echo "changed_budget: the check failed, but not on the changed budget"
    exit 1
fi
grep -m2 "only in the boundary form" "$folder/output.txt"
echo "changed_budget: the check failed as it must"
