#!/usr/bin/env bash

root=$(cd "$(dirname "$0")/../.." && pwd)
build="${UNIT_BUILD:-$root/build/unit}/aes_lane"
log="$build/run.log"

fail() {
    echo "$1"
    echo "FAIL"
    exit 1
}

cd "$root" || fail "no repository root"
mkdir -p "$build" || fail "cannot create $build"
command -v verilator > /dev/null || fail "verilator not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
srams="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
sources=(
    "$cells/sg13g2_udp.v"
    "$cells/sg13g2_stdcell.v"
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    rtl/sram_512x64.v
    rtl/clock_gate.v
    rtl/aes_sbox.v
    rtl/aes_round.v
    rtl/aes_lane.v
    tests/unit/aes_lane_tb.sv
)
for source in "${sources[@]}"; do
    [ -f "$source" ] || fail "missing $source"
done

verilator --binary --timing -j 2 --build-jobs 2 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
    +define+FUNCTIONAL --top-module aes_lane_tb \
    -Mdir "$build/obj" -o aes_lane_tb \
    "${sources[@]}" > "$build/build.log" 2>&1 || fail "build failed, see $build/build.log"

timeout 600 "$build/obj/aes_lane_tb" +period_ns=8.51 > "$log" 2>&1
status=$?
cat "$log"
[ $status -eq 0 ] || fail "simulation exited with status $status"
grep -q -e "^ERROR" -e "^FAIL" "$log" && fail "the testbench found errors"
grep -qx "PASS" "$log" || fail "the testbench did not finish"
echo "PASS"
