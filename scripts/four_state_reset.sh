#!/bin/bash
# Four-state reset simulation of parma_tqm: scripts/four_state_reset.sh [OUTPUT_DIR]
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/checks/four_state}
time_limit=${CHECK_TIME_LIMIT:-600}

fail() {
  echo "four_state_reset FAIL: $*"
  exit 1
}

for tool in iverilog vvp yosys python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$out" || fail "cannot create $out"
rm -f "$out"/{queue_state.v,four_state_reset.vvp,compile.log,simulation.log}
cd "$root" || fail "no $root"

# sources
files=$(python3 -c 'import json; print(*json.load(open("design.json"))["files"])') || fail "design.json unreadable"
for file in $files tb/models/fakeram_256x128.sv tb/models/fakeregfile_64x64.sv scripts/four_state_reset.sv; do
  [ -f "$file" ] || fail "$file missing"
done

# Icarus 13 rejects tqm_queue_state.sv (a function port that is an unpacked
# array of structs, and member writes into that array), so that module is
# taken from its Yosys elaboration of the same file. Every other module is
# compiled from its source. The reader defines SYNTHESIS, which would leave
# out the module's simulation-only checks, so it is undefined here.
queue_state=rtl/slice/tqm_queue_state.sv
sources=""
for file in $files; do
  [ "$file" = "$queue_state" ] || sources="$sources $file"
done
yosys -q -l "$out/queue_state.log" -p "read_slang -U SYNTHESIS --top tqm_queue_state rtl/tqm_pkg.sv rtl/slice/tqm_round_robin.sv $queue_state;
  proc; flatten; hierarchy -top tqm_queue_state; opt_clean; write_verilog -noattr $out/queue_state.v" \
  > /dev/null 2>&1 || fail "yosys elaboration of $queue_state, see $out/queue_state.log"
echo "four_state_reset: tqm_queue_state simulated from its Yosys elaboration"

# Icarus cannot run concurrent assertions, so only those of tqm_queue_state
# are checked, as Yosys turns them into immediate ones.
iverilog -g2012 -gsupported-assertions -o "$out/four_state_reset.vvp" -s four_state_reset_tb \
  $sources "$out/queue_state.v" tb/models/fakeram_256x128.sv tb/models/fakeregfile_64x64.sv \
  scripts/four_state_reset.sv > "$out/compile.log" 2>&1 || fail "iverilog, see $out/compile.log"

timeout $time_limit vvp -n "$out/four_state_reset.vvp" > "$out/simulation.log" 2>&1
status=$?
grep -E '^(MISS|four_state_reset)' "$out/simulation.log"
[ $status -eq 124 ] && fail "simulation over $time_limit s"
[ $status -eq 0 ] || fail "vvp exit status $status, see $out/simulation.log"
errors=$(grep -c '^ERROR' "$out/simulation.log")
[ "$errors" -eq 0 ] || fail "$errors assertion failures, see $out/simulation.log"
grep -qx 'four_state_reset PASS' "$out/simulation.log" && exit 0
grep -q '^four_state_reset FAIL' "$out/simulation.log" && exit 1
fail "no result line in $out/simulation.log"
