#!/usr/bin/env bash
# Clock check with a late partition clock

# This case exits 1 only when the clock check fails on the planted fault, so
# that make runs it negated. A pass, or a failure for another reason, exits 0
# and so fails the make line.
cd "$(dirname "$0")/../.."
out_dir=build/sta/cases/clock_late_partition

# Run the check with the clock of u_part2 held 600 ps late
rm -rf "$out_dir"
echo "clock_late_partition: u_part2 clock pin 600 ps late"
scripts/clock_tree.sh --corners SS --extra-sdc tests/cases/clock_late_partition.sdc --out "$out_dir" "$@"
status=$?

# Look for the failure of u_part2 itself
if [ "$status" = 0 ]; then
    echo "clock_late_partition: the check passed a late partition clock"
    exit 0
fi
if grep -q "^FAIL clk u_part2: insertion" "$out_dir/SS.rpt" 2>/dev/null; then
    echo "clock_late_partition: the check failed on u_part2 as it must"
    exit 1
fi
echo "clock_late_partition: the check failed, but not on u_part2"
exit 0
