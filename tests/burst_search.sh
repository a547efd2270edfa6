#!/usr/bin/env bash
# Worst verdict latency of input bursts over many seeds of test=latency_bursts and every shard of
# test=latency_bursts_sweep. Each run checks its frames against the stated figures, so any failed
# run fails the search.
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
jobs=${THREADS:-4}
seeds=${SEEDS:-1000}
shards=${SHARDS:-28}
logs=$build/bursts
binary=$build/obj/Vmacsec_ingress_tb

# Build, and run seed 1
if ! BENCH_BUILD="$build" THREADS="$jobs" tests/run_bench.sh --extra "latency_bursts +seed=1"; then
    echo "burst search: seed 1 failed"
    exit 1
fi
rm -rf "$logs"
mkdir -p "$logs"
cp "$build/test=latency_bursts,seed=1.log" "$logs/seed_1.log"

# RUNS
{
    for seed in $(seq 2 "$seeds"); do
        echo "seed_$seed +test=latency_bursts +seed=$seed"
    done
    for shard in $(seq 0 $((shards - 1))); do
        echo "shard_$shard +test=latency_bursts_sweep +shard=$shard +shards=$shards +seed=$((shard + 1))"
    done
} | xargs -P "$jobs" -L 1 sh -c 'name=$1; shift; timeout 1200 "$0" "$@" +period_ns=8.51 > "'"$logs"'/$name.log" 2>&1' "$binary"

# SUMMARY
runs=$(ls "$logs"/*.log | wc -l)
failed=0
for log in "$logs"/*.log; do
    if ! grep -qx 'BENCH PASS' "$log" || grep -q '^ERROR\|%Error\|Assertion failed' "$log"; then
        echo "FAIL $(basename "$log" .log): $(grep -m 1 -E '^ERROR|%Error|Assertion|watchdog' "$log")"
        failed=$((failed + 1))
    fi
done
figures=$(cat "$logs"/*.log | grep '^FIGURE burst_latency_cycles_' | awk '{ if (!($2 in worst) || $3 > worst[$2]) worst[$2] = $3 }
    END { for (name in worst) print name, worst[name] }' | sort)
if [ "$(echo "$figures" | grep -c .)" -ne 8 ]; then
    echo "burst search: expected 8 figures, found $(echo "$figures" | grep -c .)"
    failed=$((failed + 1))
fi
echo "$figures" | sed 's/^/FIGURE /'
echo "burst search: $runs runs ($seeds seeds, $shards shards), $failed failed"
[ "$failed" -eq 0 ]
