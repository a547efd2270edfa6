#!/usr/bin/env bash

root=$(cd "$(dirname "$0")/../.." && pwd)
build="${UNIT_BUILD:-$root/build/unit}/datapath"

fail() {
    echo "$1"
    echo "FAIL"
    exit 1
}

cd "$root" || fail "no repository root"
mkdir -p "$build" || fail "cannot create $build"
command -v verilator > /dev/null || fail "verilator not found"
command -v python3 > /dev/null || fail "python3 not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
srams="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
sources=(
    "$cells/sg13g2_udp.v"
    "$cells/sg13g2_stdcell.v"
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
    "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    rtl/sram_512x64.v
    rtl/sram_64x64.v
    rtl/sram_2p_256x32.v
    rtl/clock_gate.v
    rtl/aes_sbox.v
    rtl/aes_round.v
    rtl/aes_lane.v
    rtl/ghash_digit_fifo.v
    rtl/ghash_multiplier.v
    rtl/ghash.v
    rtl/sync_fifo.v
    rtl/axis_input.v
    rtl/axis_output.v
    rtl/ingress_parser.v
    rtl/sa_lookup.v
    rtl/replay_commit.v
    rtl/keystream_scheduler.v
    rtl/elastic_buffer.v
    rtl/egress.v
    rtl/datapath.v
    tests/unit/datapath_tb.sv
)
for source in "${sources[@]}"; do
    [ -f "$source" ] || fail "missing $source"
done

# 2, 4 or 16 SCs of one uplink sharing 1 to 7 leading SCI bytes
prefix_sets=()
for members in 2 4 16; do
    for shared in 1 2 3 4 5 6 7; do
        prefix_sets+=("prefix_${members}_${shared}")
    done
done

# Frame sets with their expected egress, from the reference in datapath_frames.py
for set in mixed latency shared throughput replay retire "${prefix_sets[@]}"; do
    python3 tests/unit/datapath_frames.py "$set" "$build/$set" 7 > "$build/$set.txt" 2>&1 \
        || fail "frame set $set failed, see $build/$set.txt"
done

verilator --binary --timing -j "${JOBS:-2}" --build-jobs "${JOBS:-2}" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
    +define+FUNCTIONAL --top-module datapath_tb \
    -Mdir "$build/obj" -o datapath_tb \
    "${sources[@]}" > "$build/build.log" 2>&1 || fail "build failed, see $build/build.log"

# name, then plusargs
runs=(
    "mixed_line +dir=$build/mixed +pace=line +latency=14 +host=1"
    "mixed_stall +dir=$build/mixed +pace=full +stall=1"
    "latency +dir=$build/latency +pace=line +latency=14"
    "latency_shared_sci +dir=$build/shared +pace=line +latency=14"
    "replay +dir=$build/replay +pace=random +stall=1"
    "throughput +dir=$build/throughput +pace=full +throughput=2150"
    "retire +dir=$build/retire +pace=line +retire=10"
)
for set in "${prefix_sets[@]}"; do
    runs+=("latency_$set +dir=$build/$set +pace=line +latency=14")
done
status=0
for run in "${runs[@]}"; do
    name=${run%% *}
    args=${run#* }
    # shellcheck disable=SC2086
    timeout 600 "$build/obj/datapath_tb" $args +verilator+quiet > "$build/$name.log" 2>&1
    result=$(grep -E "^(PASS|FAIL)" "$build/$name.log" | tail -n 1)
    if grep -q -E "%Error|Assertion failed" "$build/$name.log"; then
        result="FAIL"
    fi
    summary=$(grep -E "^(latency|throughput) " "$build/$name.log" | tr '\n' ' ')
    if [ "$result" = "PASS" ]; then
        echo "$name: pass $summary"
    else
        echo "$name: FAIL $summary(see $build/$name.log)"
        status=1
    fi
done

if [ "$status" -eq 0 ]; then
    echo "PASS"
else
    echo "FAIL"
fi
exit "$status"
