#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/../.."

SCAN_DB=${SCAN_DB:-build/flow/scan_chains/stitched.odb}
NETLIST=${NETLIST:-build/flow/scan_chains/netlist.v}
CHAINS=${CHAINS:-build/flow/scan_chains/chains.json}
BUILD=${BUILD:-build/scan/sim_faults}
openroad_command=${OPENROAD:-openroad -exit -no_init -threads 4}
caught=0
missed=0

# Each broken netlist must fail the simulation with its own kind of failure.
for case in "lockup:FAIL length" "swap:FAIL order"; do
    fault=${case%%:*}
    expected=${case#*:}
    mkdir -p "$BUILD/$fault"
    if ! SCAN_DB=$SCAN_DB SCAN_FAULT=$fault BROKEN_NETLIST=$BUILD/$fault/broken.v \
            $openroad_command tests/scan/break_chain.tcl > "$BUILD/$fault/break.log" 2>&1; then
        echo "missed $fault: the broken netlist was not written, see $BUILD/$fault/break.log"
        missed=$((missed + 1))
        continue
    fi
    output=$(NETLIST=$BUILD/$fault/broken.v CHAINS=$CHAINS BUILD=$BUILD/$fault/sim bash tests/scan/run_scan_sim.sh 2>&1)
    status=$?
    if [ $status -ne 0 ] && grep -q "^$expected:" <<< "$output"; then
        echo "caught $fault: $(grep -m 1 "^$expected:" <<< "$output")"
        caught=$((caught + 1))
    else
        echo "missed $fault (exit $status)"
        tail -n 5 <<< "$output" | sed 's/^/    /'
        missed=$((missed + 1))
    fi
done
# MISSING CHAIN
# The definition loses chain 7, so the simulation goes through 15 chains of the unchanged netlist and
# must fail on the count.
mkdir -p "$BUILD/missing"
if ! python3 -c '
import json, sys
definition = json.load(open(sys.argv[1]))
definition["chains"] = [chain for chain in definition["chains"] if chain["scan_out"] != "scan_out[7]"]
json.dump(definition, open(sys.argv[2], "w"))
' "$CHAINS" "$BUILD/missing/chains.json"; then
    echo "missed missing: the shortened definition was not written"
    missed=$((missed + 1))
else
    output=$(NETLIST=$NETLIST CHAINS=$BUILD/missing/chains.json BUILD=$BUILD/missing/sim bash tests/scan/run_scan_sim.sh 2>&1)
    status=$?
    if [ $status -ne 0 ] && grep -q "^FAIL count:" <<< "$output"; then
        echo "caught missing: $(grep -m 1 "^FAIL count:" <<< "$output")"
        caught=$((caught + 1))
    else
        echo "missed missing (exit $status)"
        tail -n 5 <<< "$output" | sed 's/^/    /'
        missed=$((missed + 1))
    fi
fi

echo "$caught caught, $missed missed"
[ $missed -eq 0 ]
