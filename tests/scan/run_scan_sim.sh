#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/../.."

NETLIST=${NETLIST:-build/flow/scan_chains/netlist.v}
CHAINS=${CHAINS:-build/flow/scan_chains/chains.json}
BUILD=${BUILD:-build/scan/sim}
THREADS=${THREADS:-4}
SEED=${SEED:-1}
EXPECTED_CHAINS=16
KIT=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref
CELL_LIB=$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACROS="RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist"

fail() {
    echo "$1"
    echo "SCAN FAIL"
    exit 1
}

for tool in verilator yosys python3; do
    command -v $tool >/dev/null || fail "$tool not found"
done
for file in "$NETLIST" "$CHAINS" "$CELL_LIB"; do
    [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$BUILD" || fail "cannot create $BUILD"

# CELL MODELS
# Cells come from the kit's Liberty functions. The clock gate has only a state table there, so it
# has its own model. The macros are empty shells, because no macro pin is on a scan path.
macro_libs=""
for macro in $MACROS; do
    [ -f "$KIT/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib" ] || fail "no Liberty view of $macro"
    macro_libs="$macro_libs $KIT/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib"
done
yosys -q -p "read_liberty -ignore_miss_func $CELL_LIB; write_verilog -noattr $BUILD/cells.v" > "$BUILD/models.log" 2>&1 \
    || fail "cell models failed, see $BUILD/models.log"
yosys -q -p "read_liberty -lib $macro_libs; write_verilog -noattr -blackboxes $BUILD/macros.v" >> "$BUILD/models.log" 2>&1 \
    || fail "macro shells failed, see $BUILD/models.log"
python3 tests/scan/chain_bench.py "$CHAINS" "$NETLIST" "$BUILD" "$EXPECTED_CHAINS" || fail "cannot build the testbench from $CHAINS"

# BUILD
start=$EPOCHREALTIME
timeout 3600 verilator --binary --timing -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style \
    --top-module scan_shift_tb -Mdir "$BUILD/obj" -I"$BUILD" \
    "$BUILD/cells.v" "$BUILD/macros.v" tests/scan/sg13g2_slgcp_1.v "$BUILD/netlist.v" tests/scan/scan_shift_tb.sv \
    > "$BUILD/build.log" 2>&1 \
    || fail "build failed, see $BUILD/build.log"
built=$EPOCHREALTIME

# RUN
timeout 1800 "$BUILD/obj/Vscan_shift_tb" +seed="$SEED" > "$BUILD/run.log" 2>&1
status=$?
finished=$EPOCHREALTIME
cat "$BUILD/run.log"
awk -v start="$start" -v built="$built" -v finished="$finished" \
    'BEGIN { printf "build %.0f s, run %.2f s\n", built - start, finished - built }'
[ $status -eq 0 ] || fail "simulation exited with status $status"
grep -qx "SCAN PASS" "$BUILD/run.log" && ! grep -q "^FAIL" "$BUILD/run.log" || fail "the run did not pass"
echo "SCAN PASS"
