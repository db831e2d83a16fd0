#!/bin/sh
set -e

rtl=rtl
defines=
while true; do
  case "$1" in
    --rtl) rtl=$2; shift 2 ;;
    --depth) defines="+define+PHY_FIFO_DEPTH=$2"; shift 2 ;;
    *) break ;;
  esac
done
if [ $# -lt 2 ]; then
  echo "usage: tb/run_bench.sh [--rtl DIR] [--depth WORDS] OUT TEST [PLUSARG...]" >&2
  exit 2
fi
out=$1
test_name=$2
shift 2
mkdir -p "$out"

# BUILD
# The RTL and bench file lists come from design.json, as in the sign-off.
rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" | sed "s#rtl/#$rtl/#g")
bench_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
# A build with another --depth or RTL folder than the last one in OUT starts afresh.
newer=$(find $rtl_files $bench_files -newer "$out/obj/bench" 2>/dev/null || echo build)
options="$rtl $defines"
if [ "$(cat "$out/obj/options" 2>/dev/null)" != "$options" ]; then
  newer=build
fi
if [ ! -x "$out/obj/bench" ] || [ -n "$newer" ]; then
  rm -f "$out/obj/options"
  verilator --binary --timing --timescale 1ns/1ps -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$out/obj" -o bench --top-module tbr_tb -Itb/models \
    $defines $rtl_files $bench_files > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; exit 1; }
  echo "$options" > "$out/obj/options"
fi

# RUN
# A run passes only when its last BENCH line is BENCH PASS.
log="$out/$test_name.log"
"$out/obj/bench" +test=$test_name "$@" +period_ns=1 > "$log" 2>&1 || true
grep "^BENCH" "$log" | tail -n 1
grep "^BENCH" "$log" | tail -n 1 | grep -qx "BENCH PASS"
