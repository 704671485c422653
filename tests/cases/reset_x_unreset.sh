#!/bin/sh
# Four-state run without a proper reset

# Give +no_reset or +ref_unknown. This case exits 1 only when the bench finds
# unknown outputs, so that make runs it negated. A pass, or a failure for
# another reason, exits 0 and so fails the make line.
cd "$(dirname "$0")/../.."
if [ $# -eq 0 ]; then
    echo "usage: tests/cases/reset_x_unreset.sh +no_reset | +ref_unknown"
    exit 0
fi
log=build/dft/cases/reset_x_unreset.log
mkdir -p "$(dirname "$log")"

# Run the four-state bench with the reset left out
scripts/reset_x.sh "$@" > "$log" 2>&1
status=$?
grep -v 'cycle .* of' "$log"

# Look for the bench's own verdict
if [ "$status" = 0 ]; then
    echo "reset_x_unreset: the bench passed without a reset"
    exit 0
fi
if grep -Eq '^RESET X FAIL: [0-9]+ of [0-9]+ signals unknown' "$log"; then
    echo "reset_x_unreset: the bench found unknown outputs, as it must"
    exit 1
fi
echo "reset_x_unreset: the bench failed before it judged the outputs"
exit 0
