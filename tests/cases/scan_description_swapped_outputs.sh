#!/bin/sh
# The scan description check must fail on a netlist in which scan_out[0] and scan_out[1] trade drivers.
# Usage, from the repository root: sh tests/cases/scan_description_swapped_outputs.sh NETLIST DESCRIPTION LIBERTY FOLDER
set -eu
netlist=$1
description=$2
liberty=$3
folder=$4
mkdir -p "$folder"

sed -e 's/(scan_out\[0\])/(scan_out_swap)/' -e 's/(scan_out\[1\])/(scan_out[0])/' -e 's/(scan_out_swap)/(scan_out[1])/' \
    "$netlist" > "$folder/swapped.v"
if [ "$(grep -c '(scan_out\[[01]\])' "$folder/swapped.v")" -ne 2 ] || cmp -s "$netlist" "$folder/swapped.v"; then
    echo "swapped_outputs: $netlist does not drive scan_out[0] and scan_out[1] once each"
    exit 1
fi

if tclsh scripts/check_scan_description.tcl "$folder/swapped.v" "$description" "$liberty" > "$folder/output.txt"; then
    cat "$folder/output.txt"
    echo "swapped_outputs: the check passed a netlist whose chains 0 and 1 leave at each other's port"
    exit 1
fi
if ! grep -q "chain 0: scan-out is scan_out\[0\] in the description and scan_out\[1\] in the netlist" "$folder/output.txt"; then
    cat "$folder/output.txt"
    echo "swapped_outputs: the check failed, but not on the swapped ports"
    exit 1
fi
grep "scan-out is" "$folder/output.txt"
echo "swapped_outputs: the check failed as it must"
