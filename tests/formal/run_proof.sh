#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
name=${1:?usage: run_proof.sh NAME}
proof=$(realpath -m "${PROOF:-$root/tests/formal/$name.sby}")
work=$(realpath -m "${FORMAL_BUILD:-$root/build/formal}")/$name
seconds=${PROOF_SECONDS:-1200}

fail() {
    echo "PROOF FAIL $name: $1"
    exit 1
}

# TOOLS
for tool in sby yosys yosys-smtbmc yices-smt2 python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f "$proof" ] || fail "missing $proof"

# RUN
# sby takes the paths of its files section from the working directory, so it starts next to the sby
# file. Its own time limit is in the sby file, and this one only stops a run that hangs past it.
mkdir -p "$(dirname "$work")" || fail "cannot create $(dirname "$work")"
start=$SECONDS
(cd "$(dirname "$proof")" && timeout "$seconds" sby -f -d "$work" "$(basename "$proof")") > "$work.log" 2>&1
code=$?
elapsed=$((SECONDS - start))
grep -E "summary: |DONE" "$work.log"
[ $code -eq 124 ] && fail "no result within $seconds s, see $work.log"
[ -f "$work/status" ] || fail "sby wrote no status (exit $code), see $work.log"
status=$(awk '{ print $1; exit }' "$work/status")

# VERDICT
if [ "$status" = PASS ] && [ $code -eq 0 ]; then
    engine=$(sed -n 's/.*summary: engine_[0-9]* (\(.*\)) returned.*/\1/p' "$work.log" | head -n 1)
    echo "PROOF PASS $name: $engine, $elapsed s"
    exit 0
fi
[ "$status" = FAIL ] || fail "sby ended $status (exit $code) after $elapsed s, see $work.log"

# Every failed assertion with the length of its trace, which has one time step of 10 per clock cycle.
# The smtbmc engine names a trace for each assertion in the JUnit report. ABC stops at the first
# failure and leaves a single trace, which the summary lines of the log name.
failures=$(python3 - "$work" "$work.log" <<'PYTHON'
import glob
import os
import re
import sys
import xml.etree.ElementTree as tree

work, log = sys.argv[1:]


def cycles(trace):
    times = [int(line[1:]) for line in open(trace) if line.startswith("#")]
    return times[-1] // 10


found = False
for report in glob.glob(os.path.join(work, "*.xml")):
    for case in tree.parse(report).iter("testcase"):
        if case.find("failure") is None or not case.get("tracefile"):
            continue
        trace = os.path.join(work, case.get("tracefile"))
        print(f"failed {case.get('location')}: counterexample of {cycles(trace)} cycles in {trace}")
        found = True

if not found:
    summary = open(log).read()
    traces = re.findall(r"summary: counterexample trace: (\S+)", summary)
    locations = re.findall(r"summary: +failed assertion \S+ at (\S+) step \d+", summary)
    if len(traces) == 1 and os.path.isfile(traces[0]):
        for location in locations:
            print(f"failed {location}: counterexample of {cycles(traces[0])} cycles in {traces[0]}")
PYTHON
)
[ -n "$failures" ] || fail "sby reported FAIL without a counterexample, see $work.log"
echo "$failures"
fail "$(wc -l <<< "$failures") assertions failed, $elapsed s"
