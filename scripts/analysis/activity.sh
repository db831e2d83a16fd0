#!/bin/sh
set -e
folder=$1
test_name=${2:-workload}
repo=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$folder"

# BUILD
files=$(python3 -c "import json; d = json.load(open('$repo/design.json')); print(' '.join(d['files'] + d['bench']['files']))")
cd "$repo"
verilator --binary --timing --trace-saif --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
  --x-initial unique --x-assign unique --output-groups 2 -j 2 \
  --Mdir "$folder/obj" --top-module tbr_tb -o bench \
  -Itb/models -Itb -Irtl $files scripts/analysis/activity_dump.sv > "$folder/build.log" 2>&1

# RUN
# The SAIF file covers the whole run, reset included.
"$folder/obj/bench" +verilator+seed+1 +test="$test_name" +period_ns=1 +saif="$folder/activity.saif" > "$folder/run.log" 2>&1
grep -q "BENCH PASS" "$folder/run.log"
test -s "$folder/activity.saif"
