#!/bin/sh
# The scan shift simulation must fail on a stitched netlist in which one chain link is cut.
# Usage, from the repository root: SIM="simulator command" sh tests/cases/scan_shift_cut_link.sh NETLIST FOLDER
set -eu
netlist=$1
folder=$2
mkdir -p "$folder"

# The scan data input of the hundredth scan flop in the file is tied low.
awk '/\.SCD\(/ && ++count == 100 { sub(/\.SCD\([^)]*\)/, ".SCD(1'"'"'b0)") } { print }' "$netlist" > "$folder/cut.v"
if cmp -s "$netlist" "$folder/cut.v"; then
    echo "cut_link: $netlist has fewer than 100 scan flops"
    exit 1
fi

if tclsh scripts/scan_shift_sim.tcl "$folder/cut.v" "$folder/simulation" > "$folder/output.txt"; then
    cat "$folder/output.txt"
    echo "cut_link: the simulation passed a cut chain"
    exit 1
fi
if ! grep -q "never returned the marker" "$folder/output.txt"; then
    cat "$folder/output.txt"
    echo "cut_link: the simulation failed, but not on the cut chain"
    exit 1
fi
grep "never returned the marker" "$folder/output.txt"
echo "cut_link: the simulation failed as it must"
