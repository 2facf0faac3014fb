#!/bin/sh
# The four-state check must fail on a copy of the RTL whose AXI4-Lite slave no longer resets cfg_bvalid.
# Usage, from the repository root: SIM="simulator command" sh tests/cases/reset_xcheck_lost_reset.sh FOLDER
set -eu
folder=$1
mkdir -p "$folder/rtl"

# The first assignment of cfg_bvalid to 0 is the one in the reset branch.
awk '!removed && /cfg_bvalid <= 1.b0;/ { removed = 1; next } { print }' rtl/config_slave.sv > "$folder/rtl/config_slave.sv"
if cmp -s rtl/config_slave.sv "$folder/rtl/config_slave.sv"; then
    echo "lost_reset: rtl/config_slave.sv has no reset of cfg_bvalid"
    exit 1
fi

if tclsh scripts/reset_xcheck.tcl "$folder/simulation" "$folder/rtl" > "$folder/output.txt"; then
    cat "$folder/output.txt"
    echo "lost_reset: the check passed an RTL without the reset of cfg_bvalid"
    exit 1
fi
if ! grep -q "cfg_bvalid is unknown" "$folder/output.txt"; then
    cat "$folder/output.txt"
    echo "lost_reset: the check failed, but not on cfg_bvalid"
    exit 1
fi
grep "cfg_bvalid is unknown" "$folder/output.txt"
echo "lost_reset: the check failed as it must"
