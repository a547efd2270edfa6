#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/../.."

NETLIST=${NETLIST:-build/flow/final/macsec_ingress.v}
BUILD=${BUILD:-build/gate/reset-faults}
caught=0
missed=0

# The flop behind an output port loses its reset in a copy of the netlist, and the check must name
# that port.
for port in m_axis_tvalid ring_out_valid; do
    mkdir -p "$BUILD/$port"
    if ! python3 tests/gate/break_netlist.py "$NETLIST" "$BUILD/$port/broken.v" --untie-reset "$port" \
            > "$BUILD/$port/break.log" 2>&1; then
        echo "missed $port: no broken netlist, $(tail -n 1 "$BUILD/$port/break.log")"
        missed=$((missed + 1))
        continue
    fi
    output=$(NETLIST=$BUILD/$port/broken.v BUILD=$BUILD/$port/sim bash tests/gate/run_gate_reset.sh 2>&1)
    status=$?
    verdict=$(tail -n 1 <<< "$output")
    if [ $status -ne 0 ] && [[ $verdict == "GATE RESET FAIL: "*"$port"* ]]; then
        echo "caught $port: $(cat "$BUILD/$port/break.log"); $verdict"
        caught=$((caught + 1))
    else
        echo "missed $port (exit $status)"
        tail -n 5 <<< "$output" | sed 's/^/    /'
        missed=$((missed + 1))
    fi
done
echo "$caught caught, $missed missed"
[ $missed -eq 0 ]
