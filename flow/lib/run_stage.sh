#!/bin/bash
# Stage runner keyed on input content

set -euo pipefail

usage() {
    echo "usage: run_stage.sh --name NAME --stamp FILE --log FILE [--inputs 'FILES'] [--tree DIR] [--outputs 'FILES'] [--fail-on REGEX] -- COMMAND" >&2
    exit 2
}

name=""
stamp=""
log=""
inputs=""
trees=""
outputs=""
fail_on=""
while [ $# -gt 0 ]; do
    case "$1" in
        --name) name=$2; shift 2 ;;
        --stamp) stamp=$2; shift 2 ;;
        --log) log=$2; shift 2 ;;
        --inputs) inputs="$inputs $2"; shift 2 ;;
        --tree) trees="$trees $2"; shift 2 ;;
        --outputs) outputs="$outputs $2"; shift 2 ;;
        --fail-on) fail_on=$2; shift 2 ;;
        --) shift; break ;;
        *) usage ;;
    esac
done
[ -n "$name" ] && [ -n "$stamp" ] && [ -n "$log" ] && [ $# -gt 0 ] || usage

# Hash the inputs' content, their names and the command line, never their dates
digest() {
    for file in $inputs; do
        if [ ! -f "$file" ]; then
            echo "run_stage: $name: input $file is missing" >&2
            exit 1
        fi
        echo "$file $(sha256sum < "$file" | cut -d' ' -f1)"
    done
    for tree in $trees; do
        (cd "$tree" && find . -type f -print0 | sort -z | xargs -0 sha256sum)
    done
    echo "command: $*"
}
hash=$(digest "$@" | sha256sum | cut -d' ' -f1)

# Skip the stage when its inputs and outputs are as they were
current=yes
[ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ] || current=no
for file in $outputs; do
    [ -e "$file" ] || current=no
done
if [ $current = yes ]; then
    echo "run_stage: $name is up to date"
    exit 0
fi

# Run the stage and keep its log
mkdir -p "$(dirname "$stamp")" "$(dirname "$log")"
rm -f "$stamp"
echo "run_stage: $name started $(date '+%H:%M:%S'), log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
    echo "run_stage: $name FAILED after $(( $(date +%s) - start )) s; last lines of $log:" >&2
    tail -n 20 "$log" >&2
    exit 1
fi
if [ -n "$fail_on" ] && grep -E "$fail_on" "$log" > /dev/null; then
    echo "run_stage: $name FAILED on these lines of $log:" >&2
    grep -E "$fail_on" "$log" | head -n 20 >&2
    exit 1
fi
for file in $outputs; do
    if [ ! -e "$file" ]; then
        echo "run_stage: $name did not write $file" >&2
        exit 1
    fi
done
echo "$hash" > "$stamp"
grep -E '^[a-z_0-9]+: ' "$log" | grep -v '^run_stage: ' || true
echo "run_stage: $name finished in $(( $(date +%s) - start )) s"
