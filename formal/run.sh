#!/bin/bash
# Proof runner

# Each name is a .sby file in formal/ with a prove task, which must pass,
# and a fault task, which must fail. A time-out, an error or an undecided
# proof fails the run, as does a fault task that passes.
set -u
cd "$(dirname "$0")"
if [ $# -eq 0 ]; then
    echo "usage: formal/run.sh NAME..." >&2
    exit 2
fi
out=../build/formal
mkdir -p "$out"
missed=""

for name in "$@"; do
    for task in prove fault; do
        expected=PASS
        [ "$task" = fault ] && expected=FAIL
        folder=$out/${name}_$task
        echo "proofs: $name $task started, expecting $expected"
        start=$(date +%s)

        # Run one task on one thread
        nice -n 10 sby -j 1 -f -d "$folder" "$name.sby" "$task" > "$out/${name}_$task.log" 2>&1
        seconds=$(( $(date +%s) - start ))

        # Read the verdict that sby wrote
        verdict=MISSING
        if [ -r "$folder/status" ]; then
            verdict=$(awk '{print $1; exit}' "$folder/status")
        fi
        if [ "$verdict" = "$expected" ]; then
            echo "proofs: $name $task $verdict in $seconds s"
        else
            echo "proofs: $name $task gave $verdict in $seconds s, expected $expected (see $out/${name}_$task.log)"
            missed="$missed ${name}_$task"
        fi
    done
done

if [ -n "$missed" ]; then
    echo "proofs: FAIL:$missed"
    exit 1
fi
echo "proofs: PASS, $# proofs held and each failed on its fault"
