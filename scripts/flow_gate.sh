#!/bin/bash
# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# unplaced or illegal macro, or a supply net that does not reach the grid.
set -uo pipefail
odb=$1
sdc=${2:-sdc/capua_iq_func.sdc}
log=$(mktemp)
ODB=$odb SDC=$sdc openroad -exit -no_init -threads "${NUM_CORES:-4}" scripts/flow_gate.tcl >"$log" 2>&1
status=$?
grep -E "GATE|STA-036[0-9]|ERROR|^Warning: There" "$log" | grep -v "GATE reading"
failed=0
[ $status = 0 ] || failed=1
grep -q "GATE DONE" "$log" || failed=1
grep -q "GATE FAIL" "$log" && failed=1
# A name in the constraints that matches nothing, or a check_setup warning
grep -qE "STA-036[0-9]" "$log" && failed=1
grep -qE "^Warning: There" "$log" && failed=1
rm -f "$log"
if [ $failed = 0 ]; then echo "flow gate: passed"; else echo "flow gate: FAILED"; fi
exit $failed
