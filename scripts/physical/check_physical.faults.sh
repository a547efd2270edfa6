#!/bin/bash
cd "$(dirname "$0")/../.."
openroad_command=${OPENROAD:-openroad -exit -no_init -threads 1}
database=${PHYSICAL_DB:?PHYSICAL_DB is not set}
floorplan=${PHYSICAL_FLOORPLAN_DB:?PHYSICAL_FLOORPLAN_DB is not set}
chains=${PHYSICAL_CHAINS:?PHYSICAL_CHAINS is not set}
work=${PHYSICAL_FAULTS_DIR:?PHYSICAL_FAULTS_DIR is not set}
sdc=${PHYSICAL_CONSTRAINTS:-$PWD/constraints}
mkdir -p "$work"

# fault | sessions | checks that must fail | text of the doctored item's MISS line (SINK: the doctored flop)
cases=(
    "supply_taps|layout|supply_taps|VDD taps are at"
    "layers|layout|layers|signal net s_axis_tvalid uses TopMetal1"
    "tm2_spacing|layout|tm2_spacing|stand 2.00 um apart over 200.0 um"
    "hold_cells|layout|hold_cells|hold cells take"
    "utilization|layout|utilization|starting utilization"
    "chain_balance|chains|chain_balance|chain 0 has"
    "skew|layout func:slow shift:slow|skew.func.slow skew.shift.scan_clk2.slow insertion.func.slow|SINK/CLK at"
    "slew|layout func:slow|slew.func.slow|fault_slew_load"
    "sdc_slew|layout func:slow|slew.func.slow|over its SDC limit"
)

check_sessions() {
    PHYSICAL_DB=$1 PHYSICAL_FLOORPLAN_DB=$2 PHYSICAL_CHAINS=$3 PHYSICAL_CONSTRAINTS=$4 PHYSICAL_REPORTS=$5/reports \
        PHYSICAL_SESSIONS=$6 OPENROAD="$openroad_command" bash scripts/physical/check_physical.sh > "$5/check.log" 2>&1
}

# REFERENCE
# The unchanged layout is checked first. A case counts only where its doctored item misses in its own
# run and not here, so a layout that already fails a check still shows each fault as caught or not.
reference=$work/reference
rm -rf "$reference"
mkdir -p "$reference"
check_sessions "$database" "$floorplan" "$chains" "$sdc" "$reference" "layout chains func:slow shift:slow"
echo "reference: $(tail -n 1 "$reference/check.log")"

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
    constraints=$sdc

    # BAD INPUT
    case $fault in
        sdc_slew)
            constraints=$folder/constraints
            cp -r "$sdc" "$constraints"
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
                FAULT_LATENCIES="$reference/reports/latency_func_slow.txt $reference/reports/latency_shift_slow.txt" \
                $openroad_command scripts/physical/check_physical.faults.tcl > "$folder/fault.log" 2>&1
            ;;
    esac
    sink=$(sed -n 's/^FAULT SINK //p' "$folder/fault.log" 2>/dev/null)
    if [[ $text == *SINK* ]] && [ -z "$sink" ]; then
        text=""
    fi
    text=${text/SINK/$sink}

    # CHECK
    check_sessions "$fault_database" "$fault_floorplan" "$fault_chains" "$constraints" "$folder" "$sessions"
    status=$?
    reasons=""
    shown=""
    for check in $checks; do
        line=$(grep -F "MISS $check: " "$folder/reports/misses.txt" 2>/dev/null | grep -F -m1 -- "$text")
        verdict=$(grep -m1 -E "^(PASS|FAIL) $check:" "$reference/reports/summary.txt")
        if [ -z "$text" ]; then
            reasons="$reasons; no doctored item named in $folder/fault.log"
        elif [ -z "$line" ]; then
            reasons="$reasons; $check names no '$text'"
        elif [ -z "$verdict" ] || grep -qE '(could|did) not run' <<< "$verdict"; then
            reasons="$reasons; $check gave no verdict on the reference"
        elif grep -F "MISS $check: " "$reference/reports/misses.txt" | grep -qF -- "$text"; then
            reasons="$reasons; $check names it on the reference too"
        else
            shown="$shown"$'\n'"    $line"
        fi
    done
    if [ $status -ne 0 ] && [ -z "$reasons" ]; then
        echo "caught $fault:$shown"
        sed -n 's/^FAULT NOTE /    reference: /p' "$folder/fault.log" 2>/dev/null
        passed=$((passed + 1))
    else
        echo "missed $fault (exit $status$reasons)"
        grep -E '^(PASS|FAIL|FLOW ERROR|check_physical)' "$folder/check.log" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
done
echo "check_physical faults: $passed caught, $failed missed"
[ $failed -eq 0 ]
