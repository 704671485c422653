#!/usr/bin/env bash
# Flat timing without a partition SPEF

# This case exits 1 only when the flat timing check fails on the planted
# fault, so that make runs it negated. A pass, or a failure for another
# reason, exits 0 and so fails the make line.
cd "$(dirname "$0")/../.."
case_dir=build/sta/cases/flat_missing_spef

# Link the routed files of both levels, all but the partition's SPEF
# TOP_DIR and PART_DIR name the levels' folders (release 1.0's by default)
top_dir=${TOP_DIR:-build/trb_top}
part_dir=${PART_DIR:-build/trb_part}
rm -rf "$case_dir"
mkdir -p "$case_dir/trb_top" "$case_dir/trb_part"
for file in "$top_dir"/6_final.v "$top_dir"/6_final*.spef; do
    [ -e "$file" ] && ln -s "$(realpath "$file")" "$case_dir/trb_top/"
done
[ -e "$part_dir/6_final.v" ] && ln -s "$(realpath "$part_dir/6_final.v")" "$case_dir/trb_part/"
echo "flat_missing_spef: every SPEF of the partition left out"

# Run the check on the routed stage
output=$(scripts/flat_timing.sh --stage 6_final --corners SS --modes func \
    --top-dir "$case_dir/trb_top" --part-dir "$case_dir/trb_part" --out "$case_dir/out" "$@")
status=$?
echo "$output"

# Look for the missing SPEF among the reasons
if [ "$status" = 0 ]; then
    echo "flat_missing_spef: the check passed without the SPEF"
    exit 0
fi
if grep -q "FAIL $case_dir/trb_part/6_final_SS.spef is missing" <<< "$output"; then
    echo "flat_missing_spef: the check failed on the missing SPEF as it must"
    exit 1
fi
echo "flat_missing_spef: the check failed, but not on the missing SPEF"
exit 0
