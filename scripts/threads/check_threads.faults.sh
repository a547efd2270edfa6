#!/usr/bin/env bash
# Fault cases of the thread count checks: each must reach the verdict given, or this script fails.
# Usage: check_threads.faults.sh SHIM, the built processor count library (scripts/threads/processors.c).
set -uo pipefail
cd "$(dirname "$0")/../.."
shim="${1:?usage: check_threads.faults.sh SHIM}"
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
expect fail "a session without the processor count library" bash scripts/threads/check_threads.sh 8 $cases/unloaded.log
expect fail "one good and one lowered log" bash scripts/threads/check_threads.sh 8 $cases/eight.log $cases/lowered.log
expect pass "OpenROAD asked for one thread on one processor" bash scripts/threads/tool_threads.sh 1 0 "$shim"
expect fail "one thread on two processors" bash scripts/threads/tool_threads.sh 1 0-1 "$shim"
expect fail "two threads on one processor" bash scripts/threads/tool_threads.sh 2 0 "$shim"
expect fail "a processor list that does not parse" bash scripts/threads/tool_threads.sh 1 zero "$shim"
expect fail "a processor that no machine here has" bash scripts/threads/tool_threads.sh 1 4095 "$shim"
expect fail "4096 threads on every processor here" bash scripts/threads/tool_threads.sh 4096 0-4095 "$shim"
expect fail "a count that is not a number" bash scripts/threads/tool_threads.sh eight 0-7 "$shim"
expect fail "no processor list" bash scripts/threads/tool_threads.sh 1
expect fail "no processor count library" bash scripts/threads/tool_threads.sh 1 0 "$cases/absent.so"
expect pass "a session shown three processors" bash -c "test \"\$(env FLOW_PROCESSORS=3 LD_PRELOAD=$shim getconf _NPROCESSORS_ONLN)\" = 3"
expect pass "OpenROAD shown three processors lowers twelve threads to three" bash -c "echo 'puts [ord::thread_count]' > /tmp/count_\$\$.tcl; test \"\$(env FLOW_PROCESSORS=3 LD_PRELOAD=$shim openroad -exit -no_init -threads 12 /tmp/count_\$\$.tcl 2>/dev/null | tail -n 1)\" = 3; status=\$?; rm -f /tmp/count_\$\$.tcl; exit \$status"
expect fail "the library loaded without a count" env -u FLOW_PROCESSORS LD_PRELOAD="$shim" bash -c 'test "$(getconf _NPROCESSORS_ONLN)" -gt 0'
if [[ $status -eq 0 ]]; then echo "check-threads-faults: PASS"; else echo "check-threads-faults: FAIL"; fi
exit $status
