#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/../.."

RTL=${RTL:-rtl}
BUILD=${UNIT_BUILD:-build/unit}/ghash
CELLS=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

fail() {
    echo "$1"
    echo "FAIL"
    exit 1
}

mkdir -p "$BUILD" || fail "cannot create $BUILD"
command -v verilator >/dev/null || fail "verilator not found"
command -v python3 >/dev/null || fail "python3 not found"
[ -f "$CELLS/sg13g2_stdcell.v" ] || fail "cell models not found under $CELLS"

# CASE FILE
# The committed cases must match what the reference generates now.
python3 tests/unit/ghash_ref.py "$BUILD/ghash_frames.hex" || fail "reference or fixture check failed"
cmp -s "$BUILD/ghash_frames.hex" tests/cases/ghash_frames.hex \
    || fail "tests/cases/ghash_frames.hex is stale: rerun tests/unit/ghash_ref.py tests/cases/ghash_frames.hex"

# BUILD
timeout 600 verilator --binary --timing -j "${JOBS:-2}" -Wno-fatal -Wno-lint -Wno-style \
    --top-module ghash_tb -Mdir "$BUILD/obj" \
    "$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v" \
    "$RTL/clock_gate.v" "$RTL/ghash_multiplier.v" "$RTL/ghash_digit_fifo.v" "$RTL/ghash.v" \
    tests/unit/ghash_tb.sv > "$BUILD/build.log" 2>&1 \
    || fail "build failed, see $BUILD/build.log"

# RUNS
runs=(
    "+mode=random +seed=1"
    "+mode=random +seed=2"
    "+mode=stall +seed=3"
    "+mode=paced +gap=10"
    "+mode=full"
)

failed=0
index=0
for run in "${runs[@]}"; do
    log="$BUILD/run$index.log"
    # shellcheck disable=SC2086
    timeout 120 "$BUILD/obj/Vghash_tb" $run +period_ns=8.51 > "$log" 2>&1
    last=$(grep -v '^- ' "$log" | tail -n 1)
    figures=$(grep '^FIGURE' "$log" | tr '\n' ' ')
    if [ "$last" = "PASS" ]; then
        echo "pass  $run  $figures"
    else
        echo "FAIL  $run  (see $log)"
        grep '^ghash_tb: cycle' "$log" | head -n 3
        failed=$((failed + 1))
    fi
    index=$((index + 1))
done

if [ "$failed" -ne 0 ]; then
    echo "$failed of ${#runs[@]} runs failed"
    echo "FAIL"
    exit 1
fi
echo "PASS"
