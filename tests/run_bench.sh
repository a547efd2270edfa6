#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
threads=${THREADS:-4}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"

# ARGUMENTS
# --extra NAME adds the run +test=NAME, which design.json does not list. Other arguments pick the
# design.json runs whose plusargs contain one of them. With only extra runs named, no other run starts.
extra=()
picks=()
while [ $# -gt 0 ]; do
    case "$1" in
        --extra)
            if [ $# -lt 2 ] || [ -z "$2" ]; then
                echo "--extra needs the name of a run"
                exit 1
            fi
            extra+=("+test=$2")
            shift 2
            ;;
        *)
            picks+=("$1")
            shift
            ;;
    esac
done

# DESIGN AND BENCH FILES
mapfile -t rtl < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
mapfile -t bench < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["bench"]["files"]]')
mapfile -t runs < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["bench"]["plusargs"]]')
if [ ${#rtl[@]} -eq 0 ] || [ ${#bench[@]} -eq 0 ] || [ ${#runs[@]} -eq 0 ]; then
    echo "design.json lists no RTL, bench or runs"
    exit 1
fi

if [ ${#extra[@]} -gt 0 ] && [ ${#picks[@]} -eq 0 ]; then
    runs=("${extra[@]}")
else
    runs+=("${extra[@]}")
fi

# BUILD
if ! verilator --binary --timing -j "$threads" -Wno-fatal --timescale 1ns/1ps +define+FUNCTIONAL \
        --top-module macsec_ingress_tb -Itb -Mdir "$build/obj" \
        "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" tb/sram_models.sv \
        "${rtl[@]}" "${bench[@]}" > "$build/verilate.log" 2>&1; then
    grep -m 20 '%Error' "$build/verilate.log"
    echo "build failed, see $build/verilate.log"
    exit 1
fi

# RUNS
passed=0
failed=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    if [ ${#picks[@]} -gt 0 ] && ! printf '%s\n' "${extra[@]}" | grep -qxF -- "$run" \
            && ! printf '%s\n' "${picks[@]}" | grep -qF -f - <(echo "$run"); then
        continue
    fi
    log="$build/${name//[^A-Za-z0-9_=,.-]/_}.log"
    start=$(date +%s%N)
    timeout 300 "$build/obj/Vmacsec_ingress_tb" $run +period_ns=8.51 > "$log" 2>&1
    milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
    verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1)
    last=$(grep -v '^- ' "$log" | tail -1)
    figures=$(grep '^FIGURE' "$log" | tr '\n' ' ')
    if [ "$last" = "BENCH PASS" ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL\|%Error\|Assertion failed' "$log"; then
        passed=$((passed + 1))
        printf '%-34s PASS %6d ms %s\n' "$name" "$milliseconds" "$figures"
    else
        failed=$((failed + 1))
        printf '%-34s FAIL %6d ms %s%s\n' "$name" "$milliseconds" "$figures" "$(grep -m 1 -E '^ERROR|%Error|Assertion' "$log")"
    fi
done

echo "bench: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
