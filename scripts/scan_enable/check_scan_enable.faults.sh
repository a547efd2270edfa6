#!/bin/bash
cd "$(dirname "$0")/../.."
openroad_command=${OPENROAD:-openroad -exit -no_init -threads 1}
database=${SCAN_ENABLE_DB:?SCAN_ENABLE_DB is not set}
spef=${SCAN_ENABLE_SPEF:-}
work=${SCAN_ENABLE_FAULTS_DIR:?SCAN_ENABLE_FAULTS_DIR is not set}
export SCAN_ENABLE_CONSTRAINTS=${SCAN_ENABLE_CONSTRAINTS:-$PWD/constraints}
mkdir -p "$work"

# fault | text of the doctored item's MISS or verdict line (SINK: the doctored cell)
cases=(
    "cut_flop|SINK/SCE is not reached from scan_en"
    "cut_gate|SINK/SCE is not reached from scan_en"
    "slow_net|SINK/SCE at"
    "missing_spef|no SPEF"
)
# A SPEF that lacks one net of the tree can be doctored only where the check reads a SPEF.
if [ -n "$spef" ]; then
    cases+=("bare_net|drives a net of the enable tree without parasitics")
fi

run_check() {
    SCAN_ENABLE_DB=$1 SCAN_ENABLE_SPEF=$2 SCAN_ENABLE_REPORTS=$3/reports OPENROAD="$openroad_command" \
        bash scripts/scan_enable/check_scan_enable.sh > "$3/check.log" 2>&1
}

# The verdict line and every MISS line of a run.
findings() {
    cat "$1/reports/misses.txt" 2>/dev/null
    grep -E '^scan_enable: .*SCAN ENABLE (PASS|FAIL)$' "$1/check.log"
}

# REFERENCE
# A case counts only where its doctored item is named in its own run and not here, so a database that
# already fails still shows each fault as caught or not.
reference=$work/reference
rm -rf "$reference"
mkdir -p "$reference"
run_check "$database" "$spef" "$reference"
echo "reference: $(tail -n 1 "$reference/check.log")"
if [ ! -s "$reference/reports/enable_pins.txt" ]; then
    echo "check_scan_enable faults: the reference timed no enable pin, 0 caught, ${#cases[@]} missed"
    exit 1
fi

passed=0
failed=0
for entry in "${cases[@]}"; do
    IFS='|' read -r fault text <<< "$entry"
    folder=$work/$fault
    rm -rf "$folder"
    mkdir -p "$folder"
    fault_database=$database
    fault_spef=$spef

    # BAD INPUT
    case $fault in
        missing_spef)
            fault_spef=$folder/absent.spef
            ;;
        bare_net)
            fault_spef=$folder/bare.spef
            python3 - "$spef" "$fault_spef" > "$folder/fault.log" 2>&1 <<'EOF'
import re
import sys

# The first net that reaches an SCE pin loses its block.
text = open(sys.argv[1]).read()
blocks = re.split(r"(?m)^(?=\*D_NET )", text)
for index, block in enumerate(blocks):
    if block.startswith("*D_NET ") and re.search(r"(?m)^\*I \S+:SCE ", block):
        print(f"FAULT NOTE removed {block.splitlines()[0]}")
        del blocks[index]
        break
else:
    sys.exit("no net of the SPEF reaches an SCE pin")
open(sys.argv[2], "w").write("".join(blocks))
EOF
            ;;
        *)
            fault_database=$folder/fault.odb
            FAULT=$fault FAULT_SOURCE_DB=$database FAULT_DB=$fault_database FAULT_PINS=$reference/reports/enable_pins.txt \
                $openroad_command scripts/scan_enable/check_scan_enable.faults.tcl > "$folder/fault.log" 2>&1
            ;;
    esac
    sink=$(sed -n 's/^FAULT SINK //p' "$folder/fault.log" 2>/dev/null)
    if [[ $text == *SINK* ]] && [ -z "$sink" ]; then
        text=""
    fi
    text=${text/SINK/$sink}

    # CHECK
    run_check "$fault_database" "$fault_spef" "$folder"
    status=$?
    line=$(findings "$folder" | grep -F -m1 -- "$text")
    reason=""
    if [ -z "$text" ]; then
        reason="no doctored item named in $folder/fault.log"
    elif [ $status -eq 0 ]; then
        reason="the check passed"
    elif [ -z "$line" ]; then
        reason="nothing names '$text'"
    elif findings "$reference" | grep -qF -- "$text"; then
        reason="the reference names it too"
    fi
    if [ -z "$reason" ]; then
        echo "caught $fault:"
        echo "    $line"
        sed -n 's/^FAULT NOTE /    reference: /p' "$folder/fault.log" 2>/dev/null
        passed=$((passed + 1))
    else
        echo "missed $fault (exit $status, $reason)"
        tail -n 3 "$folder/check.log" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
done
echo "check_scan_enable faults: $passed caught, $failed missed"
[ $failed -eq 0 ]
