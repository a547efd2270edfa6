#!/bin/bash
cd "$(dirname "$0")/.."
openroad_command=${OPENROAD:-openroad -exit -no_init}
passed=0
failed=0
for case in "unmatched_constraint:match nothing" "unconstrained_endpoint:unconstrained endpoints" \
        "overlapping_macro:macro faults" "floating_supply:supply faults"; do
    fault=${case%%:*}
    output=$(FLOW_FAULT=$fault $openroad_command flow/faults.tcl 2>&1)
    status=$?
    if [ $status -ne 0 ] && grep -q "^FLOW ERROR.*${case#*:}" <<< "$output"; then
        echo "caught $fault: $(grep "^FLOW ERROR" <<< "$output")"
        passed=$((passed + 1))
    else
        echo "missed $fault (exit $status)"
        tail -5 <<< "$output" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
