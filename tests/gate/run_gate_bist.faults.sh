#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/../.."

NETLIST=${NETLIST:-build/flow/final/macsec_ingress.v}
BUILD=${BUILD:-build/gate/bist-faults}
caught=0
missed=0

# One write data bit of a macro is tied low in the bench. BIST must fail and name exactly that macro
# in BIST_RESULT (lane l: 2l hi, 2l+1 lo; then SC table, hash keys, PN state, counters SC and SA, EB hi
# and lo).
for case in "u_pn_state.u_sram:8" "u_eb_lo.u_sram:12" "g_lane[1].u_rk_lo.u_sram:3"; do
    macro=${case%:*}
    bit=${case##*:}
    output=$(TIE_WRITE_DATA=$macro NETLIST=$NETLIST BUILD=$BUILD bash tests/gate/run_gate_bist.sh 2>&1)
    status=$?
    verdict=$(tail -n 1 <<< "$output")
    result=$(sed -n 's/^BIST_RESULT \([0-9a-fA-F]*\)$/\1/p' <<< "$output")
    if [ $status -ne 0 ] && [[ $verdict == "GATE BIST FAIL: "* ]] && [ -n "$result" ] \
            && [ $((16#$result)) -eq $((1 << bit)) ]; then
        echo "caught $macro: BIST_RESULT $result, $verdict"
        caught=$((caught + 1))
    else
        echo "missed $macro (exit $status, BIST_RESULT ${result:-none}, expected bit $bit)"
        tail -n 5 <<< "$output" | sed 's/^/    /'
        missed=$((missed + 1))
    fi
done
echo "$caught caught, $missed missed"
[ $missed -eq 0 ]
