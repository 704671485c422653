#!/bin/sh
# Scan flush simulation

set -eu
cd "$(dirname "$0")/.."

usage() {
    echo "usage: scripts/scan_flush.sh [-o DIR] NETLIST [MACRO_NETLIST ...]"
    echo "NETLIST is a level's gate netlist (build/trb_part/3_place.v). The top level"
    echo "also needs the partition's netlist, which is bound to every trb_part instance."
}

work=""
while [ $# -gt 0 ]; do
    case "$1" in
        -o) work=$2; shift 2 ;;
        -h|--help) usage; exit 0 ;;
        -*) usage >&2; exit 1 ;;
        *) break ;;
    esac
done
if [ $# -lt 1 ]; then
    usage >&2
    exit 1
fi
netlist=$1
if [ -z "$work" ]; then
    work=build/dft/scan_flush/$(basename "$(dirname "$netlist")")_$(basename "$netlist" .v)
fi

# Check the inputs
platform=${PLATFORM_DIR:-build/flow/platform/asap7}
if [ ! -d "$platform/lib/NLDM" ]; then
    platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
fi
libraries=""
for vt in LVT RVT SLVT; do
    for group in AO OA INVBUF SIMPLE SEQ; do
        library=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib* 2>/dev/null | head -n 1)
        if [ -z "$library" ]; then
            echo "SCAN FLUSH FAIL: no $group $vt Liberty at TT in $platform"
            exit 1
        fi
        libraries="$libraries $library"
    done
done
macro_models=$(ls models/*.sv)
for file in "$@" $macro_models; do
    if [ ! -s "$file" ]; then
        echo "SCAN FLUSH FAIL: $file is missing or empty"
        exit 1
    fi
done
mkdir -p "$work"
rm -f "$work/chains.txt" "$work/dut.vh" "$work/flush.vvp"

# Generate cell models from Liberty. The clock gates have a state table that
# read_liberty leaves out, so chains.py writes their model.
echo "scan_flush: cell models from $platform"
script=""
for library in $libraries; do
    script="$script read_liberty -ignore_miss_func $library;"
done
yosys -q -p "$script opt_clean -purge; write_verilog -noattr $work/cells.v" > "$work/yosys.log" 2>&1 || {
    tail -n 5 "$work/yosys.log"
    echo "SCAN FLUSH FAIL: the cell models were not generated, see $work/yosys.log"
    exit 1
}

# Trace the chains in the netlist
echo "scan_flush: tracing the chains of $*"
traced=0
python3 scripts/scan_flush/chains.py --out "$work" --models "$work/cells.v" $macro_models -- "$@" || traced=$?
if [ "$traced" -ge 2 ]; then
    echo "SCAN FLUSH FAIL: the chains could not be traced"
    exit 1
fi

# Build and run the bench
echo "scan_flush: building the bench with Icarus"
iverilog -g2012 -o "$work/flush.vvp" -I "$work" -s scan_flush_tb \
    scripts/scan_flush/scan_flush_tb.v "$work/cells.v" "$work/cells_extra.v" $macro_models "$@" \
    > "$work/iverilog.log" 2>&1 || {
    grep -m 5 -i error "$work/iverilog.log" || tail -n 5 "$work/iverilog.log"
    echo "SCAN FLUSH FAIL: the bench does not build, see $work/iverilog.log"
    exit 1
}
echo "scan_flush: shifting with scan_en high"
vvp -n "$work/flush.vvp" "+chains=$work/chains.txt" | tee "$work/flush.log"

# Judge the trace and the simulation together
verdict=$(grep -E '^SCAN FLUSH (PASS|FAIL)' "$work/flush.log" | tail -n 1)
if [ "$traced" -ne 0 ]; then
    echo "SCAN FLUSH FAIL: the netlist trace found faults, listed above"
    exit 1
fi
case "$verdict" in
    "SCAN FLUSH PASS"*) exit 0 ;;
    "") echo "SCAN FLUSH FAIL: the bench gave no verdict"; exit 1 ;;
    *) exit 1 ;;
esac
