#!/usr/bin/env bash
# ECO 2's map on a wire twice as heavy as its bound assumes

# This case exits 1 only when eco/eco2_map.py stops because the error
# registers near subcarriers 0, 1, 4 and 5 have no inverting cell left
# within their drive bounds, so that make runs it negated. A map that
# completes, or one that stops for another reason, exits 0 and so fails
# the make line. It also holds the minimum-cost assignment of eco/drive.py
# to a brute-force search on small random tables. It needs make eco2-slack.
cd "$(dirname "$0")/../.."
case_dir=build/checks/cases/eco2_map_bounds
mkdir -p "$case_dir"

python3 - <<'PYTHON' || exit 0
import itertools, random, sys
sys.path.insert(0, "eco")
import drive
random.seed(7)
for trial in range(200):
    rows = random.randint(1, 5)
    columns = random.randint(rows, 7)
    costs = [[random.choice([random.random() * 100, 1e6]) for _ in range(columns)] for _ in range(rows)]
    got = drive.assign(costs)
    best = min(sum(costs[r][p[r]] for r in range(rows)) for p in itertools.permutations(range(columns), rows))
    if len(set(got)) != rows or abs(sum(costs[r][got[r]] for r in range(rows)) - best) > 1e-6:
        sys.exit(f"eco2_map_bounds: drive.assign gave {got} on {costs}, not the least cost {best}")
print("eco2_map_bounds: drive.assign equals a brute-force search on 200 random tables")
PYTHON

base=build/base12/trb_top
if [ ! -e build/eco2/slack.txt ] || [ ! -e "$base/6_final.spef" ]; then
    echo "eco2_map_bounds: build/eco2/slack.txt or $base/6_final.spef is missing, run make eco2-slack first"
    exit 0
fi
python3 eco/eco2_map.py "$base/6_final.v" "$base/6_final.def" --lef build/base12/trb_part/views/trb_part.lef \
    --lef "build/flow/platform/asap7/lef/asap7sc7p5t_*.lef" --liberty build/flow/platform/asap7/lib/NLDM \
    --slack build/eco2/slack.txt --spef "$base/6_final.spef" --fixes eco/eco2_fix.txt --wire-cap 0.64 \
    --tcl "$case_dir/map.tcl" --table "$case_dir/map.rst" --pairs "$case_dir/pairs.txt" --used "$case_dir/used.txt" \
    > "$case_dir/map.log" 2>&1
status=$?
tail -n 3 "$case_dir/map.log"
if [ $status -ne 0 ] && grep -q "error registers have no inverting spare within their drive bounds" "$case_dir/map.log"; then
    echo "eco2_map_bounds: the map stopped on registers beyond their drive bounds, as it must"
    exit 1
fi
echo "eco2_map_bounds: the map did not stop on the heavy wire"
exit 0
