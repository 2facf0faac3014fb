#!/bin/sh
# The floorplan check must fail on a placed DEF in which one tile macro has moved 20 um west.
# Usage, from the repository root: sh tests/cases/check_floorplan_moved_macro.sh PLACED.def
set -eu
placed=$1
moved=$(mktemp --suffix=.def)
trap 'rm -f "$moved"' EXIT

awk '$2 == "u_tile_memory.u_tile_0_1.u_macro" && $5 == "FIXED" { $7 = $7 - 20000 } { print }' "$placed" > "$moved"
if cmp -s "$placed" "$moved"; then
    echo "moved_macro: macro u_tile_memory.u_tile_0_1.u_macro not found in $placed"
    exit 1
fi

if FLOW_IN=$moved openroad -no_init -exit scripts/check_floorplan.tcl; then
    echo "moved_macro: the check passed a moved macro"
    exit 1
fi
echo "moved_macro: the check failed as it must"
