#!/bin/bash
cd "$(dirname "$0")/../.."
views=${VIEWS_DIR:?VIEWS_DIR is not set}
work=${VIEWS_CHECK_DIR:-$views/check}
top=macsec_ingress
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
modes="func capture shift"
mkdir -p "$work"
summary=$work/summary.txt

# OpenSTA reads one view, and every line that it prints for the view itself is a fault.
read_view() {
    local check=$1 kind=$2 file=$3 log=$work/$1.log
    VIEWS_CHECK_KIND=$kind VIEWS_CHECK_FILE=$file VIEWS_CHECK_NETLIST=$views/$top.v \
        timeout 600 sta -no_init -no_splash -exit scripts/views/check_views.tcl > "$log" 2>&1
    local status=$?
    local said
    said=$(sed -n '/^VIEW READ/,$p' "$log" | grep -vE '^VIEW (READ|CLOCKS|DONE)')
    if [ $status -ne 0 ] || ! grep -q '^VIEW DONE' "$log"; then
        echo "FAIL $check: OpenSTA stopped (exit $status), $(grep -m1 -E 'VIEW ERROR|Error' "$log" | cut -c1-160)"
    elif [ -n "$said" ]; then
        echo "FAIL $check: $(wc -l <<< "$said") lines from OpenSTA, first $(head -n 1 <<< "$said" | cut -c1-160)"
    else
        echo "PASS $check: read by OpenSTA without a message$(sed -n 's/^VIEW CLOCKS/, clocks/p' "$log")"
    fi
}

{
    command -v sta >/dev/null || echo "FAIL tools: sta not found"

    # PORTS, SUPPLIES, OBSTRUCTIONS, ARCS
    python3 scripts/views/check_views.py "$views" --top $top --corners $corners --modes $modes > "$work/views.log" 2>&1
    grep -E '^(PASS|FAIL) ' "$work/views.log"
    grep -q '^PASS ports.lef' "$work/views.log" || grep -q '^FAIL ports.lef' "$work/views.log" \
        || echo "FAIL ports: the check did not run, $(tail -n 1 "$work/views.log" | cut -c1-160)"

    # OPENSTA
    # Every Liberty view alone, and every mode's SDC on the final netlist, must read without a warning.
    for corner in $corners; do
        read_view read.lib.$corner liberty "$views/${top}_$corner.lib"
    done
    for mode in $modes; do
        read_view read.sdc.$mode sdc "$views/${top}_$mode.sdc"
    done
} > "$summary"

cat "$summary"
if grep -q '^FAIL ' "$summary" || ! grep -q '^PASS ' "$summary"; then
    echo "VIEWS CHECK FAIL"
    exit 1
fi
echo "VIEWS CHECK PASS"
