#!/bin/bash
# Flat timing and clock insertion of parma_tqm, and the SPEF extraction they read
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
threads=${THREADS:-3}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_HOME=$flow_home

# A flat session holds all eight slices. The cap makes a runaway session
# fail on its own instead of drawing the machine's memory from other jobs.
# It bounds address space, not resident memory: at 24 GB the routed top's FF
# sessions failed while reading the SDC (run T6), so it is 40 GB, and the
# check runs with nothing large beside it.
ulimit -v "${FLAT_MEMORY_KB:-40000000}"

extract() {
  local database=$1 spef=$2
  [ -f "$database" ] || { echo "FAIL: missing file $database"; exit 1; }
  mkdir -p "$(dirname "$spef")"
  local script
  script=$(mktemp "$(dirname "$spef")/extract.XXXXXX.tcl")
  trap "rm -f '$script'" EXIT
  cat > "$script" <<TCL
read_db $database
extract_parasitics -ext_model_file $flow_home/platforms/asap7/rcx_patterns.rules
write_spef $spef.part
TCL
  rm -f "$spef" "$spef.part"
  openroad -no_init -exit -threads "$threads" "$script"
  [ -s "$spef.part" ] || { echo "FAIL: no SPEF written from $database"; exit 1; }
  mv "$spef.part" "$spef"
}

session() {
  local script=$1 log=$2
  shift 2
  local started=$SECONDS status=0
  env "$@" sta -no_init -no_splash -threads "$threads" -exit "$script" > "$log" 2>&1 || status=$?
  if [ "$status" = 0 ] && ! grep -q '^PASS:' "$log"; then
    status=1
  fi
  echo "$status $((SECONDS - started))"
}

timing() {
  local out=$1 corners=${2:-SS FF} modes=${3:-func shift}
  mkdir -p "$out"
  local failed=0 result status seconds setup hold
  printf '%-6s %-6s %10s %10s %8s  %s\n' mode corner "setup ps" "hold ps" "time s" result
  for corner in $corners; do
    for mode in $modes; do
      local log=$out/${mode}_${corner}.log
      result=$(session "$root/scripts/flat_timing.tcl" "$log" FLAT_CORNER="$corner" FLAT_MODE="$mode" FLAT_OUT="$out")
      read -r status seconds <<< "$result"
      setup=$(awk '/worst setup slack/ {print $4}' "$log")
      hold=$(awk '/worst hold slack/ {print $4}' "$log")
      if [ "$status" = 0 ]; then
        printf '%-6s %-6s %10s %10s %8s  PASS\n' "$mode" "$corner" "$setup" "$hold" "$seconds"
      else
        failed=1
        printf '%-6s %-6s %10s %10s %8s  %s\n' "$mode" "$corner" "${setup:--}" "${hold:--}" "$seconds" \
          "$(grep -m1 '^FAIL:' "$log" || echo "FAIL: exit status $status, see $log")"
      fi
    done
  done
  return $failed
}

clock_insertion() {
  local out=$1 result status seconds
  mkdir -p "$out"
  local log=$out/clock_insertion.log
  result=$(session "$root/scripts/clock_insertion.tcl" "$log" FLAT_CORNER=SS FLAT_MODE=func FLAT_OUT="$out")
  read -r status seconds <<< "$result"
  sed -n '/^Clock insertion/,$p' "$log"
  echo "Run time ${seconds} s, log $log"
  if [ "$status" != 0 ]; then
    grep -m1 '^FAIL:' "$log" || echo "FAIL: exit status $status, see $log"
    return 1
  fi
}

case "${1:-}" in
  extract) extract "$2" "$3" ;;
  timing) timing "$2" "${3:-SS FF}" "${4:-func shift}" ;;
  clock) clock_insertion "$2" ;;
  *) echo "usage: $0 extract DATABASE SPEF | timing OUT_DIR [CORNERS] [MODES] | clock OUT_DIR" >&2; exit 2 ;;
esac
