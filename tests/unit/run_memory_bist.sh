#!/usr/bin/env bash

root=$(cd "$(dirname "$0")/../.." && pwd)
build="${UNIT_BUILD:-$root/build/unit}/memory_bist"
log="$build/run.log"
hazard_log="$build/hazard.log"
seed="${SEED:-1}"

fail() {
    echo "$1"
    echo "FAIL"
    exit 1
}

cd "$root" || fail "no repository root"
mkdir -p "$build" || fail "cannot create $build"
command -v verilator > /dev/null || fail "verilator not found"

# The testbench models the kit's macros with planted faults, around the RTL wrappers.
sources=(
    rtl/memory_bist.v
    rtl/sram_512x64.v
    rtl/sram_64x64.v
    rtl/sram_256x64.v
    rtl/sram_2p_256x32.v
    tests/unit/memory_bist_tb.sv
)
for source in "${sources[@]}"; do
    [ -f "$source" ] || fail "missing $source"
done

verilator --binary --timing --assert -j 2 --build-jobs 2 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
    --x-initial unique --top-module memory_bist_tb \
    -Mdir "$build/obj" -o memory_bist_tb \
    "${sources[@]}" > "$build/build.log" 2>&1 || fail "build failed, see $build/build.log"

# MARCH, CLEAR AND FAULTS
timeout 900 "$build/obj/memory_bist_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1
status=$?
cat "$log"
[ $status -eq 0 ] || fail "simulation exited with status $status"
grep -q -e "^ERROR" -e "^FAIL" -e "Assertion failed" "$log" && fail "the testbench found errors"
grep -qx "PASS" "$log" || fail "the testbench did not finish"

# HOLD ASSERTION
# A read forced at the edge after a read must stop the simulation at the assertion in memory_bist.
timeout 300 "$build/obj/memory_bist_tb" +hazard +verilator+seed+"$seed" > "$hazard_log" 2>&1
status=$?
grep -q "Assertion failed" "$hazard_log" && [ $status -ne 0 ] \
    || fail "the hold assertion let a read follow a read, see $hazard_log"
echo "hazard run stopped by the hold assertion: $(grep -m 1 "Assertion failed" "$hazard_log")"
echo "PASS"
