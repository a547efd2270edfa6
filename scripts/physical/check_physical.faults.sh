#!/bin/bash
cd "$(dirname "$0")/../.."
openroad_command=${OPENROAD:-openroad -exit -no_init -threads 1}
database=${PHYSICAL_DB:?PHYSICAL_DB is not set}
floorplan=${PHYSICAL_FLOORPLAN_DB:?PHYSICAL_FLOORPLAN_DB is not set}
chains=${PHYSICAL_CHAINS:?PHYSICAL_CHAINS is not set}
work=${PHYSICAL_FAULTS_DIR:?PHYSICAL_FAULTS_DIR is not set}
mkdir -p "$work"

# fault | sessions | check that must fail | text its line must hold (SINK: the doctored flop)
cases=(
    "supply_taps|layout|supply_taps|VDD taps are at"
    "layers|layout|layers|uses TopMetal1"
    "tm2_spacing|layout|tm2_spacing|apart over"
    "hold_cells|layout|hold_cells|hold cells take"
    "utilization|layout|utilization|starting utilization"
    "chain_balance|chains|chain_balance|below the longest"
    "skew|layout func:slow shift:slow|skew.func.slow skew.shift.scan_clk2.slow insertion.func.slow|SINK"
    "slew|layout func:slow|slew.func.slow|fault_slew_load"
    "sdc_slew|layout func:slow|slew.func.slow|over its SDC limit"
)

passed=0
failed=0
for entry in "${cases[@]}"; do
    IFS='|' read -r fault sessions checks text <<< "$entry"
    folder=$work/$fault
    rm -rf "$folder"
    mkdir -p "$folder"
    fault_database=$database
    fault_floorplan=$floorplan
    fault_chains=$chains
    constraints=$PWD/constraints

    # BAD INPUT
    case $fault in
        sdc_slew)
            constraints=$folder/constraints
            cp -r constraints "$constraints"
            echo "set_max_transition 0.2 -clock_path [all_clocks]" >> "$constraints/func.sdc"
            ;;
        chain_balance)
            fault_chains=$folder/chains.json
            python3 - "$chains" "$fault_chains" <<'EOF'
import json
import sys
definition = json.load(open(sys.argv[1]))
first, second = definition["chains"][0], definition["chains"][1]
moved = first["cells"][-30:]
first["cells"] = first["cells"][:-30]
second["cells"] = second["cells"][:1] + moved + second["cells"][1:]
for chain in (first, second):
    chain["length"] = len(chain["cells"])
json.dump(definition, open(sys.argv[2], "w"), indent=1)
EOF
            ;;
        utilization)
            fault_floorplan=$folder/floorplan.odb
            FAULT=$fault FAULT_SOURCE_DB=$floorplan FAULT_DB=$fault_floorplan \
                $openroad_command scripts/physical/check_physical.faults.tcl > "$folder/fault.log" 2>&1
            ;;
        *)
            fault_database=$folder/fault.odb
            FAULT=$fault FAULT_SOURCE_DB=$database FAULT_DB=$fault_database \
                $openroad_command scripts/physical/check_physical.faults.tcl > "$folder/fault.log" 2>&1
            ;;
    esac
    sink=$(sed -n 's/^FAULT SINK //p' "$folder/fault.log" 2>/dev/null)
    text=${text/SINK/$sink}

    # CHECK
    PHYSICAL_DB=$fault_database PHYSICAL_FLOORPLAN_DB=$fault_floorplan PHYSICAL_CHAINS=$fault_chains \
        PHYSICAL_CONSTRAINTS=$constraints PHYSICAL_REPORTS=$folder/reports PHYSICAL_SESSIONS=$sessions OPENROAD="$openroad_command" \
        bash scripts/physical/check_physical.sh > "$folder/check.log" 2>&1
    status=$?
    missed=""
    for check in $checks; do
        line=$(grep -m1 "^FAIL $check:" "$folder/check.log")
        if [ -z "$line" ] || ! grep -qF -- "$text" <<< "$line"; then
            missed="$missed $check"
        fi
    done
    if [ $status -ne 0 ] && [ -n "$text" ] && [ -z "$missed" ]; then
        echo "caught $fault: $(grep -m1 "^FAIL ${checks%% *}:" "$folder/check.log" | cut -c1-200)"
        passed=$((passed + 1))
    else
        echo "missed $fault (exit $status, not failed with '$text':$missed)"
        grep -E '^(PASS|FAIL|FLOW ERROR)' "$folder/check.log" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
done
echo "check_physical faults: $passed caught, $failed missed"
[ $failed -eq 0 ]
