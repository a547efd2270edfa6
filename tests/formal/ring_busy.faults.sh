#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/../.."

BUILD=${BUILD:-build/formal-faults}
caught=0
missed=0

# Each case runs the unchanged proof on a patched copy of ring_node.v and passes when the overflow
# assertion of the RTL itself fails with a counterexample. queue_depth lowers that assertion's bound to
# one waiting answer, which shows that the proof reaches a second one.
cases=(
    "busy_answer|s/rx_store <= (main_state == MAIN_IDLE) \& ~busy_pending;/rx_store <= (main_state == MAIN_IDLE);/"
    "busy_behind_main|s/answer_ready = answer_main | busy_pending;/answer_ready = answer_main | (busy_pending \& (main_state == MAIN_IDLE));/"
    "queue_depth|s/(busy_count == 2'd2)));/(busy_count == 2'd1)));/"
)

for case in "${cases[@]}"; do
    fault=${case%%|*}
    patch=${case#*|}
    copy=$BUILD/$fault
    rm -rf "$copy"
    mkdir -p "$copy/rtl" "$copy/tests/formal"
    cp tests/formal/ring_busy.sby tests/formal/ring_busy_top.sv tests/formal/ring_busy_lemmas.sv "$copy/tests/formal/"
    sed "$patch" rtl/ring_node.v > "$copy/rtl/ring_node.v"
    if cmp -s rtl/ring_node.v "$copy/rtl/ring_node.v"; then
        echo "missed $fault: the patch matched nothing in rtl/ring_node.v"
        missed=$((missed + 1))
        continue
    fi
    output=$(PROOF=$copy/tests/formal/ring_busy.sby FORMAL_BUILD=$copy bash tests/formal/run_proof.sh ring_busy 2>&1)
    status=$?
    overflow=$(grep -m 1 "^failed ring_node\.v:" <<< "$output")
    if [ $status -ne 0 ] && [ -n "$overflow" ]; then
        echo "caught $fault: $overflow"
        grep "^failed " <<< "$output" | grep -v "^failed ring_node\.v:" | sed 's/^/    also /'
        caught=$((caught + 1))
    else
        echo "missed $fault (exit $status)"
        tail -n 5 <<< "$output" | sed 's/^/    /'
        missed=$((missed + 1))
    fi
done
echo "$caught caught, $missed missed"
[ $missed -eq 0 ]
