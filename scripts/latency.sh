#!/bin/bash
# Latency bounds of the top level

set -euo pipefail
cd "$(dirname "$0")/.."

threads=4
recorded=
design=designs/trb_top.json
while [ $# -gt 0 ]; do
  case "$1" in
    -j) threads=$2; shift 2 ;;
    -d) design=$2; shift 2 ;;
    --log) recorded=$2; shift 2 ;;
    -h|--help)
      echo "usage: scripts/latency.sh [-j THREADS] [-d designs/NAME.json] [--log FILE]"
      echo "With --log, the figures are read from FILE, a saved output of tb/run.sh, and no bench is run."
      exit 0 ;;
    *) echo "latency: unknown option $1"; exit 2 ;;
  esac
done

folder=build/checks/latency
mkdir -p "$folder"

# Take both bounds from the goals of the top level's limits
limits=signoff/trb_top.limits.toml
bounds=$(python3 - "$limits" <<'EOF'
import sys, tomllib
with open(sys.argv[1], "rb") as file:
    goals = {goal["figure"]: goal["max"] for goal in tomllib.load(file).get("goal", []) if "max" in goal}
for name in ("latency_cycles", "phase_update_cycles"):
    if "bench_max_" + name in goals:
        print(f"{name}={goals['bench_max_' + name]:g}")
EOF
)
if [ "$(echo "$bounds" | grep -c =)" -ne 2 ]; then
  echo "latency: FAIL, $limits does not give both bounds"
  exit 1
fi
echo "latency: bounds from $limits:" $bounds

# Runs and the figures that each must give. No subcarrier of the deskew run
# locks, so that run has no phase update.
expected="workload:latency_cycles,phase_update_cycles
deskew:latency_cycles
skews:latency_cycles,phase_update_cycles
edges:latency_cycles,phase_update_cycles
config:latency_cycles,phase_update_cycles"
runs=$(echo "$expected" | cut -d: -f1 | paste -sd ' ')

# Run the bench, or read a saved output
bench_status=0
if [ -n "$recorded" ]; then
  if [ ! -r "$recorded" ]; then
    echo "latency: FAIL, $recorded cannot be read"
    exit 1
  fi
  output=$recorded
  echo "latency: reading the saved bench output $recorded"
else
  # Run tb/run.sh from a tree of links to this checkout. Its build and logs then
  # land in this folder, apart from build/tb/run, which other bench runs share.
  tree=$folder/tree
  mkdir -p "$tree/build"
  for entry in *; do
    if [ "$entry" != build ]; then
      ln -sfn "$PWD/$entry" "$tree/$entry"
    fi
  done
  # Link the folder of a design description that lies under build
  case "$design" in
    build/*)
      part=$(echo "$design" | cut -d/ -f2)
      ln -sfn "$PWD/build/$part" "$tree/build/$part" ;;
  esac
  output=$folder/bench.out
  echo "latency: running $runs on $design with $threads threads"
  "$tree/tb/run.sh" -d "$design" -j "$threads" $runs | tee "$output" || bench_status=$?
  echo "latency: bench logs in $tree/build/tb/run/trb_top"
fi

# Hold each figure of each run to its bound
awk -v expected="$expected" -v bounds="$bounds" -v bench_status="$bench_status" '
  BEGIN {
    count = split(expected, items, "\n")
    for (i = 1; i <= count; i++) {
      split(items[i], pair, ":")
      order[i] = pair[1]
      needed[pair[1]] = pair[2]
    }
    split(bounds, lines, "\n")
    for (i in lines) {
      split(lines[i], pair, "=")
      bound[pair[1]] = pair[2]
    }
    label["latency_cycles"] = "input to output, beyond the deskew"
    label["phase_update_cycles"] = "last pilot sample to new phase"
  }

  # Rows of tb/run.sh: run, verdict, CPU seconds, then figure names and values
  ($1 in needed) && $5 == "s" {
    verdict[$1] = $2 " " $3
    for (i = 6; i < NF; i += 2)
      value[$1, $i] = $(i + 1)
  }

  END {
    failures = 0
    printf "latency: %-10s %-36s %6s %6s %7s\n", "run", "figure (cycles)", "value", "bound", "margin"
    for (i = 1; i <= count; i++) {
      run = order[i]
      if (!(run in verdict)) {
        printf "latency: FAIL %s has no result\n", run
        failures++
        continue
      }
      if (verdict[run] != "BENCH PASS") {
        printf "latency: FAIL %s ended with %s\n", run, verdict[run]
        failures++
      }
      figures = split(needed[run], names, ",")
      for (j = 1; j <= figures; j++) {
        name = names[j]
        if (!((run, name) in value)) {
          printf "latency: FAIL %s gives no %s\n", run, name
          failures++
          continue
        }
        figure = value[run, name]
        if (figure !~ /^[0-9]+$/) {
          printf "latency: FAIL %s gives %s as \"%s\", not a cycle count\n", run, name, figure
          failures++
          continue
        }
        margin = bound[name] - figure
        printf "latency: %-10s %-36s %6d %6d %7d%s\n", run, label[name], figure, bound[name], margin, (margin < 0 ? "  over" : "")
        if (margin < 0)
          failures++
        if (!(name in worst) || figure + 0 > worst[name] + 0) {
          worst[name] = figure
          worst_run[name] = run
        }
      }
    }
    split("latency_cycles phase_update_cycles", kinds, " ")
    for (k = 1; k <= 2; k++) {
      name = kinds[k]
      if (name in worst)
        printf "latency: worst %s %d of %d cycles (%s)\n", label[name], worst[name], bound[name], worst_run[name]
    }
    if (bench_status != 0) {
      printf "latency: FAIL, tb/run.sh exited with %d\n", bench_status
      failures++
    }
    if (failures) {
      printf "latency: FAIL, %d item%s failed\n", failures, (failures > 1 ? "s" : "")
      exit 1
    }
    print "latency: PASS, both bounds met in every run"
  }
' "$output"
