#!/usr/bin/env bash
# Fault cases of the layout digest check: each must reach the verdict given, or this script fails.
set -uo pipefail
cd "$(dirname "$0")/../.."
cases=tests/cases/layout
status=0
expect() {
    local want="$1" name="$2"
    shift 2
    if "$@" > /dev/null 2>&1; then got=pass; else got=fail; fi
    if [[ "$got" == "$want" ]]; then
        echo "check-layout-digests-faults: PASS $name ($got as expected)"
    else
        echo "check-layout-digests-faults: FAIL $name: $got, expected $want"
        status=1
    fi
}
check() { env LAYOUT_DIGESTS="$1" NEW_LAYOUT="$2" bash scripts/layout/digest.sh check $cases/flow "$3"; }
expect pass "the recorded output" check $cases/recorded.txt 0 stage/first.txt
expect fail "another output" check $cases/other.txt 0 stage/first.txt
expect pass "another output with NEW_LAYOUT=1" check $cases/other.txt 1 stage/first.txt
expect fail "an output with no recorded digest" check $cases/recorded.txt 0 stage/second.txt
expect pass "an output with no recorded digest, NEW_LAYOUT=1" check $cases/recorded.txt 1 stage/second.txt
expect fail "an output that was not written" check $cases/recorded.txt 1 stage/third.txt
expect fail "a digest that does not parse" check $cases/garbled.txt 0 stage/first.txt
expect fail "no digest file" check $cases/absent.txt 0 stage/first.txt
expect fail "the write of a build folder without the first stage" bash scripts/layout/digest.sh write $cases/flow "no run"
expect fail "the command line lacks an argument" bash scripts/layout/digest.sh check $cases/flow
if [[ $status -eq 0 ]]; then echo "check-layout-digests-faults: PASS"; else echo "check-layout-digests-faults: FAIL"; fi
exit $status
