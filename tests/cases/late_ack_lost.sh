#!/usr/bin/env bash
# ECO 1 bench with a lost tuning transfer

# This case exits 1 only when the acquire run fails on a word that was never
# sent, so that make runs it negated. A pass, or a failure for another
# reason, exits 0 and so fails the make line. It needs the copy of ECO 1
# (make eco1-src), or the patched copy that DESIGN names.
cd "$(dirname "$0")/../.."
case_dir=build/tb/cases/late_ack_lost
design=${DESIGN:-build/eco1/trb_top.json}
if [ ! -e "$design" ]; then
    echo "late_ack_lost: $design is missing, run make eco1-src first"
    exit 0
fi

# Copy the ECO's loop and model, and drop a transfer that falls due during a handshake
rm -rf "$case_dir"
mkdir -p "$case_dir/src/rtl" "$case_dir/src/model"
loop=$(jq -r '.files[] | select(endswith("rtl/trb_loop.sv"))' "$design")
model=$(jq -r '.model' "$design")
cp "$loop" "$case_dir/src/rtl/trb_loop.sv"
cp "$model" "$case_dir/src/model/trb_model.sv"
if ! patch -p1 --forward --no-backup-if-mismatch -d "$case_dir/src" < tests/cases/late_ack_lost.patch; then
    echo "late_ack_lost: the fault does not apply to the ECO's copy"
    exit 0
fi

# Name the faulty copies in a design description of their own
jq --arg loop "$loop" --arg model "$model" --arg dir "$case_dir/src" '
    .files |= map(if . == $loop then $dir + "/rtl/trb_loop.sv" else . end)
    | .bench.files |= map(if . == $model then $dir + "/model/trb_model.sv" else . end)
    | .model = $dir + "/model/trb_model.sv"' "$design" > "$case_dir/trb_top.json"

# Run the acquire run, whose late acknowledges leave transfers due during a handshake
tb/run.sh -d "$case_dir/trb_top.json" -o "$case_dir/run" -j "${THREADS:-2}" acquire
status=$?
log=$case_dir/run/acquire.log

# Look for the order check among the reasons
if [ "$status" = 0 ]; then
    echo "late_ack_lost: the run passed with a lost transfer"
    exit 0
fi
if grep -q 'error: T [0-9a-f]* of the period that ended in cycle [0-9]* was never sent' "$log"; then
    echo "late_ack_lost: the run failed on the lost word as it must"
    exit 1
fi
echo "late_ack_lost: the run failed, but not on the lost word"
exit 0
