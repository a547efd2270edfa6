#!/bin/bash
cd "$(dirname "$0")/.."
openroad_command=${OPENROAD:-openroad -exit -no_init}
passed=0
failed=0
for case in utilization outline macro_orientation pin_edges keep_outs halo_cell:keep_outs pin_sides \
        routing_layers trunk_layers:routing_layers tm2_spacing supply_taps rail_feeds; do
    fault=${case%%:*}
    check=${case#*:}
    output=$(FLOORPLAN_FAULT=$fault $openroad_command scripts/check_floorplan.tcl 2>&1)
    status=$?
    if [ $status -ne 0 ] && grep -q "^FAIL $check:" <<< "$output"; then
        echo "caught $fault: $(grep "^FAIL $check:" <<< "$output" | cut -c1-160)"
        passed=$((passed + 1))
    else
        echo "missed $fault (exit $status)"
        grep -E "^(PASS|FAIL|FLOW ERROR)" <<< "$output" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
