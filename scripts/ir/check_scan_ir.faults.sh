#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/../.."

IR_OUT=${IR_OUT:?IR_OUT is not set}
THREADS=${THREADS:-2}
FAULTS=$IR_OUT/faults
caught=0
missed=0
mkdir -p "$FAULTS"

# The faults start from the activity of the clean check, which is simulated here when it is missing.
NETLIST=${IR_NETLIST:?IR_NETLIST is not set} CHAINS=${IR_CHAINS:?IR_CHAINS is not set} BUILD=$IR_OUT/activity \
    THREADS=$THREADS bash tests/scan_ir/run_shift_activity.sh > "$FAULTS/activity.log" 2>&1
if [ $? -ne 0 ] || [ ! -s "$IR_OUT/activity/shift.saif" ]; then
    echo "no shift activity to break, see $FAULTS/activity.log"
    echo "0 caught, 2 missed"
    exit 1
fi

# Ten times the toggle count of every pin, at unchanged duty, must come out as a drop over the limit.
mkdir -p "$FAULTS/toggles"
python3 - "$IR_OUT/activity/shift.saif" "$FAULTS/toggles/shift.saif" <<'EOF'
import re
import sys

with open(sys.argv[1]) as source, open(sys.argv[2], "w") as target:
    for line in source:
        target.write(re.sub(r"\(TC (\d+)\)", lambda match: f"(TC {10 * int(match.group(1))})", line))
EOF

# A scope that names no instance leaves the design without activity, which must stop the check.
for case in "toggles:^drop: .* over the limit" "scope:^SCAN IR: activity covers"; do
    fault=${case%%:*}
    expected=${case#*:}
    mkdir -p "$FAULTS/$fault"
    saif=$IR_OUT/activity/shift.saif
    scope=$IR_SCOPE
    [ "$fault" = toggles ] && saif=$FAULTS/toggles/shift.saif
    [ "$fault" = scope ] && scope=shift_activity_tb/absent
    output=$(IR_OUT=$FAULTS/$fault IR_SAIF=$saif IR_SCOPE=$scope THREADS=$THREADS bash scripts/ir/check_scan_ir.sh 2>&1)
    status=$?
    if [ $status -ne 0 ] && grep -q "$expected" <<< "$output" && grep -qx "SCAN IR FAIL" <<< "$output"; then
        echo "caught $fault:"
        grep "$expected" <<< "$output" | sed 's/^/    /'
        caught=$((caught + 1))
    else
        echo "missed $fault (exit $status)"
        tail -n 8 <<< "$output" | sed 's/^/    /'
        missed=$((missed + 1))
    fi
done
echo "$caught caught, $missed missed"
[ $missed -eq 0 ]
