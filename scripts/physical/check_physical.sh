#!/bin/bash
cd "$(dirname "$0")/../.."
openroad_command=${OPENROAD:-openroad -exit -no_init -threads 1}
reports=${PHYSICAL_REPORTS:?PHYSICAL_REPORTS is not set}
sessions=${PHYSICAL_SESSIONS:-layout chains func:slow func:fast shift:slow shift:fast capture:slow capture:fast}
export PHYSICAL_REPORTS=$reports
export PHYSICAL_EXTRACT=$(grep -qE '(func|shift|capture):' <<< "$sessions" && echo 1 || echo 0)
mkdir -p "$reports"
summary=$reports/summary.txt
misses=$reports/misses.txt
: > "$summary"
: > "$misses"

# The layout session extracts the parasitics that the clock sessions read, so none may be left from
# an earlier database.
if grep -qw layout <<< "$sessions"; then
    rm -f "$reports/parasitics.spef"
fi

# The checks that each session must print, whatever happens to it.
expected_checks() {
    local corner=${1#*:}
    case $1 in
        layout) echo hold_cells utilization supply_taps layers tm2_spacing ;;
        chains) echo chain_balance ;;
        func:*) echo insertion.func.$corner skew.func.$corner slew.func.$corner ;;
        shift:*)
            for group in 0 1 2 3; do
                echo insertion.shift.scan_clk$group.$corner skew.shift.scan_clk$group.$corner
            done
            echo slew.shift.$corner ;;
        capture:*) echo slew.capture.$corner ;;
        *) echo "unknown session $1" >&2; return 1 ;;
    esac
}

# The balance rule of the chain check, with its other rules as notes.
check_chains() {
    local output status
    output=$(python3 scripts/scan/check_chains.py "${PHYSICAL_CHAINS:?PHYSICAL_CHAINS is not set}" 2>&1)
    status=$?
    echo "$output"
    grep -E '^FAIL ' <<< "$output" | grep -v '^FAIL balance:' | sed 's/^FAIL /NOTE chains /'
    if grep -q '^PASS balance:' <<< "$output"; then
        echo "PASS chain_balance: $(grep '^PASS balance:' <<< "$output" | sed 's/^PASS balance: //'), within 2% of the longest"
    elif grep -q '^FAIL balance:' <<< "$output"; then
        echo "FAIL chain_balance: $(grep -c '^FAIL balance:' <<< "$output") faults, $(grep -m1 '^FAIL balance:' <<< "$output" | sed 's/^FAIL balance: //')"
        grep '^FAIL balance:' <<< "$output" | sed 's/^FAIL balance: /MISS chain_balance: /'
    else
        echo "FAIL chain_balance: could not run (exit $status)"
    fi
}

for session in $sessions; do
    checks=$(expected_checks "$session") || exit 1
    log=$reports/${session/:/_}.log
    started=$SECONDS
    case $session in
        chains) check_chains > "$log" 2>&1 ;;
        layout) PHYSICAL_PART=layout $openroad_command scripts/physical/check_physical.tcl > "$log" 2>&1 ;;
        *) PHYSICAL_PART=clocks PHYSICAL_MODE=${session%%:*} PHYSICAL_CORNER=${session#*:} \
            $openroad_command scripts/physical/check_physical.tcl > "$log" 2>&1 ;;
    esac
    status=$?
    grep -E '^(NOTE|FLOW ERROR)' "$log" | sed "s/^/[$session] /" | tee -a "$summary"
    for check in $checks; do
        line=$(grep -m1 -E "^(PASS|FAIL) $check:" "$log")
        if [ -z "$line" ]; then
            line="FAIL $check: did not run (exit $status after $((SECONDS - started)) s, see $log)"
        fi
        echo "$line" | tee -a "$summary"
        grep -F "MISS $check: " "$log" >> "$misses"
    done
done

passed=$(grep -c '^PASS ' "$summary")
failed=$(grep -c '^FAIL ' "$summary")
verdict=$([ "$failed" -eq 0 ] && [ "$passed" -gt 0 ] && echo PASS || echo FAIL)
if [ -s "$misses" ]; then
    echo "check_physical: $(wc -l < "$misses") faults, each listed in $misses" | tee -a "$summary"
fi
echo "check_physical: $passed passed, $failed failed, PHYSICAL CHECK $verdict" | tee -a "$summary"
[ "$verdict" = PASS ]
