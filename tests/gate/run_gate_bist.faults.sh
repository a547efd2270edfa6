#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/../.."

NETLIST=${NETLIST:-build/flow/final/macsec_ingress.v}
BUILD=${BUILD:-build/gate/bist-faults}
caught=0
missed=0

# TIED WRITE DATA
# One write data bit of a macro is tied low in the bench. BIST must fail and name exactly that macro
# in BIST_RESULT (lane l: 2l hi, 2l+1 lo; then SC table, hash keys, PN state, counters SC and SA, EB hi
# and lo), and the macro's own line must fail while the other 12 pass.
for case in "u_pn_state.u_sram:8" "u_eb_lo.u_sram:12" "g_lane[1].u_rk_lo.u_sram:3"; do
    macro=${case%:*}
    bit=${case##*:}
    output=$(TIE_WRITE_DATA=$macro NETLIST=$NETLIST BUILD=$BUILD bash tests/gate/run_gate_bist.sh 2>&1)
    status=$?
    verdict=$(tail -n 1 <<< "$output")
    result=$(sed -n 's/^BIST_RESULT \([0-9a-fA-F]*\)$/\1/p' <<< "$output")
    own_line=$(grep -F "macro $macro: BIST_RESULT bit $bit is 1," <<< "$output")
    others=$(grep -cE '^macro [^ ]+: BIST_RESULT bit [0-9]+ is 0, .*, PASS$' <<< "$output")
    if [ $status -ne 0 ] && [[ $verdict == "GATE BIST FAIL: "* ]] && [ -n "$result" ] \
            && [ $((16#$result)) -eq $((1 << bit)) ] && [[ $own_line == *", FAIL" ]] && [ "$others" -eq 12 ]; then
        echo "caught $macro: BIST_RESULT $result, 12 other macros pass, $verdict"
        caught=$((caught + 1))
    else
        echo "missed $macro (exit $status, BIST_RESULT ${result:-none}, expected bit $bit, $others other macros pass)"
        tail -n 5 <<< "$output" | sed 's/^/    /'
        missed=$((missed + 1))
    fi
done

# MISSING MACRO
# A copy of the netlist without the hash-key macro must fail, name it with its bit, and count only 12
# macros.
macro=u_hash_keys.u_sram
mkdir -p "$BUILD/missing"
if ! python3 tests/gate/break_netlist.py "$NETLIST" "$BUILD/missing/broken.v" --remove-macro $macro \
        > "$BUILD/missing/break.log" 2>&1; then
    echo "missed missing: no broken netlist, $(tail -n 1 "$BUILD/missing/break.log")"
    missed=$((missed + 1))
else
    output=$(NETLIST=$BUILD/missing/broken.v BUILD=$BUILD/missing/sim bash tests/gate/run_gate_bist.sh 2>&1)
    status=$?
    verdict=$(tail -n 1 <<< "$output")
    count=$(grep -m 1 "^FAIL: count: " <<< "$output")
    if [ $status -ne 0 ] && [[ $verdict == "GATE BIST FAIL: macro $macro (BIST_RESULT bit 7) is not in the netlist" ]] \
            && [[ $count == "FAIL: count: 12 of 13 macros checked, "* ]]; then
        echo "caught missing: $(cat "$BUILD/missing/break.log"); $verdict; ${count#FAIL: }"
        caught=$((caught + 1))
    else
        echo "missed missing (exit $status)"
        tail -n 5 <<< "$output" | sed 's/^/    /'
        missed=$((missed + 1))
    fi
fi

echo "$caught caught, $missed missed"
[ $missed -eq 0 ]
