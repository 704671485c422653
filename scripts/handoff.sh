#!/bin/bash
# Hand-off views of both levels

set -euo pipefail
cd "$(dirname "$0")/.."

part_dir=build/trb_part
top_dir=
latency=
out=
while [ $# -gt 0 ]; do
  case "$1" in
    --part-dir) part_dir=$2; shift 2 ;;
    --top-dir) top_dir=$2; shift 2 ;;
    --latency) latency=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    -h|--help)
      echo "usage: scripts/handoff.sh --top-dir DIR --latency FILE --out DIR [--part-dir DIR]"
      echo "Copies the routed views of the partition (build/trb_part unless given) and of the top in DIR,"
      echo "both levels' constraints, the memory setup script and the latency report FILE into the hand-off"
      echo "folder DIR. It copies nothing when any of them is missing or empty, or when the report did not pass."
      exit 0 ;;
    *) echo "handoff: unknown option $1"; exit 2 ;;
  esac
done
if [ -z "$top_dir" ] || [ -z "$latency" ] || [ -z "$out" ]; then
  echo "handoff: --top-dir, --latency and --out are needed"
  exit 2
fi

# List the views of each level
level_files() {
  local level=$1
  local dir=$2
  echo "$dir/6_final.gds $dir/6_final.v $dir/6_final.spef $dir/6_final.def $dir/views/$level.lef"
  for corner in SS TT FF; do
    echo "$dir/views/${level}_$corner.lib $dir/views/${level}_${corner}_early.lib"
  done
  echo "constraints/$level.func.sdc constraints/$level.shift.sdc"
}
part_files=$(level_files trb_part "$part_dir")
top_files=$(level_files trb_top "$top_dir")

# Check every input before anything is copied
missing=0
for file in $part_files $top_files scripts/setup_platform.sh "$latency"; do
  if [ ! -s "$file" ]; then
    echo "handoff: FAIL, $file is missing or empty"
    missing=$((missing + 1))
  fi
done
if [ -s "$latency" ] && [ "$(tail -n 1 "$latency")" != "latency: PASS, both bounds met in every run" ]; then
  echo "handoff: FAIL, $latency does not end with the PASS line of scripts/latency.sh"
  missing=$((missing + 1))
fi
if [ "$missing" -gt 0 ]; then
  echo "handoff: FAIL, nothing copied to $out"
  exit 1
fi

# Copy the views, constraints, setup script and report
mkdir -p "$out/trb_part" "$out/trb_top"
echo "handoff: trb_part from $part_dir"
# shellcheck disable=SC2086
cp $part_files "$out/trb_part/"
echo "handoff: trb_top from $top_dir"
# shellcheck disable=SC2086
cp $top_files "$out/trb_top/"
cp scripts/setup_platform.sh "$out/"
cp "$latency" "$out/latency.txt"
echo "handoff: latency report $latency"
echo "handoff: views in $out"
