#!/usr/bin/env bash
# ECO 2's edited netlist with one report left on its gated error

# This case exits 1 only when eco/eco2_check.py finds the changed sink, so
# that make runs it negated. A pass, or a failure for another reason, exits
# 0 and so fails the make line. It needs make eco2-edit.
cd "$(dirname "$0")/../.."
case_dir=build/checks/cases/eco2_unmapped_report
edited=build/eco2/5_2_edit.v
if [ ! -e "$edited" ] || [ ! -e build/eco2/pairs.txt ]; then
    echo "eco2_unmapped_report: $edited or build/eco2/pairs.txt is missing, run make eco2-edit first"
    exit 0
fi

# Put report_error[0] back on the hit error that the edit gates (its net
# from the map, or the repeater's after it)
mkdir -p "$case_dir"
python3 - "$edited" "$case_dir/edited.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
pattern = re.compile(r"(\\u_acquisition\.report_error\[0\]\$\S*\s*\([^;]*?\.D\()\s*eco2_report_error_0(?:_r)?\s*(\))", re.S)
text, count = pattern.subn(r"\1\\u_acquisition.hit_error[0] \2", text)
if count != 1:
    sys.exit(f"eco2_unmapped_report: found report_error[0] on eco2_report_error_0 {count} times")
open(sys.argv[2], "w").write(text)
PYTHON
[ $? -eq 0 ] || exit 0

# The check must name that sink and fail
python3 eco/eco2_check.py "$case_dir/edited.v" build/eco2/1_synth.v --liberty build/flow/platform/asap7/lib/NLDM \
    --pairs build/eco2/pairs.txt --ignore-ports "scan_out*" > "$case_dir/check.log" 2>&1
status=$?
tail -n 3 "$case_dir/check.log"
if [ $status -ne 0 ] && grep -q "sink u_acquisition.report_error\[0\]\$_DFF_P_ D differs" "$case_dir/check.log"; then
    echo "eco2_unmapped_report: eco2_check failed on the unmapped report, as it must"
    exit 1
fi
echo "eco2_unmapped_report: eco2_check did not find the unmapped report"
exit 0
