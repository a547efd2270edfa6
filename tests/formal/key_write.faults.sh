#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/../.."

BUILD=${BUILD:-build/formal-faults}
caught=0
missed=0

# Each case clears a write field with the reset, either in the block's own register or, in the proof's
# top, where the register access drives it. It runs the unchanged proof of that block on the patched copy
# and passes when a macro write assertion fails with a counterexample.
cases=(
    "lane_address_cleared|rtl/aes_lane.v|key_write_lane|s/^        if (key_wr) begin$/        if (key_wr \&\& rst_n) begin/"
    "lane_data_cleared|rtl/aes_lane.v|key_write_lane|s/macro_data <= key_wr_data;/macro_data <= rst_n ? key_wr_data : 64'd0;/"
    "key_wr_cleared|tests/formal/key_write_lane_top.sv|key_write_lane|s/\.key_wr(key_wr),/.key_wr(key_wr \& rst_n),/"
    "hash_address_cleared|rtl/sa_lookup.v|key_write_hash|s/hk_write_address <= hk_addr;/hk_write_address <= rst_n ? hk_addr : 6'd0;/"
    "hash_data_cleared|rtl/sa_lookup.v|key_write_hash|s/hkm_din <= hk_wdata;/hkm_din <= rst_n ? hk_wdata : 64'd0;/"
    "hk_addr_cleared|tests/formal/key_write_hash_top.sv|key_write_hash|s/\.hk_addr(hk_addr),/.hk_addr(hk_addr \& {6{rst_n}}),/"
)

for case in "${cases[@]}"; do
    IFS='|' read -r fault file proof patch <<< "$case"
    copy=$BUILD/$fault
    rm -rf "$copy"
    mkdir -p "$copy/rtl" "$copy/tests/formal"
    cp rtl/*.v "$copy/rtl/"
    cp tests/formal/"$proof".sby tests/formal/"$proof"_top.sv tests/formal/clock_model.py \
        tests/formal/clock_gate_cell.v "$copy/tests/formal/"
    sed "$patch" "$file" > "$copy/$file"
    if cmp -s "$file" "$copy/$file"; then
        echo "missed $fault: the patch matched nothing in $file"
        missed=$((missed + 1))
        continue
    fi
    output=$(PROOF=$copy/tests/formal/$proof.sby FORMAL_BUILD=$copy bash tests/formal/run_proof.sh "$proof" 2>&1)
    status=$?
    write=$(grep -m 1 "^failed ${proof}_top\.sv:" <<< "$output")
    if [ $status -ne 0 ] && [ -n "$write" ]; then
        echo "caught $fault: $write"
        caught=$((caught + 1))
    else
        echo "missed $fault (exit $status)"
        tail -n 5 <<< "$output" | sed 's/^/    /'
        missed=$((missed + 1))
    fi
done
echo "$caught caught, $missed missed"
[ $missed -eq 0 ]
