#!/bin/bash
# Long one-slice runs: scripts/bench_rate.sh [OUTPUT_DIR]
# Builds the project's bench with Verilator and runs its single_slice_long run,
# which is not in the sign-off's list of bench runs (design.json) because it
# fails on the present design. The exit status is that of the run.
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/checks/bench_rate}
jobs=${BENCH_JOBS:-4}
time_limit=${CHECK_TIME_LIMIT:-600}

fail() {
  echo "bench_rate FAIL: $*"
  exit 1
}

for tool in verilator python3 timeout make; do
  command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$out" || fail "cannot create $out"
rm -rf "$out/obj" "$out/build.log" "$out/run.log"
cd "$root" || fail "no $root"

files=$(python3 -c 'import json; d = json.load(open("design.json")); print(*d["files"], *d["bench"]["files"])') \
  || fail "design.json unreadable"
for file in $files tb/models/fakeram_256x128.sv tb/models/fakeregfile_64x64.sv scripts/bench_rate.sv; do
  [ -f "$file" ] || fail "$file missing"
done

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --top-module tqm_tb -o bench --Mdir "$out/obj" -j "$jobs" -Itb -Irtl \
  scripts/bench_rate.sv tb/models/fakeram_256x128.sv tb/models/fakeregfile_64x64.sv $files \
  > "$out/build.log" 2>&1 || fail "verilator, see $out/build.log"

timeout $time_limit "$out/obj/bench" +verilator+seed+1 +test=single_slice_long > "$out/run.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "run over $time_limit s"
grep -E '^(FIGURE|ERROR)' "$out/run.log"
grep -qx 'BENCH PASS' "$out/run.log" && [ $status -eq 0 ] && { echo "bench_rate PASS"; exit 0; }
grep -q '^BENCH FAIL' "$out/run.log" && { echo "bench_rate FAIL: see $out/run.log"; exit 1; }
fail "no result line in $out/run.log (exit status $status)"
