#!/usr/bin/env bash

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit/memory_bist"
log="$build/run.log"
seed="${SEED:-1}"

fail() {
    echo "$1"
    echo "FAIL"
    exit 1
}

cd "$root" || fail "no repository root"
mkdir -p "$build" || fail "cannot create $build"
command -v verilator > /dev/null || fail "verilator not found"

sources=(
    rtl/memory_bist.v
    tests/unit/memory_bist_tb.sv
)
for source in "${sources[@]}"; do
    [ -f "$source" ] || fail "missing $source"
done

verilator --binary --timing -j 2 --build-jobs 2 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
    --x-initial unique --top-module memory_bist_tb \
    -Mdir "$build/obj" -o memory_bist_tb \
    "${sources[@]}" > "$build/build.log" 2>&1 || fail "build failed, see $build/build.log"

timeout 900 "$build/obj/memory_bist_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1
status=$?
cat "$log"
[ $status -eq 0 ] || fail "simulation exited with status $status"
grep -q -e "^ERROR" -e "^FAIL" "$log" && fail "the testbench found errors"
grep -qx "PASS" "$log" || fail "the testbench did not finish"
echo "PASS"
