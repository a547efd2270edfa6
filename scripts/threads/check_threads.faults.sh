#!/usr/bin/env bash
# Fault cases of the thread count checks: each must reach the verdict given, or this script fails.
set -uo pipefail
cd "$(dirname "$0")/../.."
cases=tests/cases/threads
status=0
expect() {
    local want="$1" name="$2"
    shift 2
    if "$@" > /dev/null 2>&1; then got=pass; else got=fail; fi
    if [[ "$got" == "$want" ]]; then
        echo "check-threads-faults: PASS $name ($got as expected)"
    else
        echo "check-threads-faults: FAIL $name: $got, expected $want"
        status=1
    fi
}
expect pass "eight sessions at eight" bash scripts/threads/check_threads.sh 8 $cases/eight.log
expect fail "eight sessions at twelve" bash scripts/threads/check_threads.sh 12 $cases/eight.log
expect fail "a session lowered to six" bash scripts/threads/check_threads.sh 8 $cases/lowered.log
expect fail "no thread count in the log" bash scripts/threads/check_threads.sh 8 $cases/silent.log
expect fail "a count line that does not parse" bash scripts/threads/check_threads.sh 8 $cases/garbled.log
expect fail "a missing log" bash scripts/threads/check_threads.sh 8 $cases/absent.log
expect fail "no log named" bash scripts/threads/check_threads.sh 8
expect fail "one good and one lowered log" bash scripts/threads/check_threads.sh 8 $cases/eight.log $cases/lowered.log
expect pass "OpenROAD asked for one thread" bash scripts/threads/tool_threads.sh 1
expect fail "OpenROAD asked for more threads than any machine here has" bash scripts/threads/tool_threads.sh 4096
expect fail "a count that is not a number" bash scripts/threads/tool_threads.sh eight
if [[ $status -eq 0 ]]; then echo "check-threads-faults: PASS"; else echo "check-threads-faults: FAIL"; fi
exit $status
