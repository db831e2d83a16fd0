#!/usr/bin/env bash
set -euo pipefail

# ARGUMENTS
# With --rejects the middle flop of chain 7 has its scan enable tied high,
# which shift cannot see, and the script passes only if the capture then
# fails on that flop.
repo=$(cd "$(dirname "$0")/.." && pwd)
rejects=0
if [ "${1:-}" = "--rejects" ]; then
    rejects=1
    shift
fi
if [ $# -lt 1 ] || [ ! -s "$1" ]; then
    echo "FAIL scan_capture: netlist '${1:-}' not found" >&2
    echo "usage: scripts/scan_capture.sh [--rejects] NETLIST [work directory]" >&2
    exit 1
fi
netlist=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
work=${2:-$repo/build/scan_capture}
faulty_chain=7
patterns=16
build_limit=1500     # seconds
run_limit=300
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

for tool in python3 yosys verilator make timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL scan_capture: $tool not found" >&2
        exit 1
    fi
done

mkdir -p "$work"
work=$(cd "$work" && pwd)
rm -f "$work/unload.txt" "$work/reference.json" "$work/faulty.v"

# CELL MODELS
# The same models as the scan shift: Yosys writes every kit cell with a
# Liberty function, the clock gate comes from its own model.
libraries=()
for vt in LVT RVT SLVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
        found=("$lib_dir"/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*)
        if [ ${#found[@]} -ne 1 ] || [ ! -f "${found[0]}" ]; then
            echo "FAIL scan_capture: no single $group $vt library in $lib_dir" >&2
            exit 1
        fi
        libraries+=("read_liberty -ignore_miss_func ${found[0]};")
    done
done
if ! TMPDIR=/tmp yosys -q -l "$work/cells.log" \
        -p "${libraries[*]} write_verilog -noattr $work/cells.v" > /dev/null 2>&1; then
    echo "FAIL scan_capture: Yosys could not read the libraries (log $work/cells.log)"
    exit 1
fi

# CHAINS, PATTERNS AND REFERENCE
# The reference next state of every flop is evaluated from the same netlist
# and the Liberty functions, outside the simulator.
prepare=(python3 "$repo/scripts/scan_capture/capture.py" prepare "$netlist" "$work" --patterns "$patterns")
label="routed netlist"
if [ "$rejects" -eq 1 ]; then
    prepare+=(--fault-chain "$faulty_chain")
    label="netlist with a scan enable tied high on chain $faulty_chain"
fi
start=$(date +%s)
if ! "${prepare[@]}" > "$work/prepare.log" 2>&1; then
    echo "FAIL scan_capture: chains or reference could not be built from $netlist (log $work/prepare.log)"
    grep -m 5 "FAIL\|Error" "$work/prepare.log" || true
    exit 1
fi
prepared=$(( $(date +%s) - start ))
design=$(sed -n 's/^netlist //p' "$work/prepare.log")

# BUILD
# The design is large and runs only seconds, so it is compiled without
# optimisation to keep the build short.
start=$(date +%s)
set +e
timeout "$build_limit" verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique \
    --top-module scan_capture_tb -Mdir "$work/obj" +incdir+"$work" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "$repo/tb/scan/scan_capture_tb.sv" "$design" "$work/cells.v" \
    "$repo/tests/scan_shift/ICGx8DC_ASAP7_75t_SL.v" "$repo"/tb/models/*.v \
    > "$work/build.log" 2>&1
result=$?
set -e
built=$(( $(date +%s) - start ))
if [ "$result" -ne 0 ]; then
    echo "FAIL scan_capture: Verilator could not build the $label after ${built} s (log $work/build.log)"
    grep -m 10 "%Error" "$work/build.log" || true
    exit 1
fi

# RUN
# Flops and macro contents start from random values, so that no result
# leans on a start of zeros.
log=$work/run.log
start=$(date +%s)
set +e
timeout "$run_limit" "$work/obj/Vscan_capture_tb" +work="$work" \
    +verilator+rand+reset+2 +verilator+seed+1 > "$log" 2>&1
result=$?
set -e
simulated=$(( $(date +%s) - start ))
if [ "$result" -eq 124 ]; then
    verdict="time-out after ${run_limit} s"
elif [ "$result" -ne 0 ]; then
    verdict="simulator exit $result"
elif ! grep -q "^DONE scan capture" "$log"; then
    verdict="no result line"
else
    verdict=ran
fi
if [ "$verdict" != ran ]; then
    echo "FAIL scan_capture: $verdict (log $log)"
    exit 1
fi

# COMPARE
set +e
python3 "$repo/scripts/scan_capture/capture.py" check "$work" > "$work/check.log" 2>&1
result=$?
set -e
cat "$work/check.log"
passed=$(grep -c "^PASS chain" "$work/check.log" || true)
timing="prepared in ${prepared} s, built in ${built} s, simulated in ${simulated} s"

if [ "$rejects" -eq 0 ]; then
    if [ "$result" -eq 0 ] && [ "$passed" -eq 8 ] && grep -q "^PASS scan capture" "$work/check.log"; then
        echo "PASS scan_capture: $timing"
        exit 0
    fi
    echo "FAIL scan_capture: captured bits differ from the reference, $timing (log $work/check.log)"
    exit 1
fi

# The faulty chain must fail on the faulty flop alone. Its wrong value can
# also reach clk_core flops through a crossing, because clk_core captures
# last, so other chains may fail as well.
victim=$(sed -n 's/^fault: scan enable of \(.*\) (chain .*/\1/p' "$work/prepare.log")
line=$(grep "^FAIL chain $faulty_chain " "$work/check.log" || true)
if [ "$result" -ne 0 ] && [ -n "$victim" ] \
        && [[ "$line" == *", 1 of "*" flops failing, first $victim in "* ]]; then
    echo "PASS scan_capture rejects: chain $faulty_chain failed at $victim, which captures its scan input, as it must"
    exit 0
fi
echo "FAIL scan_capture rejects: the $label gave exit $result with $passed chains passing (log $work/check.log)"
exit 1
