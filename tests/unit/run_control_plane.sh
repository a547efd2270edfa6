#!/usr/bin/env bash

root=$(cd "$(dirname "$0")/../.." && pwd)
build="${UNIT_BUILD:-$root/build/unit}/control_plane"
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
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

srams="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
sources=(
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
    "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    rtl/sram_512x64.v
    rtl/sram_64x64.v
    rtl/sram_256x64.v
    rtl/sram_2p_256x32.v
    rtl/reset_sync.v
    rtl/sync_bit.v
    rtl/ring_node.v
    rtl/ring_bridge.v
    rtl/register_access.v
    rtl/statistics.v
    rtl/memory_bist.v
    rtl/control_plane.v
    tests/unit/control_plane_tb.sv
)
for source in "${sources[@]}"; do
    [ -f "$source" ] || fail "missing $source"
done

verilator --binary --timing -j 2 --build-jobs 2 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
    --x-initial unique +define+FUNCTIONAL --top-module control_plane_tb \
    -Mdir "$build/obj" -o control_plane_tb \
    "${sources[@]}" > "$build/build.log" 2>&1 || fail "build failed, see $build/build.log"

timeout 900 "$build/obj/control_plane_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1
status=$?
cat "$log"
[ $status -eq 0 ] || fail "simulation exited with status $status"
grep -q -e "^ERROR" -e "^FAIL" "$log" && fail "the testbench found errors"
grep -qx "PASS" "$log" || fail "the testbench did not finish"
echo "PASS"
