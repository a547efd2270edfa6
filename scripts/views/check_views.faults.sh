#!/bin/bash
cd "$(dirname "$0")/../.."
views=$(realpath "${VIEWS_DIR:?VIEWS_DIR is not set}")
work=${VIEWS_FAULTS_DIR:-$views/check_faults}
top=macsec_ingress
mkdir -p "$work"

# fault | file that is broken | check that must fail | text its line must hold
cases=(
    "lef_pin|$top.lef|ports.lef|s_axis_tdata[5] missing"
    "lef_supply|$top.lef|supply.lef|VDD has no shape on TopMetal2"
    "lef_supply_outline|$top.lef|supply_outline.lef|VDD rectangle -20 7.7 0 27.7"
    "lef_supply_access|$top.lef|supply_access.lef|on TopMetal2 overlaps an obstruction"
    "lef_obstruction|$top.lef|obstructions.lef|on Metal5"
    "lib_pin|${top}_slow_1p08V_125C.lib|ports.lib.slow_1p08V_125C|m_axis_tvalid missing"
    "lib_supply|${top}_typ_1p20V_25C.lib|ports.lib.typ_1p20V_25C|VDD is no primary_power pg_pin"
    "lib_arcs|${top}_fast_1p32V_m40C.lib|arcs.lib.fast_1p32V_m40C|against ring_clk"
    "lib_read|${top}_slow_1p08V_125C.lib|read.lib.slow_1p08V_125C|port ring_clock not found"
    "pg_supply|$top.pg.v|supply.netlist.pg|VSS is missing"
    "pg_ports|$top.pg.v|ports.netlist.pg|core_rst_n missing"
    "scan_netlist|${top}_scan.v|ports.netlist.scan|scan_en is output"
    "sdc_port|${top}_func.sdc|read.sdc.func|port 's_axis_tdata_missing' not found"
    "sdc_source|${top}_capture.sdc|standalone.sdc.capture|source /opt/signoff/sdc.tcl"
)

caught=0
missed=0
for entry in "${cases[@]}"; do
    IFS='|' read -r fault file check text <<< "$entry"
    folder=$work/$fault
    rm -rf "$folder"
    mkdir -p "$folder"
    for view in "$views"/*.{v,lef,lib,sdc}; do
        ln -s "$view" "$folder/$(basename "$view")"
    done
    rm -f "$folder/$file"
    source=$views/$file
    target=$folder/$file

    # BAD INPUT
    case $fault in
        lef_pin) sed '/^  PIN s_axis_tdata\[5\]$/,/^  END s_axis_tdata\[5\]$/d' "$source" > "$target" ;;
        lef_supply)
            # VDD's TopMetal2 shapes dropped. Moved to another layer, they would also meet its obstructions.
            awk '/^  PIN VDD$/ {inside = 1} /^  END VDD$/ {inside = 0}
                inside && $1 == "LAYER" {skip = ($2 == "TopMetal2")} !(inside && skip) {print}' \
                "$source" > "$target" ;;
        lef_supply_outline)
            awk '/^  PIN VDD$/ {inside = 1} inside && $1 == "RECT" && !moved {$0 = "        RECT  -20 7.7 0 27.7 ;"; moved = 1} {print}' \
                "$source" > "$target" ;;
        lef_supply_access)
            # The whole outline obstructed on TopMetal2, as the abstract once was.
            read -r width height < <(awk '$1 == "SIZE" {print $2, $4}' "$source")
            sed "/^  OBS\$/a\\    LAYER TopMetal2 ;\\n     RECT  0 0 $width $height ;" "$source" > "$target" ;;
        lef_obstruction) sed '/^  OBS$/,/^  END$/{/LAYER Metal5 ;/,+1d}' "$source" > "$target" ;;
        lib_pin) sed 's/pin("m_axis_tvalid")/pin("m_axis_valid")/' "$source" > "$target" ;;
        lib_supply)
            # The supply pin as write_timing_model writes it.
            sed '/pg_pin("VDD") {/,/}/c\    pin("VDD") {\n      direction : input;\n      capacitance : 0.0000;\n    }' "$source" > "$target" ;;
        lib_arcs) sed 's/related_pin : "ring_clk";/related_pin : "core_clk";/' "$source" > "$target" ;;
        lib_read) sed '0,/related_pin : "ring_clk";/s//related_pin : "ring_clock";/' "$source" > "$target" ;;
        pg_supply) sed '/^ inout VSS;$/d' "$source" > "$target" ;;
        pg_ports) sed '/^ input core_rst_n;$/d' "$source" > "$target" ;;
        scan_netlist) sed 's/^ input scan_en;$/ output scan_en;/' "$source" > "$target" ;;
        sdc_port) { cat "$source"; echo "set_input_delay 1.0 -clock core_clk [get_ports s_axis_tdata_missing]"; } > "$target" ;;
        sdc_source) { echo "source /opt/signoff/sdc.tcl"; cat "$source"; } > "$target" ;;
    esac
    if cmp -s "$source" "$target"; then
        echo "missed $fault: the fault left $file unchanged"
        missed=$((missed + 1))
        continue
    fi

    # CHECK
    VIEWS_DIR=$folder VIEWS_CHECK_DIR=$folder/check bash scripts/views/check_views.sh > "$folder/check.log" 2>&1
    status=$?
    line=$(grep -m1 "^FAIL $check:" "$folder/check.log")
    others=$(grep '^FAIL ' "$folder/check.log" | grep -v "^FAIL $check:")
    if [ $status -ne 0 ] && [ -n "$line" ] && grep -qF -- "$text" <<< "$line" && [ -z "$others" ]; then
        echo "caught $fault: ${line:0:200}"
        caught=$((caught + 1))
    else
        echo "missed $fault (exit $status, not failed alone with '$text')"
        grep -E '^(FAIL|VIEWS CHECK)' "$folder/check.log" | sed 's/^/    /'
        missed=$((missed + 1))
    fi
done
echo "check_views faults: $caught caught, $missed missed"
[ $missed -eq 0 ]
