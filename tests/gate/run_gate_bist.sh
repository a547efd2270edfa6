#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/../.."

NETLIST=${NETLIST:-build/flow/final/macsec_ingress.v}
BUILD=${BUILD:-build/gate/bist}
Q_DELAY=${Q_DELAY:-0.01}
TIE_WRITE_DATA=${TIE_WRITE_DATA:-}
BUILD_SECONDS=${BUILD_SECONDS:-900}
RUN_SECONDS=${RUN_SECONDS:-900}
KIT=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref
CELL_MODELS=$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CELL_PRIMITIVES=$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS=$KIT/sg13g2_sram/verilog
MACROS="RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist"

fail() {
    echo "GATE BIST FAIL: $1"
    exit 1
}

for tool in iverilog vvp python3; do
    command -v $tool >/dev/null || fail "$tool not found; install Icarus Verilog (iverilog, vvp) to run this check"
done
kit_files=(
    "$CELL_PRIMITIVES"
    "$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$SRAM_MODELS/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for macro in $MACROS; do
    kit_files+=("$SRAM_MODELS/$macro.v")
done
for file in "$NETLIST" "$CELL_MODELS" "${kit_files[@]}" tests/gate/gate_bist_tb.sv; do
    [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$BUILD" || fail "cannot create $BUILD"

# MODELS AND BENCH
# The kit's SRAM models are read as they are, in their functional form. The cell models lose their
# timing blocks and get Q_DELAY ns on every flop and latch output (see kit_cells.py).
python3 tests/gate/kit_cells.py "$CELL_MODELS" "$BUILD/cells.v" --q-delay "$Q_DELAY" > "$BUILD/models.log" 2>&1 \
    || fail "cell models failed, see $BUILD/models.log"
python3 tests/gate/gate_bench.py "$NETLIST" "$BUILD" --macros >> "$BUILD/models.log" 2>&1 \
    || fail "$(tail -n 1 "$BUILD/models.log")"

# BUILD
start=$EPOCHREALTIME
timeout "$BUILD_SECONDS" iverilog -g2012 -DFUNCTIONAL -s gate_bist_tb -I"$BUILD" -o "$BUILD/gate_bist.vvp" \
    "${kit_files[@]}" "$BUILD/cells.v" "$BUILD/netlist.v" tests/gate/gate_bist_tb.sv > "$BUILD/build.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "build timed out after $BUILD_SECONDS s"
[ $status -eq 0 ] || fail "build failed, see $BUILD/build.log"
built=$EPOCHREALTIME

# RUN
plusargs=()
[ -n "$TIE_WRITE_DATA" ] && plusargs+=(+tie_write_data="$TIE_WRITE_DATA")
timeout "$RUN_SECONDS" vvp -n "$BUILD/gate_bist.vvp" "${plusargs[@]}" > "$BUILD/run.log" 2>&1
status=$?
finished=$EPOCHREALTIME
cat "$BUILD/run.log"
awk -v start="$start" -v built="$built" -v finished="$finished" \
    'BEGIN { printf "build %.0f s, run %.0f s\n", built - start, finished - built }'
[ $status -eq 124 ] && fail "simulation timed out after $RUN_SECONDS s"
first_failure=$(grep -m 1 "^FAIL: " "$BUILD/run.log")
[ -n "$first_failure" ] && fail "${first_failure#FAIL: }"
[ $status -eq 0 ] || fail "simulation exited with status $status"
grep -qx "PASS" "$BUILD/run.log" || fail "the testbench did not finish"
echo "GATE BIST PASS"
