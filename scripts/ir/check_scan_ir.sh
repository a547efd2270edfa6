#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/../.."

fail() {
    echo "SCAN IR: $1"
    echo "SCAN IR FAIL"
    exit 1
}

for name in IR_DB IR_NETLIST IR_CHAINS IR_OUT IR_SCOPE IR_CORNER IR_POWER_SCALE IR_LIMIT_PCT IR_MIN_ANNOTATED_PCT; do
    [ -n "${!name:-}" ] || fail "$name is not set"
done
THREADS=${THREADS:-2}
command -v openroad >/dev/null || fail "openroad not found"
for file in "$IR_DB" "$IR_NETLIST" "$IR_CHAINS"; do
    [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$IR_OUT" || fail "cannot create $IR_OUT"
start=$EPOCHREALTIME

# SHIFT ACTIVITY
# IR_SAIF names an activity file to use in place of a simulation of IR_NETLIST.
if [ -z "${IR_SAIF:-}" ]; then
    NETLIST=$IR_NETLIST CHAINS=$IR_CHAINS BUILD=$IR_OUT/activity THREADS=$THREADS \
        bash tests/scan_ir/run_shift_activity.sh > "$IR_OUT/activity.log" 2>&1
    status=$?
    grep -E "^(shifted|activity window|FAIL|build|[0-9]+ instance names|activity of)" "$IR_OUT/activity.log"
    [ $status -eq 0 ] && grep -qx "ACTIVITY PASS" "$IR_OUT/activity.log" \
        || fail "the shift simulation did not pass, see $IR_OUT/activity.log"
    IR_SAIF=$IR_OUT/activity/shift.saif
fi
simulated=$EPOCHREALTIME

# IR DROP
rm -f "$IR_OUT/scan_ir.txt"
IR_SAIF=$IR_SAIF THREADS=$THREADS timeout 3600 openroad -exit -no_init -threads "$THREADS" scripts/ir/scan_shift_ir.tcl \
    > "$IR_OUT/ir.log" 2>&1
status=$?
finished=$EPOCHREALTIME
grep -E "^(parasitics|activity|power|taps|drop|SCAN IR):" "$IR_OUT/ir.log"
grep -E "^(\[ERROR|Error|FLOW ERROR)" "$IR_OUT/ir.log" | head -n 5
awk -v start="$start" -v simulated="$simulated" -v finished="$finished" \
    'BEGIN { printf "activity %.0f s, analysis %.0f s\n", simulated - start, finished - simulated }'
[ $status -eq 0 ] || fail "the analysis exited with status $status, see $IR_OUT/ir.log"
grep -qx "SCAN IR PASS" "$IR_OUT/ir.log" && grep -qx "SCAN IR PASS" "$IR_OUT/scan_ir.txt" \
    || fail "no verdict in $IR_OUT/ir.log"
echo "SCAN IR PASS"
