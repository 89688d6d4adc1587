#!/bin/bash
# Scan shift simulation of a placed level: scripts/scan_shift.sh LEVEL DATABASE [OUTPUT_DIR]
set -u -o pipefail

level=${1:-}
database=${2:-}
root=$(cd "$(dirname "$0")/.." && pwd)
out=${3:-$root/build/checks/scan_$level}
time_limit=${CHECK_TIME_LIMIT:-1200}
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "scan_shift $level FAIL: $*"
  exit 1
}

[ -n "$level" ] && [ -n "$database" ] || fail "usage: scripts/scan_shift.sh LEVEL DATABASE [OUTPUT_DIR]"
for tool in openroad iverilog vvp timeout sed; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$database" ] || fail "$database missing"
database=$(realpath "$database")
cd "$root" || fail "no $root"
rm -rf "$out" && mkdir -p "$out" || fail "cannot create $out"

# chains and netlist
SCAN_DB=$database SCAN_OUT=$out SCAN_LEVEL=$level timeout $time_limit \
  openroad -no_init -exit -threads ${THREADS:-1} scripts/scan_shift.tcl > "$out/trace.log" 2>&1
status=$?
grep '^scan_shift' "$out/trace.log"
[ $status -eq 0 ] || fail "trace, exit status $status, see $out/trace.log"
for file in chains.txt netlist.v blocks.v ports.svh dut.svh; do
  [ -s "$out/$file" ] || fail "trace wrote no $file"
done

# cell models
# The kit has Verilog models of its RVT cells only. The LVT and SLVT cells
# have the same functions, so their models are renamed copies without the
# shared primitives. Every flop and latch output gets 100 ps, because the
# models have no delays and a flop whose clock passes more gates than its
# neighbour's would otherwise take the neighbour's new value.
cell_files="asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
for file in $cell_files; do
  [ -f "$models/$file" ] || fail "$models/$file missing"
done
for vt in R L SL; do
  for file in $cell_files; do
    if [ $vt = R ]; then
      cat "$models/$file"
    else
      sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$models/$file"
    fi
  done | sed -E 's/^(\s*buf) \((QN?), /\1 #0.1 (\2, /' > "$out/cells_$vt.v"
  delayed=$(grep -c 'buf #0.1 (Q' "$out/cells_$vt.v")
  [ "$delayed" -ge 20 ] || fail "only $delayed flop outputs delayed in cells_$vt.v"
done

# simulation
iverilog -g2012 -I "$out" -o "$out/scan_shift.vvp" -s scan_shift_tb scripts/scan_shift.sv \
  "$out/netlist.v" "$out/blocks.v" "$out"/cells_{R,L,SL}.v > "$out/compile.log" 2>&1 \
  || fail "iverilog, see $out/compile.log"
timeout $time_limit vvp -n "$out/scan_shift.vvp" +level=$level +chains=$out/chains.txt > "$out/simulation.log" 2>&1
status=$?
grep '^scan_shift' "$out/simulation.log"
[ $status -eq 124 ] && fail "simulation over $time_limit s"
[ $status -eq 0 ] || fail "vvp exit status $status, see $out/simulation.log"
grep -q "^scan_shift $level PASS" "$out/simulation.log" && exit 0
grep -q "^scan_shift $level FAIL" "$out/simulation.log" && exit 1
fail "no result line in $out/simulation.log"
