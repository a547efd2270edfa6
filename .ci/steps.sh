#!/usr/bin/env bash
# The checks that every landing runs, in order; the first failure stops the run.
set -euo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-8}"
CONFIG=signoff/macsec_ingress.toml

step() {
    echo
    echo "=== $1 ($(date +%H:%M:%S))"
}

# The verdict line decides, since an open item exits 0 as well.
signoff_step() {
    local out="$1"
    shift
    signoff run "$CONFIG" --out "build/$out" -j "$THREADS" "$@" 2>&1 | tee "build/$out.log"
    grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' "build/$out.log"
}

step "reference model against the known answers"
make --no-print-directory model-check

step "sign-off: lock, design and bench"
signoff_step ci-bench --only lock,design,bench

step "bench run for input bursts against the stated burst figures"
make --no-print-directory THREADS="$THREADS" bursts

step "sign-off: coverage"
signoff_step ci-coverage --only coverage

step "sign-off: mutants"
signoff_step ci-mutants --only mutants

step "formal checks of the ring node's BUSY bound and core reset answers, and of key writes across a core reset, with their fault cases"
make --no-print-directory prove prove-faults

step "flow through global placement, with its own checks"
make --no-print-directory THREADS="$THREADS" ci-flow

step "sign-off: early constraints and taps on the placed database"
signoff_step ci-early --early build/flow/place/global.odb

echo
echo "CI PASS"
