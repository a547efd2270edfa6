#!/usr/bin/env bash
# Fails unless every OpenROAD session that wrote each log ran on COUNT threads. OpenROAD prints
# "[INFO ORD-0030] Using N thread(s)." for -threads and for each set_thread_count; a log without such a
# line, a line that does not parse, or another count fails, and so does a log where the loader could
# not preload the processor count library (scripts/threads/processors.c).
# Usage: check_threads.sh COUNT LOG...
set -uo pipefail
count="${1:?usage: check_threads.sh COUNT LOG...}"
shift
if [[ $# -eq 0 ]]; then
    echo "check_threads: FAIL: no log given"
    exit 1
fi
status=0
for log in "$@"; do
    if [[ ! -f "$log" ]]; then
        echo "check_threads: FAIL $log: no such log"
        status=1
        continue
    fi
    if grep -q 'cannot be preloaded' "$log"; then
        echo "check_threads: FAIL $log: the processor count library was not loaded"
        status=1
        continue
    fi
    lines="$(grep -c 'ORD-0030' "$log")"
    parsed="$(grep -Ec '^\[INFO ORD-0030\] Using [0-9]+ thread\(s\)\.$' "$log")"
    if [[ "$lines" -eq 0 ]]; then
        echo "check_threads: FAIL $log: no thread count reported"
        status=1
    elif [[ "$parsed" -ne "$lines" ]]; then
        echo "check_threads: FAIL $log: $((lines - parsed)) of $lines thread count lines do not parse"
        status=1
    else
        others="$(sed -n 's/^\[INFO ORD-0030\] Using \([0-9][0-9]*\) thread(s)\.$/\1/p' "$log" | grep -vx "$count" | sort -u | tr '\n' ' ')"
        if [[ -n "$others" ]]; then
            echo "check_threads: FAIL $log: ran on ${others% } thread(s), not $count"
            status=1
        else
            echo "check_threads: PASS $log: $lines session(s) on $count threads"
        fi
    fi
done
exit $status
