#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/../.."

NETLIST=${NETLIST:-build/flow/final/macsec_ingress.v}
CHAINS=${CHAINS:-build/flow/scan_chains/chains.json}
BUILD=${BUILD:-build/scan_ir/activity}
THREADS=${THREADS:-2}
SEED=${SEED:-1}
EXPECTED_CHAINS=16
CYCLES=${CYCLES:-}
KIT=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref
CELL_LIB=$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACROS="RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist"

fail() {
    echo "$1"
    echo "ACTIVITY FAIL"
    exit 1
}

for tool in verilator yosys python3; do
    command -v $tool >/dev/null || fail "$tool not found"
done
for file in "$NETLIST" "$CHAINS" "$CELL_LIB"; do
    [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$BUILD" || fail "cannot create $BUILD"

# REUSE
# A passing run stands while its inputs keep their content.
stamp=$({ echo "$SEED $CYCLES $PDK_ROOT"; sha256sum tests/scan_ir/run_shift_activity.sh "$NETLIST" "$CHAINS" "$CELL_LIB" tests/scan/chain_bench.py \
    tests/scan/sg13g2_slgcp_1.v tests/scan_ir/shift_activity_tb.sv tests/scan_ir/saif_names.py | cut -d' ' -f1; } | sha256sum)
if [ -s "$BUILD/shift.saif" ] && [ "$(cat "$BUILD/inputs.sha256" 2>/dev/null)" = "$stamp" ] \
        && grep -qx "ACTIVITY PASS" "$BUILD/run.log" 2>/dev/null; then
    grep -E "^(shifted|activity window|[0-9]+ instance names)" "$BUILD/run.log"
    echo "activity of $NETLIST is up to date"
    echo "ACTIVITY PASS"
    exit 0
fi
rm -f "$BUILD/shift.saif" "$BUILD/run.log" "$BUILD/inputs.sha256"

# CELL MODELS
# Same models as the shift testbench. The macros are empty shells, so their outputs do not switch.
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
# Unique initial values give every flop and latch a random start state at run time. Verilator leaves
# names that begin with an underscore out of a trace unless asked, and the netlist has many.
start=$EPOCHREALTIME
timeout 3600 verilator --binary --timing --trace-saif --trace-underscore --x-initial unique -j "$THREADS" \
    -Wno-fatal -Wno-lint -Wno-style --top-module shift_activity_tb -Mdir "$BUILD/obj" -I"$BUILD" \
    "$BUILD/cells.v" "$BUILD/macros.v" tests/scan/sg13g2_slgcp_1.v "$BUILD/netlist.v" tests/scan_ir/shift_activity_tb.sv \
    > "$BUILD/build.log" 2>&1 \
    || fail "build failed, see $BUILD/build.log"
built=$EPOCHREALTIME

# RUN
timeout 3600 "$BUILD/obj/Vshift_activity_tb" +verilator+rand+reset+2 +verilator+seed+"$SEED" +seed="$SEED" \
    +saif="$BUILD/shift.saif" ${CYCLES:+"+cycles=$CYCLES"} > "$BUILD/run.log" 2>&1
status=$?
finished=$EPOCHREALTIME
cat "$BUILD/run.log"
awk -v start="$start" -v built="$built" -v finished="$finished" \
    'BEGIN { printf "build %.0f s, run %.0f s\n", built - start, finished - built }'
[ $status -eq 0 ] || fail "simulation exited with status $status"
grep -qx "ACTIVITY PASS" "$BUILD/run.log" && ! grep -q "^FAIL" "$BUILD/run.log" || fail "the run did not pass"
[ -s "$BUILD/shift.saif" ] || fail "no activity was written"
restored=$(python3 tests/scan_ir/saif_names.py "$NETLIST" "$BUILD/shift.saif") \
    || fail "cannot restore the instance names in $BUILD/shift.saif"
echo "$restored" | tee -a "$BUILD/run.log"
echo "$(du -h "$BUILD/shift.saif" | cut -f1) of activity in $BUILD/shift.saif"
echo "$stamp" > "$BUILD/inputs.sha256"
echo "ACTIVITY PASS"
