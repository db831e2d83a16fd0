#!/usr/bin/env bash
set -euo pipefail

# ARGUMENTS
# With --rejects one inverter of the netlist copy becomes a buffer, and the
# script passes only if the lockstep then fails on that output.
repo=$(cd "$(dirname "$0")/../.." && pwd)
rejects=0
if [ "${1:-}" = "--rejects" ]; then
    rejects=1
    shift
fi
if [ $# -lt 2 ]; then
    echo "usage: tb/lockstep/lockstep.sh [--rejects] NETLIST WORK [TEST...]" >&2
    exit 2
fi
netlist=$(realpath -m "$1")
work=$2
shift 2
cd "$repo"
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
    mapfile -t tests < <(python3 -c 'import json
for entry in json.load(open("design.json"))["bench"]["plusargs"]: print(entry.split("=", 1)[1])')
fi
seeds=${LOCKSTEP_SEEDS:-1}
limit=${LOCKSTEP_LIMIT:-600}          # seconds per run
jobs=${LOCKSTEP_JOBS:-2}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
liberty_dir=$flow_home/platforms/asap7/lib/NLDM

for tool in verilator python3 timeout make; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL lockstep: $tool not found"
        exit 1
    fi
done
if [ ! -s "$netlist" ]; then
    echo "FAIL lockstep: no netlist $netlist"
    exit 1
fi
mkdir -p "$work"
work=$(cd "$work" && pwd)

# NETLIST COPY
src=$work/src
mkdir -p "$src"
sed 's/^module tbr_top *(/module tbr_top_gates (/' "$netlist" > "$src/gates.v.new"
if [ "$(grep -c '^module tbr_top_gates (' "$src/gates.v.new")" -ne 1 ]; then
    echo "FAIL lockstep: $netlist has no single module tbr_top"
    exit 1
fi

# The inverter that drives phy0_tx_last becomes a buffer.
if [ "$rejects" -eq 1 ]; then
    port_line=$(grep -n '\.Y(phy0_tx_last)' "$src/gates.v.new" | cut -d: -f1)
    cell_line=$(head -n "$port_line" "$src/gates.v.new" | grep -n '_ASAP7_75t_' | tail -n 1 | cut -d: -f1)
    if ! sed -n "${cell_line}p" "$src/gates.v.new" | grep -q '^ *INVx[0-9]*_ASAP7_75t_'; then
        echo "FAIL lockstep rejects: phy0_tx_last is not driven by an inverter"
        sed -n "${cell_line}p" "$src/gates.v.new"
        exit 1
    fi
    sed -i "${cell_line}s/INVx[0-9]*_ASAP7_75t_/BUFx2_ASAP7_75t_/" "$src/gates.v.new"
    echo "changed line $cell_line: $(sed -n "${cell_line}p" "$src/gates.v.new" | sed 's/^ *//')"
fi

# A generated file is replaced only when it changes, so that an unchanged
# build is reused.
renew() {
    if cmp -s "$1.new" "$1"; then
        rm "$1.new"
    else
        mv "$1.new" "$1"
    fi
}
renew "$src/gates.v"

# RTL AND MODELS
sed 's/^module tbr_top /module tbr_top_rtl /' rtl/tbr_top.sv > "$src/tbr_top_rtl.sv.new"
if [ "$(grep -c '^module tbr_top_rtl ' "$src/tbr_top_rtl.sv.new")" -ne 1 ]; then
    echo "FAIL lockstep: rtl/tbr_top.sv has no single module tbr_top"
    exit 1
fi
renew "$src/tbr_top_rtl.sv"
python3 tb/lockstep/wrapper.py rtl/tbr_top.sv "$src/lockstep_top.sv.new"
renew "$src/lockstep_top.sv"
model_files=$(ls tb/models/*.v)
# The typical libraries of the three thresholds, which the routed netlist mixes
python3 tb/lockstep/cell_models.py "$src/gates.v" "$src/cells.v.new" \
    "$liberty_dir"/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF,SEQ}_{LVT,RVT,SLVT}_TT_nldm_2*.lib* \
    --skip $(basename -s .v $model_files)
renew "$src/cells.v"

# BUILD
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' |
    sed "s#rtl/tbr_top.sv#$src/tbr_top_rtl.sv#")
bench=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["bench"]["files"] if not f.startswith("tb/models/")))')
start=$(date +%s)
newer=$(find $rtl_files $bench $model_files "$src"/{gates.v,cells.v,tbr_top_rtl.sv,lockstep_top.sv} \
    tb/lockstep/lockstep_compare.svh -newer "$work/obj/lockstep" 2>/dev/null || echo build)
if [ -x "$work/obj/lockstep" ] && [ -z "$newer" ]; then
    echo "build reused"
elif ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN --x-initial unique --x-assign unique \
        --output-groups "$jobs" --output-split-cfuncs 1000 -j "$jobs" -CFLAGS -O1 \
        --Mdir "$work/obj" -o lockstep --top-module tbr_tb -Itb/models -Itb/lockstep \
        $rtl_files "$src/gates.v" "$src/cells.v" $model_files "$src/lockstep_top.sv" $bench \
        > "$work/build.log" 2>&1; then
    echo "FAIL lockstep: Verilator could not build (log $work/build.log)"
    grep -E "%Error" "$work/build.log" | head -n 20
    exit 1
else
    echo "built in $(( $(date +%s) - start )) s"
fi

# RUN
# Each run starts the RTL, its twin and the netlist from their own random
# states. A run passes when the bench and the comparison both pass.
failed=0
printf '%-14s %-5s %-8s %-8s %s\n' test seed bench lockstep detail > "$work/summary.txt"
for test_name in "${tests[@]}"; do
    for seed in $(seq 1 "$seeds"); do
        log=$work/$test_name.seed$seed.log
        set +e
        timeout "$limit" "$work/obj/lockstep" +test="$test_name" +verilator+rand+reset+2 +verilator+seed+$seed \
            +period_ns=1 > "$log" 2>&1
        result=$?
        set -e
        bench_line=$(grep "^BENCH" "$log" | tail -n 1 || true)
        verdict=$(grep -E "^LOCKSTEP (PASS|FAIL)" "$log" | head -n 1 || true)
        if [ "$result" -eq 124 ]; then
            lockstep="timeout"
        elif [ -z "$verdict" ]; then
            lockstep="none"
        else
            lockstep=$(echo "$verdict" | cut -d' ' -f2)
        fi
        case "$bench_line" in
            "BENCH PASS") bench_verdict=PASS ;;
            *) bench_verdict=FAIL ;;
        esac
        detail=$(echo "$verdict" | cut -d' ' -f3-)
        printf '%-14s %-5s %-8s %-8s %s\n' "$test_name" "$seed" "$bench_verdict" "$lockstep" "$detail" >> "$work/summary.txt"
        if [ "$lockstep" != PASS ] || [ "$bench_verdict" != PASS ] || [ "$result" -ne 0 ]; then
            failed=$((failed + 1))
        fi
    done
done
cat "$work/summary.txt"

if [ "$rejects" -eq 0 ]; then
    if [ "$failed" -eq 0 ]; then
        echo "PASS lockstep: RTL and netlist outputs equal in every run"
        exit 0
    fi
    echo "FAIL lockstep: $failed runs failed (logs in $work)"
    exit 1
fi

# A rejected netlist must fail on the changed output, not on a crash.
if grep -q "^LOCKSTEP FAIL .* port phy0_tx_last:" "$work"/*.log; then
    echo "PASS lockstep rejects: the changed netlist differed on phy0_tx_last, as it must"
    exit 0
fi
echo "FAIL lockstep rejects: the changed netlist was not caught (logs in $work)"
exit 1
