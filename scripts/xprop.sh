#!/usr/bin/env bash
# Four-state reset runs
set -u

if [ $# -lt 3 ]; then
  echo "usage: xprop.sh rtl|gates WORK_DIR FILE..."
  exit 2
fi
kind=$1
work=$2
shift 2
root=$(cd "$(dirname "$0")/.." && pwd)

case $kind in
  rtl)
    : "${SIMULATE_RTL:?SIMULATE_RTL names no simulator}"
    simulate=$SIMULATE_RTL
    models="$root/tb/models/fakeram_256x128.v $root/tb/models/ICGx1_ASAP7_75t_L.v"
    ;;
  gates)
    : "${SIMULATE_GATES:?SIMULATE_GATES names no simulator}"
    : "${CELL_MODELS:?CELL_MODELS names no cell models}"
    simulate=$SIMULATE_GATES
    models="$CELL_MODELS $root/tb/models/fakeram_256x128.v"
    ;;
  *)
    echo "xprop: FAIL $kind is not rtl or gates"
    exit 2
    ;;
esac
for input in "$@" $models; do
  if [ ! -f "$input" ]; then
    echo "xprop: FAIL $input does not exist"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"
{
  for file in $models "$@"; do echo "$file"; done
  echo "$root/scripts/xprop_tb.sv"
} > "$work/files.f"

# Run the power-up sequence, then each reset alone from X
failed=0
for start in both core ring; do
  log=$work/$start.log
  echo "xprop: $kind, first reset $start, log in $log"
  $simulate -f "$work/files.f" --top xprop_tb +start=$start > "$log" 2>&1
  status=$?
  grep -E '^xprop: .*(PASS|FAIL|not judged)' "$log"
  closing=$(grep -E '^xprop: [0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ -z "$closing" ]; then
    tail -n 20 "$log"
    echo "xprop: FAIL the run ended without its summary"
    failed=$((failed + 1))
  elif [ $status -ne 0 ] || [ "${closing##*passed, }" != "0 failed" ]; then
    grep -E -A 1 '^(ERROR|Error|error)' "$log" | grep -v 'checks failed' | head -n 6
    echo "xprop: FAIL $kind, first reset $start (simulator exit $status)"
    failed=$((failed + 1))
  fi
done

if [ $failed -ne 0 ]; then
  echo "xprop: FAIL $failed of 3 runs on the $kind"
  exit 1
fi
echo "xprop: PASS, 3 runs on the $kind"
