#!/usr/bin/env bash
# Prints the thread count that OpenROAD gives on this machine when asked for COUNT on the processors
# CPUS (a taskset list) with the processor count library SHIM preloaded, and fails with a plain message
# when CPUS does not name exactly COUNT processors that this process may use, when SHIM is missing, or
# when OpenROAD gives fewer threads: OpenROAD lowers a count above the machine's hardware threads
# without failing, and the layout stages make another layout on another thread count or another count
# of processors.
# Usage: tool_threads.sh COUNT CPUS SHIM
set -euo pipefail
count="${1:?usage: tool_threads.sh COUNT CPUS SHIM}"
cpus="${2:?usage: tool_threads.sh COUNT CPUS SHIM}"
shim="${3:?usage: tool_threads.sh COUNT CPUS SHIM}"
if [[ ! -f "$shim" ]]; then
    echo "tool_threads: the processor count library $shim is missing" >&2
    exit 1
fi
if ! [[ "$count" =~ ^[1-9][0-9]*$ ]]; then
    echo "tool_threads: '$count' is not a thread count" >&2
    exit 1
fi
if ! usable="$(taskset -c "$cpus" nproc 2>&1)"; then
    echo "tool_threads: the processor list '$cpus' cannot be used here: $usable" >&2
    exit 1
fi
if [[ "$usable" != "$count" ]]; then
    echo "tool_threads: the processor list '$cpus' gives $usable processors, not the $count that the layout is built and recorded on" >&2
    exit 1
fi
script="$(mktemp --suffix=.tcl)"
trap 'rm -f "$script"' EXIT
echo 'puts "thread_count [ord::thread_count]"' > "$script"
given="$(env FLOW_PROCESSORS="$count" LD_PRELOAD="$shim" taskset -c "$cpus" openroad -exit -no_init -threads "$count" "$script" 2>&1 \
    | sed -n 's/^thread_count \([0-9][0-9]*\)$/\1/p')"
if [[ -z "$given" ]]; then
    echo "tool_threads: OpenROAD did not report its thread count" >&2
    exit 1
fi
if [[ "$given" != "$count" ]]; then
    echo "tool_threads: OpenROAD runs on $given threads here, not on the $count that the layout is built and recorded on" >&2
    echo "tool_threads: the layout stages need a machine with at least $count hardware threads (FLOW_THREADS in mk/flow.mk)" >&2
    exit 1
fi
echo "$given"
