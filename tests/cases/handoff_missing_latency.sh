#!/usr/bin/env bash
# Hand-off without the latency report

# This case exits 1 only when the hand-off fails on the planted fault, so
# that make runs it negated. A pass, or a failure for another reason, exits 0
# and so fails the make line.
cd "$(dirname "$0")/../.."
case_dir=build/checks/cases/handoff_missing_latency

# Give both levels a stand-in for every view, and leave out the latency report
rm -rf "$case_dir"
for level in trb_part trb_top; do
    mkdir -p "$case_dir/$level/views"
    files="6_final.gds 6_final.v 6_final.spef 6_final.def views/$level.lef"
    for corner in SS TT FF; do
        files="$files views/${level}_$corner.lib views/${level}_${corner}_early.lib"
    done
    for file in $files; do
        echo "stand-in written by tests/cases/handoff_missing_latency.sh" > "$case_dir/$level/$file"
    done
done
echo "handoff_missing_latency: stand-in views of both levels in $case_dir, no latency report"

# Run the hand-off on them
output=$(scripts/handoff.sh --part-dir "$case_dir/trb_part" --top-dir "$case_dir/trb_top" \
    --latency "$case_dir/latency.txt" --out "$case_dir/handoff")
status=$?
echo "$output"

# Look for the missing report among the reasons
if [ "$status" = 0 ]; then
    echo "handoff_missing_latency: the hand-off passed without the latency report"
    exit 0
fi
if grep -q "^handoff: FAIL, $case_dir/latency.txt is missing" <<< "$output" && [ ! -e "$case_dir/handoff" ]; then
    echo "handoff_missing_latency: the hand-off failed on the missing report as it must, and copied nothing"
    exit 1
fi
echo "handoff_missing_latency: the hand-off failed, but not on the missing report"
exit 0
