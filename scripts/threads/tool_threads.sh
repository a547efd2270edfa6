#!/usr/bin/env bash
# Prints the thread count that OpenROAD gives on this machine when asked for COUNT, and fails with a
# plain message when it gives fewer: OpenROAD lowers a count above the machine's hardware threads
# without failing, and the layout stages make another layout on another count.
# Usage: tool_threads.sh COUNT
set -euo pipefail
count="${1:?usage: tool_threads.sh COUNT}"
if ! [[ "$count" =~ ^[1-9][0-9]*$ ]]; then
    echo "tool_threads: '$count' is not a thread count" >&2
    exit 1
fi
script="$(mktemp --suffix=.tcl)"
trap 'rm -f "$script"' EXIT
echo 'puts "thread_count [ord::thread_count]"' > "$script"
given="$(openroad -exit -no_init -threads "$count" "$script" 2>&1 | sed -n 's/^thread_count \([0-9][0-9]*\)$/\1/p')"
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
