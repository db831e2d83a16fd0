#!/usr/bin/env bash
set -euo pipefail

# ARGUMENTS
# With --rejects the middle flop of chain 7 has its scan enable tied low,
# and the script passes only if the simulation then fails on that chain.
repo=$(cd "$(dirname "$0")/.." && pwd)
rejects=0
if [ "${1:-}" = "--rejects" ]; then
    rejects=1
    shift
fi
if [ $# -lt 1 ] || [ ! -s "$1" ]; then
    echo "FAIL scan_shift: netlist '${1:-}' not found" >&2
    echo "usage: scripts/scan_shift.sh [--rejects] NETLIST [work directory]" >&2
    exit 1
fi
netlist=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
work=${2:-$repo/build/scan_shift}
broken_chain=7
build_limit=1200     # seconds
run_limit=300
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

for tool in python3 yosys verilator make timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL scan_shift: $tool not found" >&2
        exit 1
    fi
done

mkdir -p "$work"
work=$(cd "$work" && pwd)

# CELL MODELS
# Yosys writes a model of every kit cell with a Liberty function, at every
# threshold voltage. The clock gate has none and comes from tb/models.
libraries=()
for vt in LVT RVT SLVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
        found=("$lib_dir"/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*)
        if [ ${#found[@]} -ne 1 ] || [ ! -f "${found[0]}" ]; then
            echo "FAIL scan_shift: no single $group $vt library in $lib_dir" >&2
            exit 1
        fi
        libraries+=("read_liberty -ignore_miss_func ${found[0]};")
    done
done
if ! TMPDIR=/tmp yosys -q -l "$work/cells.log" \
        -p "${libraries[*]} write_verilog -noattr $work/cells.v" > /dev/null 2>&1; then
    echo "FAIL scan_shift: Yosys could not read the libraries (log $work/cells.log)"
    exit 1
fi

# CHAINS
design=$netlist
label="placed netlist"
if [ "$rejects" -eq 1 ]; then
    design=$work/broken.v
    label="netlist with chain $broken_chain broken"
    trace=(python3 "$repo/tests/scan_shift/trace_chains.py" "$netlist"
           --break "$broken_chain" --out "$design")
else
    trace=(python3 "$repo/tests/scan_shift/trace_chains.py" "$netlist")
fi
if ! "${trace[@]}" > "$work/chains.txt"; then
    echo "FAIL scan_shift: chains could not be traced in $netlist"
    exit 1
fi
plusargs=()
while read -r chain length invert; do
    plusargs+=("+length$chain=$length" "+invert$chain=$invert")
done < "$work/chains.txt"

# BUILD
start=$(date +%s)
set +e
timeout "$build_limit" verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module scan_shift_tb -Mdir "$work/obj" \
    "$repo/tests/scan_shift/scan_shift_tb.sv" "$design" "$work/cells.v" \
    "$repo/tests/scan_shift/ICGx8DC_ASAP7_75t_SL.v" "$repo"/tb/models/*.v \
    > "$work/build.log" 2>&1
result=$?
set -e
built=$(( $(date +%s) - start ))
if [ "$result" -ne 0 ]; then
    echo "FAIL scan_shift: Verilator could not build the $label after ${built} s (log $work/build.log)"
    grep -m 10 "%Error" "$work/build.log" || true
    exit 1
fi

# RUN
# Flops start from random values, so that no check leans on a start of zeros.
log=$work/run.log
start=$(date +%s)
set +e
timeout "$run_limit" "$work/obj/Vscan_shift_tb" "${plusargs[@]}" \
    +verilator+rand+reset+2 +verilator+seed+1 > "$log" 2>&1
result=$?
set -e
elapsed=$(( $(date +%s) - start ))
grep -E "^(PASS|FAIL)" "$log" || true

if [ "$result" -eq 124 ]; then
    verdict="time-out after ${run_limit} s"
elif [ "$result" -ne 0 ]; then
    verdict="simulator exit $result"
elif [ "$(grep -c "^PASS chain" "$log")" -eq 8 ] && grep -q "^PASS scan shift" "$log"; then
    verdict=pass
elif grep -q "^FAIL" "$log"; then
    verdict="chains failed"
else
    verdict="no result line"
fi

if [ "$rejects" -eq 0 ]; then
    if [ "$verdict" = pass ]; then
        echo "PASS scan_shift: built in ${built} s, shifted in ${elapsed} s"
        exit 0
    fi
    echo "FAIL scan_shift: $verdict (log $log)"
    exit 1
fi

# The broken chain must fail, and it alone.
if [ "$verdict" = "chains failed" ] && grep -q "^FAIL chain $broken_chain " "$log" \
        && [ "$(grep -c "^PASS chain" "$log")" -eq 7 ]; then
    echo "PASS scan_shift rejects: chain $broken_chain failed with one flop out of shift, as it must"
    exit 0
fi
echo "FAIL scan_shift rejects: the $label gave '$verdict' (log $log)"
exit 1
