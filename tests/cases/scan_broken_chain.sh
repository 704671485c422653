#!/bin/sh
# Scan flush of a broken chain

# This case exits 1 only when the flush bench itself fails a chain of the
# planted netlist, so that make runs it negated. A pass, or a failure for
# another reason, exits 0 and so fails the make line.
cd "$(dirname "$0")/../.."
netlist=${1:-build/trb_part/3_place.v}
copy=build/dft/faults/trb_part_broken.v
work=build/dft/scan_flush/broken_chain

# Move the SI pin of one flop to its D net
python3 tests/cases/scan_broken_chain.py "$netlist" "$copy" || {
    echo "scan_broken_chain: the broken netlist was not written"
    exit 0
}

# Run the flush on the copy
scripts/scan_flush.sh -o "$work" "$copy"
status=$?

# Look for the bench's own verdict on a chain
if [ "$status" = 0 ]; then
    echo "scan_broken_chain: the flush passed a broken chain"
    exit 0
fi
if grep -Eq '^scan_flush_tb: chain +[0-9]+ .* FAIL' "$work/flush.log" 2>/dev/null; then
    echo "scan_broken_chain: the flush bench failed the broken chain, as it must"
    exit 1
fi
echo "scan_broken_chain: the flush failed before its bench judged a chain"
exit 0
