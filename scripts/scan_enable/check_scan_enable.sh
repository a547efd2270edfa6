#!/bin/bash
cd "$(dirname "$0")/../.."
openroad_command=${OPENROAD:-openroad -exit -no_init -threads 1}
reports=${SCAN_ENABLE_REPORTS:-}

fail() {
    echo "scan_enable: $1, SCAN ENABLE FAIL"
    exit 1
}

[ -n "$reports" ] || fail "SCAN_ENABLE_REPORTS is not set"
[ -n "${SCAN_ENABLE_DB:-}" ] || fail "SCAN_ENABLE_DB is not set"
[ -f "$SCAN_ENABLE_DB" ] || fail "no database $SCAN_ENABLE_DB"
[ -f "${SCAN_ENABLE_CONSTRAINTS:-}/shift.sdc" ] || fail "no shift.sdc in SCAN_ENABLE_CONSTRAINTS (${SCAN_ENABLE_CONSTRAINTS:-unset})"
if [ -n "${SCAN_ENABLE_SPEF:-}" ] && [ ! -f "$SCAN_ENABLE_SPEF" ]; then
    fail "no SPEF $SCAN_ENABLE_SPEF"
fi
mkdir -p "$reports" || fail "cannot create $reports"
log=$reports/check.log
pins=$reports/enable_pins.txt
misses=$reports/misses.txt
rm -f "$pins" "$misses"

SCAN_ENABLE_REPORTS=$reports $openroad_command scripts/scan_enable/check_scan_enable.tcl > "$log" 2>&1
status=$?
grep -E '^MISS scan_enable: ' "$log" > "$misses"
grep -E '^NOTE ' "$log"
head -n 20 "$misses"
if [ "$(wc -l < "$misses")" -gt 20 ]; then
    echo "... $(($(wc -l < "$misses") - 20)) more in $misses"
fi

# A tool error, or a verdict that is missing, doubled or at odds with the pin list, fails the check.
errors=$(grep -E '^(\[ERROR|Error|FLOW ERROR)' "$log" | head -n 3)
[ -z "$errors" ] || fail "$(head -n 1 <<< "$errors") (see $log)"
[ $status -eq 0 ] || fail "openroad exited with status $status (see $log)"
verdicts=$(grep -cE '^scan_enable: .*, SCAN ENABLE (PASS|FAIL)$' "$log")
[ "$verdicts" -eq 1 ] || fail "$verdicts verdict lines in $log"
verdict=$(grep -E '^scan_enable: .*, SCAN ENABLE (PASS|FAIL)$' "$log")
[ -f "$pins" ] || fail "no pin list $pins"
unparsed=$(grep -cvE '^[0-9]+\.[0-9]{4} [0-9]+ (flop|gate|other) \S+$' "$pins")
[ "$unparsed" -eq 0 ] || fail "$unparsed unparsed lines in $pins"
if [[ $verdict =~ ,\ ([0-9]+)\ of\ [0-9]+\ enable\ pins\ reached ]]; then
    [ "${BASH_REMATCH[1]}" -eq "$(wc -l < "$pins")" ] || fail "the verdict counts ${BASH_REMATCH[1]} pins and $pins lists $(wc -l < "$pins")"
elif [ -s "$pins" ]; then
    fail "unparsed verdict: $verdict"
fi
if [[ $verdict == *"SCAN ENABLE PASS" ]] && [ -s "$misses" ]; then
    fail "a PASS verdict with $(wc -l < "$misses") MISS lines"
fi
echo "$verdict"
[[ $verdict == *"SCAN ENABLE PASS" ]]
